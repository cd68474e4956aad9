# project checks beyond sign-off, each with a run on a bad input that must fail

include tools/check_sim.mk

# checks of the level's layout and netlists, and checks of the RTL, which every level shares
CHECKS_DIR := $(BUILD)/checks
RTL_CHECKS_DIR := $(FUNCTION_DIR)/checks
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MACROS := models/fakeregfile_128x64.sv models/fakeram_256x64.sv
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
XPROP_NETLISTS ?= $(SYNTH_DIR)/$(DESIGN).v $(FLOW_DIR)/place.v
SCAN_NETLIST ?= $(FLOW_DIR)/place.v

.PHONY: checks netlist-checks rtl-checks check-latency check-latency-bad check-xprop check-xprop-bad check-scan \
        check-scan-bad check-counters check-counters-bad

checks: netlist-checks rtl-checks
netlist-checks: check-xprop check-xprop-bad check-scan check-scan-bad
rtl-checks: check-latency check-latency-bad check-counters check-counters-bad check-invariants

# the placed netlist is written with the placed database
$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb ;

$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $@

# latency from the gather address register to the east port, m_axis_tready high

LATENCY_DIR := $(RTL_CHECKS_DIR)/latency
LATENCY_SOURCES = $(CHECK_RTL) $(CHECK_MACROS) tb/cell_models.sv tests/latency/latency_tb.sv
LATENCY_BAD_SOURCES = $(filter-out rtl/pqd_out_stream.sv,$(LATENCY_SOURCES)) $(LATENCY_DIR)/bad/rtl/pqd_out_stream.sv

$(LATENCY_DIR)/expected.json: scripts/check_latency.py model/pqd_model.py tests/cases/gen_cases.py
	python3 scripts/check_latency.py stimulus $(LATENCY_DIR)

$(LATENCY_DIR)/rtl/Vlatency_tb: $(LATENCY_SOURCES)
	mkdir -p $(@D)
	$(call CHECK_VERILATE,latency_tb,$(@D),$(LATENCY_SOURCES)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

check-latency: $(LATENCY_DIR)/rtl/Vlatency_tb $(LATENCY_DIR)/expected.json
	$(LATENCY_DIR)/rtl/Vlatency_tb $(CHECK_VERILATED_PLUSARGS) +stimulus=$(LATENCY_DIR)/stimulus.hex \
	  > $(LATENCY_DIR)/rtl.log 2>&1 || true
	python3 scripts/check_latency.py report $(LATENCY_DIR)/rtl.log $(LATENCY_DIR)/expected.json

# bad input: an output stage that sends every beat through its skid buffer, one cycle late
$(LATENCY_DIR)/bad/rtl/pqd_out_stream.sv: rtl/pqd_out_stream.sv tests/cases/latency/east_through_skid.patch
	mkdir -p $(@D)
	cp rtl/pqd_out_stream.sv $@
	git apply --unsafe-paths --directory=$$(realpath $(LATENCY_DIR)/bad) tests/cases/latency/east_through_skid.patch

$(LATENCY_DIR)/bad/Vlatency_tb: $(LATENCY_BAD_SOURCES)
	$(call CHECK_VERILATE,latency_tb,$(@D),$(LATENCY_BAD_SOURCES)) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

check-latency-bad: $(LATENCY_DIR)/bad/Vlatency_tb $(LATENCY_DIR)/expected.json
	$(LATENCY_DIR)/bad/Vlatency_tb $(CHECK_VERILATED_PLUSARGS) +stimulus=$(LATENCY_DIR)/stimulus.hex \
	  > $(LATENCY_DIR)/bad.log 2>&1 || true
	if python3 scripts/check_latency.py report $(LATENCY_DIR)/bad.log $(LATENCY_DIR)/expected.json \
	     > $(LATENCY_DIR)/bad_report.log; then
	  cat $(LATENCY_DIR)/bad_report.log; echo "the latency check passed the late output stage"; exit 1
	fi
	cat $(LATENCY_DIR)/bad_report.log
	for percent in 100 25 1; do
	  grep -q "^FAIL $$percent%: worst latency [0-9]* cycles above the limit" $(LATENCY_DIR)/bad_report.log \
	    || { echo "the latency check missed the late output stage at $$percent%"; exit 1; }
	done
	echo "the latency check fails the late output stage as it should"

# control outputs known after both resets, four-state from an all-X start, on the RTL and the netlists

XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_TB ?= tests/xprop/xprop_tb.sv
XPROP_SOURCES := $(CHECK_RTL) $(CHECK_MACROS) tb/cell_models.sv $(XPROP_TB)

# every run with a log suffix and plusargs, listed as label=log in $(XPROP_DIR)/runs$(1)
define xprop_runs
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_SOURCES) > $(XPROP_DIR)/rtl.f
	$(call CHECK_FOUR_STATE,$(XPROP_DIR)/rtl.f,xprop_tb,$(2)) > $(XPROP_DIR)/rtl$(1).log 2>&1 || true
	echo "rtl=$(XPROP_DIR)/rtl$(1).log" > $(XPROP_DIR)/runs$(1)
	for netlist in $(XPROP_NETLISTS); do
	  label=$$(echo $${netlist%.v} | sed 's#^$(BUILD)/##; s#/#_#g')
	  printf '%s\n' $(CHECK_CELLS) $$netlist $(CHECK_MACROS) $(XPROP_TB) > $(XPROP_DIR)/$$label.f
	  $(call CHECK_FOUR_STATE_GATES,$(XPROP_DIR)/$$label.f,xprop_tb,$(2)) > $(XPROP_DIR)/$${label}$(1).log 2>&1 || true
	  echo "$$label=$(XPROP_DIR)/$${label}$(1).log" >> $(XPROP_DIR)/runs$(1)
	done
endef

check-xprop: $(XPROP_SOURCES) $(CHECK_CELLS) $(XPROP_NETLISTS)
	$(call xprop_runs,,)
	python3 scripts/check_xprop.py $$(cat $(XPROP_DIR)/runs)

# bad input: a run whose core reset never asserts
check-xprop-bad: $(XPROP_SOURCES) $(CHECK_CELLS) $(XPROP_NETLISTS) tests/cases/xprop/no_core_reset.plusargs
	$(call xprop_runs,_bad,$$(cat tests/cases/xprop/no_core_reset.plusargs))
	for run in $$(cat $(XPROP_DIR)/runs_bad); do
	  label=$${run%%=*}
	  if python3 scripts/check_xprop.py $$run > $(XPROP_DIR)/$${label}_bad_report.log; then
	    cat $(XPROP_DIR)/$${label}_bad_report.log; echo "the X check passed $$label without a core reset"; exit 1
	  fi
	  head -1 $(XPROP_DIR)/$${label}_bad_report.log
	  grep -q "^FAIL $$label: error: .*m_axis_tvalid=x" $(XPROP_DIR)/$${label}_bad_report.log \
	    || { echo "the X check failed $$label for another reason"; exit 1; }
	done
	echo "the X check fails every run without a core reset as it should"

# scan shift through every chain of the stitched netlist

SCAN_DIR := $(CHECKS_DIR)/scan

define scan_run
	mkdir -p $(2)
	python3 scripts/check_scan.py --level $(LEVEL) trace $(1) $(2)/chains.json > $(2)/trace.log || true
	cat $(2)/trace.log
	printf '%s\n' $(CHECK_CELLS) $(1) $(CHECK_MACROS) tests/scan/scan_tb.sv > $(2)/scan.f
	$(call CHECK_FOUR_STATE_GATES,$(2)/scan.f,scan_tb,$$(python3 scripts/check_scan.py plusargs $(2)/chains.json)) \
	  > $(2)/run.log 2>&1 || true
endef

check-scan: $(SCAN_NETLIST) $(CHECK_CELLS) $(CHECK_MACROS) tests/scan/scan_tb.sv
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/netlist)
	python3 scripts/check_scan.py report $(SCAN_DIR)/netlist/run.log $(SCAN_DIR)/netlist/chains.json

# bad input: the block's faulty chains, on which the sound ones must pass and each fault be named; pqd's is a small
# netlist with an unclocked flop, a flop out of shift, a chain on a constant and one cut short that runs through a
# spare flop
SCAN_BAD := $(call block_setting,$$block_scan_bad)
check-scan-bad: $(SCAN_BAD) $(CHECK_CELLS) tests/scan/scan_tb.sv
	sound=($(call block_words,$$block_scan_bad_sound))
	misses=($(call block_words,$$block_scan_bad_lines))
	[ -n "$(SCAN_BAD)" ] && [ $${#sound[@]} -gt 0 ] && [ $${#misses[@]} -gt 0 ] \
	  || { echo "$(BLOCK_DIR)/block.tcl gives no block_scan_bad, block_scan_bad_sound or block_scan_bad_lines"; exit 1; }
	$(call scan_run,$(SCAN_BAD),$(SCAN_DIR)/bad)
	if python3 scripts/check_scan.py report $(SCAN_DIR)/bad/run.log $(SCAN_DIR)/bad/chains.json > $(SCAN_DIR)/bad/report.log; then
	  cat $(SCAN_DIR)/bad/report.log; echo "the scan check passed the faulty chains"; exit 1
	fi
	cat $(SCAN_DIR)/bad/report.log
	for chain in "$${sound[@]}"; do
	  grep -q "^$$chain.*: pass$$" $(SCAN_DIR)/bad/report.log \
	    || { echo "the scan check failed the sound chain: $$chain"; exit 1; }
	done
	for miss in "$${misses[@]}"; do
	  grep -q "^FAIL $$miss" $(SCAN_DIR)/bad/report.log || { echo "the scan check missed: $$miss"; exit 1; }
	done
	echo "the scan check fails the faulty chains as it should"

# VALUES_SENT and VALUES_FILTERED across bits 18, 24 and 31 and the wrap, on the core registers behind the APB slave,
# read over APB and compared every core cycle with the bench's own counts

COUNTERS_DIR := $(RTL_CHECKS_DIR)/counters
COUNTERS_RTL := rtl/pqd_sync.sv rtl/pqd_reset_sync.sv rtl/pqd_apb_slave.sv rtl/pqd_core_regs.sv
COUNTERS_TB := tests/counters/counters_tb.sv
COUNTERS_PASSED = [ "$$(cat $(1)/status)" = 0 ] && grep -q "^COUNTERS PASS" $(1)/run.log \
                  && ! grep -q "^error" $(1)/run.log

# sources, run folder
define counters_run
	mkdir -p $(2)
	printf '%s\n' $(1) $(COUNTERS_TB) > $(2)/counters.f
	status=0
	$(call CHECK_FOUR_STATE,$(2)/counters.f,counters_tb,) > $(2)/run.log 2>&1 || status=$$?
	echo $$status > $(2)/status
endef

check-counters: $(COUNTERS_RTL) $(COUNTERS_TB)
	$(call counters_run,$(COUNTERS_RTL),$(COUNTERS_DIR)/rtl)
	grep -E "^(error|COUNTERS|FATAL)" $(COUNTERS_DIR)/rtl/run.log || tail -5 $(COUNTERS_DIR)/rtl/run.log
	$(call COUNTERS_PASSED,$(COUNTERS_DIR)/rtl) || { echo "the counter check failed"; exit 1; }

COUNTERS_MUTANT_RTL := $(filter-out rtl/pqd_core_regs.sv,$(COUNTERS_RTL))

# mutant, a line the bench must print for it
define counters_mutant
	rm -rf $(COUNTERS_DIR)/$(1)
	mkdir -p $(COUNTERS_DIR)/$(1)/rtl
	cp rtl/pqd_core_regs.sv $(COUNTERS_DIR)/$(1)/rtl/
	git apply --unsafe-paths --directory=$$(realpath $(COUNTERS_DIR)/$(1)) tests/cases/counters/$(1).patch
	$(call counters_run,$(COUNTERS_MUTANT_RTL) $(COUNTERS_DIR)/$(1)/rtl/pqd_core_regs.sv,$(COUNTERS_DIR)/$(1))
	if $(call COUNTERS_PASSED,$(COUNTERS_DIR)/$(1)); then
	  echo "the counter check passed $(1)"; exit 1
	fi
	echo "$(1):"
	grep -m 2 "^error: .* holds " $(COUNTERS_DIR)/$(1)/run.log || true
	grep -m 1 "^error: .*read of" $(COUNTERS_DIR)/$(1)/run.log || true
	grep "^COUNTERS" $(COUNTERS_DIR)/$(1)/run.log || { echo "the counter bench did not finish on $(1)"; exit 1; }
	grep -q "^error: .*$(2)" $(COUNTERS_DIR)/$(1)/run.log \
	  || { echo "the counter check failed $(1) for another reason"; exit 1; }
endef

# bad input: VALUES_SENT without the carry into bit 24, VALUES_FILTERED without the carry into bit 31, and
# VALUES_FILTERED read with bit 31 at 0
check-counters-bad: $(COUNTERS_RTL) $(COUNTERS_TB) $(wildcard tests/cases/counters/*.patch)
	$(call counters_mutant,values_sent_carry24,VALUES_SENT holds 00000000)
	$(call counters_mutant,values_filtered_carry31,VALUES_FILTERED holds 00000003)
	$(call counters_mutant,values_filtered_read31,read of VALUES_FILTERED returned 0)
	echo "the counter check fails every mutant as it should"

# every run of the testbench again, with the checks on signals inside the block that pqd_invariants adds; sign-off
# runs pqd_tb alone, since it also runs it on netlists, where these names do not exist
INVARIANT_DIR := $(RTL_CHECKS_DIR)/invariants
INVARIANT_TB ?= tb/pqd_tb.sv tb/pqd_invariants.sv
INVARIANT_DESIGN ?= design.json
INVARIANT_SOURCES := $(CHECK_RTL) $(CHECK_MACROS) tb/cell_models.sv $(INVARIANT_TB)

$(INVARIANT_DIR)/Vpqd_invariants: $(INVARIANT_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 --top-module pqd_invariants --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-UNOPTFLAT --x-initial unique --x-assign unique -Mdir $(@D) $(INVARIANT_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

check-invariants: $(INVARIANT_DIR)/Vpqd_invariants
	rm -f $(INVARIANT_DIR)/run_*.log
	python3 -c 'import json; print("\n".join(json.load(open("$(INVARIANT_DESIGN)"))["bench"]["plusargs"]))' \
	  | xargs -P 4 -I RUN sh -c 'name=$$(echo "RUN" | tr -d "+" | tr " =/" ",-_"); \
	      $(INVARIANT_DIR)/Vpqd_invariants +verilator+seed+1 $(CHECK_PERIOD) RUN > $(INVARIANT_DIR)/run_$$name.log 2>&1; true'
	failed=0
	for log in $(INVARIANT_DIR)/run_*.log; do
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^error" $$log; then echo "pass $$(basename $$log .log)"; \
	  else echo "FAIL $$(basename $$log .log): $$(grep -m1 '^error' $$log)"; failed=1; fi
	done
	[ $$(ls $(INVARIANT_DIR)/run_*.log | wc -l) -eq 12 ] || { echo "FAIL not every run left a log"; exit 1; }
	exit $$failed

# the router's own static drop on the placed database, at the sources of the sign-off configuration, for judging
# supply grid variants before routing; sign-off's ir item judges the routed block
grid-drop: $(FLOW_DIR)/place.odb scripts/grid_drop.py scripts/grid_drop.tcl
	mkdir -p $(FLOW_DIR)/grid
	python3 scripts/grid_drop.py $(SIGNOFF_CONFIG) $(FLOW_DIR)/grid 0.7
	$(PNR_RUN) scripts/grid_drop.tcl > $(FLOW_DIR)/grid/drop.log 2>&1 || { tail -20 $(FLOW_DIR)/grid/drop.log; exit 1; }
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(FLOW_DIR)/grid/drop.log

# standard-cell area of a build by kind, which sign-off's cell_area_um2 totals; AREA_SIGNOFF takes that figure, and
# AREA_ECO_NETLIST the synthesis of a functional ECO on the layout

AREA_DIR := $(CHECKS_DIR)/area
AREA_DEF ?= $(FLOW_DIR)/final.def
# the synthesis that the layout's cells came from: the released layout's, where the layout is a functional ECO on it
AREA_NETLIST ?= $(STAGE_SYNTH_DIR)/$(DESIGN).v
AREA_TECH ?= $(TECH)/tech.tcl
AREA_SIGNOFF ?=
AREA_ECO_NETLIST ?=
AREA_SPLIT = python3 scripts/area_split.py split --tech $(AREA_TECH) --netlist $(AREA_NETLIST)

.PHONY: area-split area-split-bad area-split-releases

area-split: scripts/area_split.py $(AREA_DEF) $(AREA_NETLIST) $(AREA_TECH)
	mkdir -p $(AREA_DIR)
	$(AREA_SPLIT) --def $(AREA_DEF) $(if $(AREA_ECO_NETLIST),--eco-netlist $(AREA_ECO_NETLIST)) \
	  $(if $(AREA_SIGNOFF),--signoff-area $(AREA_SIGNOFF)) --tsv $(AREA_DIR)/split.tsv

# layout, what its FAIL line must say
define area_split_bad
	if $(AREA_SPLIT) --def $(1) > $(1).log; then
	  cat $(1).log; echo "the area split passed $(1)"; exit 1
	fi
	grep "^FAIL" $(1).log
	grep -q "^FAIL .*$(2)" $(1).log || { echo "the area split failed $(1) for another reason"; exit 1; }
endef

# bad inputs: a gate of a master that no LEF holds, a hold buffer that is an AND gate, a layout cut off in its
# components, and a netlist that is not there
area-split-bad: scripts/area_split.py $(AREA_DEF) $(AREA_NETLIST) $(AREA_TECH)
	mkdir -p $(AREA_DIR)/bad
	awk '!done && $$1 == "-" && $$2 ~ /^_[0-9]+_$$/ { $$3 = "NOCELLx1_ASAP7_75t_R"; done = 1 } { print }' $(AREA_DEF) \
	  > $(AREA_DIR)/bad/no_size.def
	$(call area_split_bad,$(AREA_DIR)/bad/no_size.def,master NOCELLx1_ASAP7_75t_R is in no LEF)
	awk '!done && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { $$3 = "AND2x2_ASAP7_75t_R"; done = 1 } { print }' $(AREA_DEF) \
	  > $(AREA_DIR)/bad/hold_and.def
	$(call area_split_bad,$(AREA_DIR)/bad/hold_and.def,is named as hold buffers but is a AND2x2_ASAP7_75t_R)
	awk '/^END COMPONENTS/ { exit } { print }' $(AREA_DEF) > $(AREA_DIR)/bad/cut.def
	$(call area_split_bad,$(AREA_DIR)/bad/cut.def,has no COMPONENTS section)
	if python3 scripts/area_split.py split --tech $(AREA_TECH) --netlist $(AREA_DIR)/bad/none.v --def $(AREA_DEF) \
	     > $(AREA_DIR)/bad/none.log; then
	  echo "the area split passed a missing netlist"; exit 1
	fi
	grep -q "^FAIL cannot read the netlist" $(AREA_DIR)/bad/none.log || { cat $(AREA_DIR)/bad/none.log; exit 1; }
	echo "the area split fails every bad input as it should"

# release 1.1 (r16, a functional ECO on release 1.0's layout) beside release 2.0 (r28), from the builds kept of
# them, against the cell_area_um2 of their sign-off records
AREA_R16 := $(RELEASE_11_DIR)/src/build
AREA_R28 := $(RELEASE_20_DIR)/src/build
AREA_RELEASES := runs/r30-base-3.0/area-split-r16-r28.txt
area_record = $$(sed -n 's/^figures: .*cell_area_um2=\([0-9.]*\).*/\1/p' $(1) | tail -1 | grep . || echo missing)

area-split-releases: scripts/area_split.py $(RELEASE_11_DIR)/final.def
	mkdir -p $(AREA_DIR) $(dir $(AREA_RELEASES))
	python3 scripts/area_split.py split --label "r16 release 1.1" --def $(RELEASE_11_DIR)/final.def \
	  --netlist $(AREA_R16)/synth/$(DESIGN).v --eco-netlist $(AREA_R16)/eco1/synth/$(DESIGN).v \
	  --tech $(AREA_R16)/tech/tech.tcl --signoff-area $(call area_record,runs/r16-release-1.1/signoff.txt) \
	  --tsv $(AREA_DIR)/r16.tsv > $(AREA_DIR)/r16.txt || { cat $(AREA_DIR)/r16.txt; exit 1; }
	python3 scripts/area_split.py split --label "r28 release 2.0" --def $(AREA_R28)/flow/final.def \
	  --netlist $(AREA_R28)/synth/$(DESIGN).v --tech $(AREA_R28)/tech/tech.tcl \
	  --signoff-area $(call area_record,runs/r28-release-2.0/signoff.txt) \
	  --tsv $(AREA_DIR)/r28.tsv > $(AREA_DIR)/r28.txt || { cat $(AREA_DIR)/r28.txt; exit 1; }
	{ echo "generated by make area-split-releases (scripts/area_split.py compare); do not edit"; echo
	  python3 scripts/area_split.py compare $(AREA_DIR)/r16.tsv $(AREA_DIR)/r28.tsv; } > $(AREA_RELEASES)
	grep -E "^  (hold buffers|sign-off):" $(AREA_RELEASES)

# failing setup paths of a build sorted into path classes, at placement, after the tree, at global route and on the
# routed layout with sign-off's parasitics (CLASSES_SPEF, from a sign-off run of the timing checks)
CLASSES_DIR := $(CHECKS_DIR)/classes
CLASSES_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef

.PHONY: path-classes path-classes-bad worst-paths

path-classes: scripts/path_classes.tcl scripts/path_classes.py $(FLOW_DIR)/final.def
	mkdir -p $(CLASSES_DIR)
	test -s $(CLASSES_SPEF) || { echo "no sign-off parasitics at $(CLASSES_SPEF)"; exit 1; }
	for stage in placement:place clock_tree:cts global_route:groute signoff:final; do
	  CLASS_STAGE=$${stage%%:*} CLASS_DB=$(FLOW_DIR)/$${stage##*:}.odb CLASS_SPEF=$(CLASSES_SPEF) \
	    CLASS_TSV=$(CLASSES_DIR)/$${stage%%:*}.tsv $(PNR_RUN) scripts/path_classes.tcl \
	    > $(CLASSES_DIR)/$${stage%%:*}.log 2>&1 || { tail -20 $(CLASSES_DIR)/$${stage%%:*}.log; exit 1; }
	done
	python3 scripts/path_classes.py $(addprefix $(CLASSES_DIR)/,placement.tsv clock_tree.tsv global_route.tsv \
	  signoff.tsv) --out $(CLASSES_DIR)/table.tsv --reset-ports $(RESET_PORTS)

# the ten worst endpoints on sign-off's parasitics, each with its start point and class
worst-paths: scripts/path_classes.tcl scripts/path_classes.py $(FLOW_DIR)/final.def
	mkdir -p $(CLASSES_DIR)
	test -s $(CLASSES_SPEF) || { echo "no sign-off parasitics at $(CLASSES_SPEF)"; exit 1; }
	CLASS_STAGE=signoff CLASS_DB=$(FLOW_DIR)/final.odb CLASS_SPEF=$(CLASSES_SPEF) CLASS_SLACK=100 \
	  CLASS_TSV=$(CLASSES_DIR)/signoff_worst.tsv $(PNR_RUN) scripts/path_classes.tcl \
	  > $(CLASSES_DIR)/signoff_worst.log 2>&1 || { tail -20 $(CLASSES_DIR)/signoff_worst.log; exit 1; }
	python3 scripts/path_classes.py --worst 10 $(CLASSES_DIR)/signoff_worst.tsv --reset-ports $(RESET_PORTS) \
	  | tee $(CLASSES_DIR)/worst.tsv

# bad input: a path table without its header
path-classes-bad: scripts/path_classes.py tests/cases/backend/no_header_paths.tsv
	if python3 scripts/path_classes.py tests/cases/backend/no_header_paths.tsv --reset-ports $(RESET_PORTS) \
	     > $(CLASSES_DIR).bad.log 2>&1; then
	  echo "the path sorter read a table without its header"; exit 1
	fi
	grep "lacks stage" $(CLASSES_DIR).bad.log

# hold buffers on the input ports' paths, and how far above zero each buffered port's worst hold check ends on
# sign-off's parasitics (PORT_HOLD_SPEF_DIR, a sign-off run's parasitics folder)
PORT_HOLD_DIR := $(CHECKS_DIR)/port_hold
PORT_HOLD_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

.PHONY: port-hold port-hold-bad

port-hold: scripts/port_hold.tcl scripts/port_hold.py $(FLOW_DIR)/final.def
	mkdir -p $(PORT_HOLD_DIR)
	test -s $(PORT_HOLD_SPEF_DIR)/FF.spef || { echo "no sign-off parasitics in $(PORT_HOLD_SPEF_DIR)"; exit 1; }
	PORT_HOLD_DB=$(FLOW_DIR)/final.odb PORT_HOLD_SPEF_DIR=$(PORT_HOLD_SPEF_DIR) PORT_HOLD_TSV=$(PORT_HOLD_DIR)/ports.tsv \
	  $(PNR_RUN) scripts/port_hold.tcl > $(PORT_HOLD_DIR)/ports.log 2>&1 || { tail -20 $(PORT_HOLD_DIR)/ports.log; exit 1; }
	python3 scripts/port_hold.py $(PORT_HOLD_DIR)/ports.tsv

# bad input: hold buffers on a port whose hold check is not timed
port-hold-bad: scripts/port_hold.py tests/cases/backend/untimed_port_hold.tsv
	mkdir -p $(PORT_HOLD_DIR)
	if python3 scripts/port_hold.py tests/cases/backend/untimed_port_hold.tsv > $(PORT_HOLD_DIR)/bad.log 2>&1; then
	  echo "the port hold summary passed buffers on an untimed port"; exit 1
	fi
	grep "no timed hold check" $(PORT_HOLD_DIR)/bad.log
