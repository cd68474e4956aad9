# Rastatt-PQD build: synthesis, floorplan and placement, with the project's checks

include tools/tools.mk

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# the level to build, from its block folder into a build folder of its own; make signoff takes every level in turn
LEVELS := pqd pqd_tall
LEVEL ?= pqd
export LEVEL
BLOCK_DIR := blocks/$(LEVEL)
ifeq ($(wildcard $(BLOCK_DIR)/block.tcl),)
$(error LEVEL=$(LEVEL) has no block folder: $(BLOCK_DIR)/block.tcl is missing)
endif
BUILD := build/$(LEVEL)
# work that rests on the RTL alone, the same for every level
FUNCTION_DIR := build/function

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
LANES ?= 4
# the layout's threads and the global placement's seed; a build repeats exactly at the same pair
FLOW_THREADS ?= 8
PLACE_SEED ?= 1
export FLOW_THREADS PLACE_SEED
# sign-off's jobs in the function steps
SIGNOFF_JOBS ?= 8
TECH := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
.PRECIOUS: $(STAMPS)/%.sha $(FLOW_DIR)/%.odb

# the block's own settings, as the layout stages read them
block_setting = $(shell echo 'source $(BLOCK_DIR)/block.tcl; puts [concat $(1)]' | tclsh)
# a list setting as words for the shell, each in double quotes
block_words = $(shell echo 'source $(BLOCK_DIR)/block.tcl; puts [join [lmap word $(1) {string cat {"} $$word {"}}]]' | tclsh)
# a layout made as a functional ECO on a released layout: the commit that builds that layout, and the change; the
# released layout's stage databases and reports, and its synthesis, stand in a worktree of that commit, in place of
# the head's stages, for the checks that read a stage before the final layout
BASE_COMMIT := $(call block_setting,$$block_base_commit)
BASE_DEF_MD5 := $(call block_setting,$$block_base_def_md5)
BASE_ECO := $(call block_setting,$$block_base_eco)
ifneq ($(BASE_COMMIT),)
BASE_DIR := $(BUILD)/base
STAGE_DIR := $(BASE_DIR)/src/build/$(LEVEL)/flow
STAGE_SYNTH_DIR := $(BASE_DIR)/src/build/$(LEVEL)/synth
else
STAGE_DIR := $(FLOW_DIR)
STAGE_SYNTH_DIR := $(SYNTH_DIR)
endif
DESIGN := $(call block_setting,$$block_design)
CELL := $(call block_setting,$$block_cell)
TABLES := $(call block_setting,$$block_tables)
CLOCKS := $(call block_setting,$$block_clocks)
RESET_PORTS := $(call block_setting,$$block_reset_ports)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# the constraints as stage inputs, with the files that they read: the core period comes from the design's description
SDC_PARTS := constraints/core_period.tcl design.json
SDC := $(call block_setting,$$block_sdc) $(SDC_PARTS)
MODES := $(call block_setting,$$block_mode [dict keys $$block_hold_modes])
MODE_SDCS := $(call block_setting,$$block_sdc [dict values $$block_hold_modes]) $(SDC_PARTS)
# the core clock's period in ns, as the design's description sets it, for the benches' plusarg
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: all tech synth lanes floorplan place flow-ci equivalence early check-floorplan check-floorplan-test picture \
        tools-check tools-check-test ci function FORCE

all: place

# stages are redone when the content of their inputs changes, not their dates: each stage depends on a stamp
# that holds the inputs' hashes and is rewritten only when they differ (through a file of its own for each shell,
# since the two lanes of CI may check one stamp at the same time)
# (static pattern rules, since make uses an implicit rule only once in a chain and a clean build chains them all)
FLOW_STAGES := floorplan macros pins taps pdn scan spares global_place stitch place cts groute route eco
STAMPED := tech synth lanes3 lanes4 ci_check gate_tree fix base_eco $(FLOW_STAGES)
$(STAMPED:%=$(STAMPS)/%.sha): $(STAMPS)/%.sha: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	sha256sum $($*_inputs) <(echo "$($*_settings)") | sed 's#/dev/fd/[0-9]*#settings#' > $@.$$$$.new
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# technology set-up from the installed kit, with the block's layer RC table
tech_inputs := flow/techsetup.py $(wildcard flow/cells/*.txt) $(wildcard $(TABLES)/layer_rc.tsv)
$(TECH)/tech.tcl: $(STAMPS)/tech.sha
	python3 flow/techsetup.py $(TECH) $(TABLES)/layer_rc.tsv
tech: $(TECH)/tech.tcl

# the set-up writes these beside tech.tcl
TECH_PARTS := $(TECH)/tracks.tcl $(TECH)/rc.tcl $(TECH)/rc_kit.tcl $(addprefix $(TECH)/cells/,synthesis.dont_use repair.dont_use \
              hold.dont_use clock.dont_use synthesis.txt repair.txt hold.txt clock.txt)
$(TECH_PARTS): $(TECH)/tech.tcl ;

# synthesis at LANES = 4, the planned size; a quick first build counts the registers behind each clock gate, whose
# early clock under the tree the full build then takes from the block's rule
synth_inputs := tools/synth.tcl tools/synth_endpoints.py flow/gate_latency.py $(RTL) $(SDC) $(TECH)/tech.tcl \
                flow/level.tcl $(BLOCK_DIR)/block.tcl flow/stage_margin.tcl $(TABLES)/stage_margins.tsv
synth_settings := LANES=$(LANES)
GATE_EARLY := $(call block_setting,$$block_gate_early)
$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)/count
	$(SYNTH_COUNT_RUN) $(SYNTH_DIR)/count $(LANES) $(RTL) > $(SYNTH_DIR)/count.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/count.log; exit 1; }
	$(SYNTH_SDC_CHECK) $(SYNTH_DIR)/count.log
	python3 flow/gate_latency.py $(SYNTH_DIR)/count/$(DESIGN).v $(GATE_EARLY) $(SYNTH_DIR)/gate_latency.sdc
	$(call SYNTH_LATENCY_RUN,$(SYNTH_DIR)/gate_latency.sdc) $(SYNTH_DIR) $(LANES) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SDC_CHECK) $(SYNTH_DIR)/synth.log
	$(SYNTH_ENDPOINTS) $(SYNTH_DIR)/endpoints.rpt $(SYNTH_DIR)/endpoints.tsv
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
synth: $(SYNTH_DIR)/$(DESIGN).v

# instance counts at both lane settings, for the choice of LANES
lanes: $(SYNTH_DIR)/lanes3/$(DESIGN).v $(SYNTH_DIR)/lanes4/$(DESIGN).v
lanes3_inputs := $(synth_inputs)
lanes3_settings := LANES=3
lanes4_inputs := $(synth_inputs)
lanes4_settings := LANES=4
$(SYNTH_DIR)/lanes%/$(DESIGN).v: $(STAMPS)/lanes%.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR)/lanes$* $* $(RTL) > $(SYNTH_DIR)/lanes$*.log 2>&1 || { tail -20 $(SYNTH_DIR)/lanes$*.log; exit 1; }
	$(SYNTH_SIZE) $(SYNTH_DIR)/lanes$*.log

# layout stages, each from the database of the one before
libraries := flow/libraries.tcl flow/level.tcl $(TECH)/tech.tcl $(BLOCK_DIR)/block.tcl tools/router.tcl \
             flow/endpoint_slacks.tcl
margins := flow/stage_margin.tcl $(TABLES)/stage_margins.tsv
floorplan_inputs := flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(libraries) $(TECH)/tracks.tcl \
                    $(SYNTH_DIR)/$(DESIGN).v $(SDC)
macros_inputs := flow/macros.tcl $(BLOCK_DIR)/macros.tcl $(libraries) $(FLOW_DIR)/floorplan.odb
pins_inputs := flow/pins.tcl $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/pins.tsv $(libraries) $(FLOW_DIR)/macros.odb $(SDC)
taps_inputs := flow/taps.tcl $(libraries) $(FLOW_DIR)/pins.odb
pdn_inputs := flow/pdn.tcl $(BLOCK_DIR)/pdn.tcl $(libraries) $(TECH)/rc.tcl $(FLOW_DIR)/taps.odb
scan_inputs := flow/scan.tcl $(libraries) $(FLOW_DIR)/pdn.odb
spares_inputs := flow/spares.tcl $(libraries) $(FLOW_DIR)/scan.odb
global_place_settings := PLACE_SEED=$(PLACE_SEED) FLOW_THREADS=$(FLOW_THREADS)
# an open build leaves out the setup repair of every stage after OPEN_FROM (flow/stage_margin.tcl)
OPEN_FROM ?=
export OPEN_FROM
place_settings := $(if $(OPEN_FROM),OPEN_FROM=$(OPEN_FROM))
cts_settings := $(place_settings)
groute_settings := $(place_settings)
eco_settings := $(place_settings)
global_place_inputs := flow/global_place.tcl $(wildcard $(BLOCK_DIR)/global_place.tcl) $(libraries) $(TECH)/rc.tcl \
                       $(TECH)/cells/repair.dont_use $(FLOW_DIR)/spares.odb $(SDC) $(SYNTH_DIR)/gate_latency.sdc
stitch_inputs := flow/stitch.tcl $(libraries) $(FLOW_DIR)/global_place.odb
place_inputs := flow/place.tcl $(libraries) $(margins) $(TECH)/rc.tcl $(TECH)/cells/repair.dont_use \
                $(FLOW_DIR)/stitch.odb $(SDC) $(FLOW_DIR)/gate_latency.tcl $(FLOW_DIR)/gate_latency.tsv

# a trial clock tree on the stitched placement, for the enable timing of the clock gates before the tree
gate_tree_inputs := flow/gate_tree.tcl flow/clock_tree.tcl flow/clock_gates.tcl $(libraries) $(TECH)/rc.tcl \
                    $(TECH)/cells/repair.dont_use $(TECH)/cells/clock.txt $(FLOW_DIR)/stitch.odb $(SDC)
$(FLOW_DIR)/gate_latency.tcl: $(STAMPS)/gate_tree.sha
	$(PNR_RUN) flow/gate_tree.tcl > $(FLOW_DIR)/gate_tree.log 2>&1 || { tail -20 $(FLOW_DIR)/gate_tree.log; exit 1; }
	grep "^gate_tree" $(FLOW_DIR)/gate_tree.log
$(FLOW_DIR)/gate_latency.tsv: $(FLOW_DIR)/gate_latency.tcl ;
$(SYNTH_DIR)/gate_latency.sdc: $(SYNTH_DIR)/$(DESIGN).v ;

$(FLOW_STAGES:%=$(FLOW_DIR)/%.odb): $(FLOW_DIR)/%.odb: $(STAMPS)/%.sha
	mkdir -p $(FLOW_DIR)
	$(PNR_RUN) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	grep -E "^(floorplan|macros|scan|spares|stitch|worst|tns|Design area|vt)" $(FLOW_DIR)/$*.log || true

floorplan: $(FLOW_DIR)/spares.odb
place: $(FLOW_DIR)/place.odb
include flow/backend.mk
include scripts/checks.mk
include scripts/rc.mk
include scripts/margins.mk
include scripts/mutants.mk
include scripts/diff.mk
include eco/eco.mk

# continuous integration: through global placement and the scan chains, then the flow's own checks of that
# database
ci_check_inputs := flow/ci_check.tcl $(libraries) $(FLOW_DIR)/stitch.odb $(MODE_SDCS)
$(FLOW_DIR)/ci_check.ok: $(STAMPS)/ci_check.sha
	for mode in $(MODES); do
	  CHECK_MODE=$$mode $(PNR_RUN) flow/ci_check.tcl > $(FLOW_DIR)/ci_check_$$mode.log 2>&1 \
	    || { grep "^ci:" $(FLOW_DIR)/ci_check_$$mode.log; exit 1; }
	  grep "^ci:" $(FLOW_DIR)/ci_check_$$mode.log
	done
	touch $@
flow-ci: $(FLOW_DIR)/ci_check.ok

# equivalence of a netlist against the RTL under the level's settings: netlist, RTL, synthesis folder, output folder
# (a real path: the checker refuses paths through links)
equivalence_run = $(MAKE) --no-print-directory -f tools/equivalence.mk EQUIV_NETLIST=$(1) RTL="$(2)" \
  EQUIV_STAGES=$(3)/stages EQUIV_DIR=$(4) EQUIV_TECH=$(TECH)/tech.tcl EQUIV_TOP=$(DESIGN) EQUIV_CLOCKS="$(CLOCKS)" \
  EQUIV_RESETS="$(RESET_PORTS)" EQUIV_RESET_ASSERTED=$(call block_setting,$$block_reset_asserted) \
  EQUIV_HELD=$(call block_setting,$$block_scan_enable) EQUIV_SCAN_OUT=$(call block_setting,$$block_scan_out) \
  EQUIV_THREADS=$(FLOW_THREADS)

# equivalence of the placed netlist, scan held off, against the RTL
equivalence: $(FLOW_DIR)/place.odb
	$(call equivalence_run,$(FLOW_DIR)/place.v,$(RTL),$(SYNTH_DIR),$(realpath build)/$(LEVEL)/equivalence)

# sign-off's early checks of constraints and taps on the placed layout
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early

# the placed design held to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --tech $(TECH)/tech.tcl $(FLOW_DIR)/place.def

# the check must fail on each of the block's bad layouts, with each failure that the layouts were made to show
FLOORPLAN_BAD := $(call block_setting,$$block_floorplan_bad)
check-floorplan-test: $(TECH)/tech.tcl $(FLOORPLAN_BAD)
	test -n "$(FLOORPLAN_BAD)" || { echo "$(BLOCK_DIR)/block.tcl gives no block_floorplan_bad"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	: > $(CHECKS_DIR)/check_floorplan_test.log
	for layout in $(FLOORPLAN_BAD); do
	  if python3 scripts/check_floorplan.py --level $(LEVEL) --tech $(TECH)/tech.tcl $$layout \
	       >> $(CHECKS_DIR)/check_floorplan_test.log 2>&1; then
	    echo "check_floorplan passed the bad layout $$layout"; exit 1
	  fi
	done
	misses=($(call block_words,$$block_floorplan_bad_lines))
	[ $${#misses[@]} -gt 0 ] || { echo "$(BLOCK_DIR)/block.tcl gives no block_floorplan_bad_lines"; exit 1; }
	for miss in "$${misses[@]}"; do
	  grep -q "$$miss" $(CHECKS_DIR)/check_floorplan_test.log || { echo "check_floorplan missed: $$miss"; exit 1; }
	done
	echo "check_floorplan fails the bad layout as it should"

# a small picture of the placed layout, for runs/; cells are drawn only at a fine resolution, so the picture is
# made large and then scaled down
RUN ?= latest
picture: $(FLOW_DIR)/place.odb
	mkdir -p runs/$(RUN)
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$(FLOW_DIR)/placed.png $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/placed.png -resize 800x -colors 32 runs/$(RUN)/placed.png
	ls -l runs/$(RUN)/placed.png

# the tools are installed, and none of their names stands outside tools/
tools-check:
	for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM) openroad verilator signoff python3; do
	  command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }
	done
	python3 scripts/check_tool_names.py tools/names.txt flow blocks scripts constraints eco Makefile

# the check must fail on a stage script that calls the router's own command and option
tools-check-test:
	mkdir -p $(FUNCTION_DIR)
	if python3 scripts/check_tool_names.py tools/names.txt tests/cases/tools/bad_route.tcl > $(FUNCTION_DIR)/tools_check_test.log 2>&1; then
	  cat $(FUNCTION_DIR)/tools_check_test.log; echo "the name check passed a script with the router's own command"; exit 1
	fi
	cat $(FUNCTION_DIR)/tools_check_test.log
	for line in 7 8; do
	  grep -q "^FAIL tests/cases/tools/bad_route.tcl:$$line: " $(FUNCTION_DIR)/tools_check_test.log \
	    || { echo "the name check missed line $$line"; exit 1; }
	done
	if grep -q "bad_route.tcl:5: " $(FUNCTION_DIR)/tools_check_test.log; then echo "the name check failed OpenROAD's own options"; exit 1; fi
	echo "the name check fails the script with the router's own command and option as it should"

# the test command of continuous integration: the name check on its bad input, then a layout lane for every level
# that has a block folder and one function lane, side by side, each of which stops at its first failing step. A
# layout lane runs the flow through global placement with its own checks, equivalence of its netlist, sign-off's
# early run, and the project's checks of the level's layout and netlists, each of which is also seen to fail on its
# bad input. The function lane runs the bench with coverage and mutants and the project's checks of the RTL, then the
# mutants of STATUS.HEADER_WAITING that the bench and its assertion must catch, and the case of one CTRL write that
# clears ENABLE and sets RESYNC with the two mutants that it must catch. Each step's output is kept in the lane's ci
# folder and printed at the end. The lanes share 15 cores: sign-off takes 7 jobs in the function lane, and the
# layout lanes 8 threads between them
CI_LEVELS := $(foreach level,$(LEVELS),$(if $(wildcard blocks/$(level)/block.tcl),$(level)))
CI_LAYOUT_STEPS := flow-ci equivalence early check-floorplan check-floorplan-test netlist-checks
CI_FUNCTION_STEPS := function rtl-checks check-header-wait-mutants check-ctrl-write check-page-done
CI_STEP_COUNT := $(words tools-check-test $(CI_FUNCTION_STEPS) $(foreach level,$(CI_LEVELS),$(CI_LAYOUT_STEPS)))
CI_SIGNOFF_JOBS := 7
CI_FLOW_THREADS := $(if $(CI_LEVELS),$(shell expr 8 / $(words $(CI_LEVELS))),8)
ci: tools-check
	start=$$(date +%s)
	rm -rf $(FUNCTION_DIR)/ci $(addsuffix /ci,$(addprefix build/,$(CI_LEVELS)))
	mkdir -p $(FUNCTION_DIR)/ci $(addsuffix /ci,$(addprefix build/,$(CI_LEVELS)))
	$(MAKE) --no-print-directory tools-check-test || { echo "ci: tools-check-test failed"; exit 1; }
	for level in $(filter-out $(CI_LEVELS),$(LEVELS)); do
	  echo "ci: $$level has no block folder (blocks/$$level/block.tcl), so it has no layout lane"
	done
	# level, folder, name of the lane, steps
	ci_lane() {
	  level=$$1 folder=$$2 lane=$$3
	  shift 3
	  for step in "$$@"; do
	    begin=$$(date +%s)
	    if $(MAKE) --no-print-directory LEVEL=$$level $$step SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) \
	         FLOW_THREADS=$(CI_FLOW_THREADS) > $$folder/$$step.log 2>&1; then
	      echo "ci: $$lane $$step passed in $$(( $$(date +%s) - begin )) s"
	    else
	      echo "ci: $$lane $$step failed after $$(( $$(date +%s) - begin )) s"; return 1
	    fi
	  done
	}
	lanes=""
	for level in $(CI_LEVELS); do
	  ci_lane $$level build/$$level/ci $$level $(CI_LAYOUT_STEPS) > build/$$level/ci/lane.log 2>&1 &
	  lanes="$$lanes $$!:build/$$level/ci"
	done
	ci_lane $(LEVEL) $(FUNCTION_DIR)/ci function $(CI_FUNCTION_STEPS) > $(FUNCTION_DIR)/ci/lane.log 2>&1 &
	lanes="$$lanes $$!:$(FUNCTION_DIR)/ci"
	failed_lanes=0
	for lane in $$lanes; do
	  wait $${lane%%:*} || failed_lanes=$$(( failed_lanes + 1 ))
	done
	for level in $(CI_LEVELS); do
	  for step in $(CI_LAYOUT_STEPS); do
	    [ -f build/$$level/ci/$$step.log ] || continue
	    echo "ci: output of $$level $$step"
	    cat build/$$level/ci/$$step.log
	  done
	done
	for step in $(CI_FUNCTION_STEPS); do
	  [ -f $(FUNCTION_DIR)/ci/$$step.log ] || continue
	  echo "ci: output of $$step"
	  cat $(FUNCTION_DIR)/ci/$$step.log
	done
	cat $$(for lane in $$lanes; do echo $${lane#*:}/lane.log; done) > $(FUNCTION_DIR)/ci/lanes.log
	cat $(FUNCTION_DIR)/ci/lanes.log
	passed=$$(grep -c " passed in " $(FUNCTION_DIR)/ci/lanes.log || true)
	failed=$$(grep -c " failed after " $(FUNCTION_DIR)/ci/lanes.log || true)
	echo "ci: $$(( passed + 1 )) of $(CI_STEP_COUNT) passed, $$failed failed, in $$(( $$(date +%s) - start )) s"
	[ $$failed_lanes -eq 0 ] && [ $$(( passed + 1 )) -eq $(CI_STEP_COUNT) ]

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(FUNCTION_DIR)/signoff

FORCE:
