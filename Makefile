# Rastatt-PQD build: synthesis, floorplan and placement, with the project's checks

include tools/tools.mk

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PRECIOUS: build/stamps/%.sha build/flow/%.odb

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
LANES ?= 4
# the layout's threads and the global placement's seed; a build repeats exactly at the same pair
FLOW_THREADS ?= 8
PLACE_SEED ?= 1
export FLOW_THREADS PLACE_SEED
# sign-off's jobs in the function steps
SIGNOFF_JOBS ?= 8
TECH := build/tech
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
STAMPS := build/stamps

# the block's own settings, as the layout stages read them
block_setting = $(shell echo 'source block/block.tcl; puts [concat $(1)]' | tclsh)
DESIGN := $(call block_setting,$$block_design)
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
STAMPED := tech synth lanes3 lanes4 ci_check gate_tree $(FLOW_STAGES)
$(STAMPED:%=$(STAMPS)/%.sha): $(STAMPS)/%.sha: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	sha256sum $($*_inputs) <(echo "$($*_settings)") | sed 's#/dev/fd/[0-9]*#settings#' > $@.$$$$.new
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# technology set-up from the installed kit
tech_inputs := flow/techsetup.py $(wildcard flow/cells/*.txt) $(wildcard flow/tables/layer_rc.tsv)
$(TECH)/tech.tcl: $(STAMPS)/tech.sha
	python3 flow/techsetup.py $(TECH)
tech: $(TECH)/tech.tcl

# the set-up writes these beside tech.tcl
TECH_PARTS := $(TECH)/tracks.tcl $(TECH)/rc.tcl $(TECH)/rc_kit.tcl $(addprefix $(TECH)/cells/,synthesis.dont_use repair.dont_use \
              hold.dont_use clock.dont_use synthesis.txt repair.txt hold.txt clock.txt)
$(TECH_PARTS): $(TECH)/tech.tcl ;

# synthesis at LANES = 4, the planned size; a quick first build counts the registers behind each clock gate, whose
# early clock under the tree the full build then takes from the block's rule
synth_inputs := tools/synth.tcl tools/synth_endpoints.py flow/gate_latency.py $(RTL) $(SDC) $(TECH)/tech.tcl \
                block/block.tcl flow/stage_margin.tcl flow/tables/stage_margins.tsv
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
libraries := flow/libraries.tcl $(TECH)/tech.tcl block/block.tcl tools/router.tcl flow/endpoint_slacks.tcl
margins := flow/stage_margin.tcl flow/tables/stage_margins.tsv
floorplan_inputs := flow/floorplan.tcl block/floorplan.tcl $(libraries) $(TECH)/tracks.tcl $(SYNTH_DIR)/$(DESIGN).v \
                    $(SDC)
macros_inputs := flow/macros.tcl block/macros.tcl $(libraries) $(FLOW_DIR)/floorplan.odb
pins_inputs := flow/pins.tcl block/pins.tcl block/pins.tsv $(libraries) $(FLOW_DIR)/macros.odb $(SDC)
taps_inputs := flow/taps.tcl $(libraries) $(FLOW_DIR)/pins.odb
pdn_inputs := flow/pdn.tcl block/pdn.tcl $(libraries) $(TECH)/rc.tcl $(FLOW_DIR)/taps.odb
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
global_place_inputs := flow/global_place.tcl $(libraries) $(TECH)/rc.tcl $(TECH)/cells/repair.dont_use \
                       $(FLOW_DIR)/spares.odb $(SDC) $(SYNTH_DIR)/gate_latency.sdc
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

# equivalence of the placed netlist, scan held off, against the RTL
equivalence: $(FLOW_DIR)/place.odb
	$(MAKE) -f tools/equivalence.mk EQUIV_NETLIST=$(FLOW_DIR)/place.v RTL="$(RTL)"

# sign-off's early checks of constraints and taps on the placed layout
early: $(FLOW_DIR)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place.def --out build/signoff/$(DESIGN).early

# the placed design held to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def

# the check must fail on a layout that breaks the targets
check-floorplan-test: $(TECH)/tech.tcl
	if python3 scripts/check_floorplan.py tests/cases/floorplan/bad_place.def > build/check_floorplan_test.log 2>&1; then
	  echo "check_floorplan passed a bad layout"; exit 1
	fi
	for miss in "orientation" "south edge" "halo" "are not fixed" "is incomplete" "complete spare cluster, over"; do
	  grep -q "$$miss" build/check_floorplan_test.log || { echo "check_floorplan missed: $$miss"; exit 1; }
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
	python3 scripts/check_tool_names.py tools/names.txt flow block scripts constraints eco Makefile

# the check must fail on a stage script that calls the router's own command and option
tools-check-test:
	mkdir -p build
	if python3 scripts/check_tool_names.py tools/names.txt tests/cases/tools/bad_route.tcl > build/tools_check_test.log 2>&1; then
	  cat build/tools_check_test.log; echo "the name check passed a script with the router's own command"; exit 1
	fi
	cat build/tools_check_test.log
	for line in 7 8; do
	  grep -q "^FAIL tests/cases/tools/bad_route.tcl:$$line: " build/tools_check_test.log \
	    || { echo "the name check missed line $$line"; exit 1; }
	done
	if grep -q "bad_route.tcl:5: " build/tools_check_test.log; then echo "the name check failed OpenROAD's own options"; exit 1; fi
	echo "the name check fails the script with the router's own command and option as it should"

# the test command of continuous integration: the name check on its bad input, then two lanes side by side, each
# of which stops at its first failing step. The layout lane runs the flow through global placement with its own
# checks, equivalence of its netlist, sign-off's early run, and the project's checks, each of which is also seen to
# fail on its bad input. The function lane runs the bench with coverage and mutants, then the mutants of
# STATUS.HEADER_WAITING that the bench and its assertion must catch, and the case of one CTRL write that clears
# ENABLE and sets RESYNC with the two mutants that it must catch. Each step's output is kept in build/ci and
# printed at the end; sign-off takes 7 jobs in the function lane, so that the lanes share 15 cores with the
# layout's 8 threads
CI_LAYOUT_STEPS := flow-ci equivalence early check-floorplan check-floorplan-test checks
CI_FUNCTION_STEPS := function check-header-wait-mutants check-ctrl-write
CI_STEPS := tools-check-test $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS)
CI_SIGNOFF_JOBS := 7
ci: tools-check
	start=$$(date +%s)
	rm -rf build/ci
	mkdir -p build/ci
	$(MAKE) --no-print-directory tools-check-test || { echo "ci: tools-check-test failed"; exit 1; }
	ci_lane() {
	  for step in "$$@"; do
	    begin=$$(date +%s)
	    if $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) > build/ci/$$step.log 2>&1; then
	      echo "ci: $$step passed in $$(( $$(date +%s) - begin )) s"
	    else
	      echo "ci: $$step failed after $$(( $$(date +%s) - begin )) s"; return 1
	    fi
	  done
	}
	ci_lane $(CI_LAYOUT_STEPS) > build/ci/layout_lane.log 2>&1 &
	layout=$$!
	ci_lane $(CI_FUNCTION_STEPS) > build/ci/function_lane.log 2>&1 &
	function=$$!
	wait $$layout && layout_status=0 || layout_status=$$?
	wait $$function && function_status=0 || function_status=$$?
	for step in $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS); do
	  [ -f build/ci/$$step.log ] || continue
	  echo "ci: output of $$step"
	  cat build/ci/$$step.log
	done
	cat build/ci/layout_lane.log build/ci/function_lane.log
	passed=$$(cat build/ci/layout_lane.log build/ci/function_lane.log | grep -c " passed in " || true)
	failed=$$(cat build/ci/layout_lane.log build/ci/function_lane.log | grep -c " failed after " || true)
	echo "ci: $$(( passed + 1 )) of $(words $(CI_STEPS)) passed, $$failed failed, in $$(( $$(date +%s) - start )) s"
	[ $$layout_status -eq 0 ] && [ $$function_status -eq 0 ] && [ $$(( passed + 1 )) -eq $(words $(CI_STEPS)) ]

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN).function

FORCE:

