# survivors of the sign-off mutant draws, each proved to change no port or shown to change one; outside CI
# make mutant-proofs runs every row of the table whose outcome is settled; name rows to run others, as in
# make mutant-proofs MUTANTS="seed3_11 seed3_14"

MUTANTS ?=

.PHONY: mutant-proofs
mutant-proofs: $(TECH)/tech.tcl
	python3 scripts/mutant_proofs.py tests/cases/mutants/proofs.tsv $(MUTANTS) --tech $(TECH)/tech.tcl \
	  --work $(FUNCTION_DIR)/mutants

# mutants of STATUS.HEADER_WAITING that the bench must catch: the bench alone catches the bit without the head's
# valid bit, which reads 1 after a core reset that cut a header wait, and the bit without the header kind; the
# assertion catches a bit that follows BITMAP_READY a cycle late, which no APB read can see. Arguments: mutant, top,
# runs, and the message that each run must fail with (008 is STATUS).
HEADER_WAIT_DIR := $(RTL_CHECKS_DIR)/header_wait
define header_wait_mutant
	rm -rf $(HEADER_WAIT_DIR)/$(1)
	mkdir -p $(HEADER_WAIT_DIR)/$(1)
	cp -r rtl $(HEADER_WAIT_DIR)/$(1)/
	patch -p1 -s -d $(HEADER_WAIT_DIR)/$(1) < tests/cases/mutants/header_wait_$(1).patch
	verilator --binary --timing -j 4 --top-module $(2) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-UNOPTFLAT --x-initial unique --x-assign unique -Mdir $(HEADER_WAIT_DIR)/$(1)/build \
	  $(addprefix $(HEADER_WAIT_DIR)/$(1)/,$(RTL)) $(CHECK_MACROS) tb/cell_models.sv tb/pqd_tb.sv \
	  $(if $(filter pqd_invariants,$(2)),tb/pqd_invariants.sv) > $(HEADER_WAIT_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(HEADER_WAIT_DIR)/$(1)/build.log; exit 1; }
	for run in $(3); do
	  log=$(HEADER_WAIT_DIR)/$(1)/$$run.log
	  $(HEADER_WAIT_DIR)/$(1)/build/V$(2) +verilator+seed+1 $(CHECK_PERIOD) +test=$$run +cases=tests/cases > $$log 2>&1 || true
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^error" $$log; then
	    echo "FAIL mutant $(1) passed test=$$run"; exit 1
	  fi
	  grep -m 1 "^error" $$log
	  grep -q "^error: $$run: .*$(4)" $$log || { echo "FAIL mutant $(1) failed test=$$run for another reason"; exit 1; }
	done
endef

check-header-wait-mutants: $(RTL) tb/pqd_tb.sv tb/pqd_invariants.sv $(wildcard tests/cases/mutants/header_wait_*.patch)
	$(call header_wait_mutant,no_head_valid,pqd_tb,dict resets,read of 008 gave)
	$(call header_wait_mutant,no_header_kind,pqd_tb,dict limits,read of 008 gave)
	$(call header_wait_mutant,ready_late,pqd_invariants,dict resets,HEADER_WAITING)
	echo "the bench and its assertion catch every mutant of STATUS.HEADER_WAITING"

.PHONY: check-header-wait-mutants

# one CTRL write that clears ENABLE and sets RESYNC while a beat waits. Sign-off's bench takes twelve runs at most,
# so the case runs here, with the assertions of pqd_invariants around the bench, and must catch two mutants that arm
# the discard instead: one starts the discard in the cycle after the write, the other closes the input in the
# write's own cycle.
CTRL_WRITE_DIR := $(RTL_CHECKS_DIR)/ctrl_write

# folder, prefix of the RTL copy, top
define ctrl_write_build
	mkdir -p $(1)
	verilator --binary --timing -j 4 --top-module $(3) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-UNOPTFLAT --x-initial unique --x-assign unique -Mdir $(1)/build \
	  $(addprefix $(2),$(RTL)) $(CHECK_MACROS) tb/cell_models.sv tb/pqd_tb.sv \
	  $(if $(filter pqd_invariants,$(3)),tb/pqd_invariants.sv) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(1)/build/V$(3) +verilator+seed+1 $(CHECK_PERIOD) +test=ctrlwrite +cases=tests/cases > $(1)/ctrlwrite.log 2>&1 || true
endef

define ctrl_write_mutant
	rm -rf $(CTRL_WRITE_DIR)/$(1)
	mkdir -p $(CTRL_WRITE_DIR)/$(1)
	cp -r rtl $(CTRL_WRITE_DIR)/$(1)/
	patch -p1 -s -d $(CTRL_WRITE_DIR)/$(1) < tests/cases/mutants/ctrl_write_$(1).patch
	$(call ctrl_write_build,$(CTRL_WRITE_DIR)/$(1),$(CTRL_WRITE_DIR)/$(1)/,pqd_tb)
	if grep -q "^BENCH PASS" $(CTRL_WRITE_DIR)/$(1)/ctrlwrite.log && ! grep -q "^error" $(CTRL_WRITE_DIR)/$(1)/ctrlwrite.log; then
	  echo "FAIL mutant $(1) passed test=ctrlwrite"; exit 1
	fi
	grep -m 1 "^error" $(CTRL_WRITE_DIR)/$(1)/ctrlwrite.log
	grep -q "^error: ctrlwrite: .*read of 004 gave" $(CTRL_WRITE_DIR)/$(1)/ctrlwrite.log \
	  || { echo "FAIL mutant $(1) failed test=ctrlwrite for another reason"; exit 1; }
endef

check-ctrl-write: $(RTL) tb/pqd_tb.sv tb/pqd_invariants.sv tests/cases/ctrlwrite.hex \
                  $(wildcard tests/cases/mutants/ctrl_write_*.patch)
	rm -rf $(CTRL_WRITE_DIR)/rtl
	$(call ctrl_write_build,$(CTRL_WRITE_DIR)/rtl,,pqd_invariants)
	grep -E "^(BENCH|error|INVARIANTS)" $(CTRL_WRITE_DIR)/rtl/ctrlwrite.log || true
	if ! grep -q "^BENCH PASS" $(CTRL_WRITE_DIR)/rtl/ctrlwrite.log || grep -q "^error" $(CTRL_WRITE_DIR)/rtl/ctrlwrite.log; then
	  echo "FAIL test=ctrlwrite on the RTL"; exit 1
	fi
	$(call ctrl_write_mutant,discard_late)
	$(call ctrl_write_mutant,enable_first)
	echo "test=ctrlwrite passes on the RTL and catches both mutants of the write"

.PHONY: check-ctrl-write

# a read of VALUES_FILTERED once EVENTS.PAGE_DONE has been seen holds every filtered value of the page, while the
# east port is held and then drains one cycle in a hundred (test=donefiltered), at both lane counts that the project
# builds: at LANES = 4 with the assertions of pqd_invariants around the bench, at LANES = 3 the bench alone, from a
# copy in the run folder whose DUT has LANES = 3. The bad input is the RTL with PAGE_DONE and PAGES_DONE taken from
# null alignment's issue of the page's end group, which the case must fail on VALUES_FILTERED (020) at both counts.
PAGE_DONE_DIR := $(RTL_CHECKS_DIR)/page_done

# folder, prefix of the RTL copy, lanes
define page_done_run
	mkdir -p $(1)
	if [ $(3) = 4 ]; then
	  top=pqd_invariants
	  benches="tb/pqd_tb.sv tb/pqd_invariants.sv"
	else
	  top=pqd_tb
	  benches=$(1)/pqd_tb.sv
	  sed "s/^  pqd dut (/  pqd #(.LANES($(3))) dut (/" tb/pqd_tb.sv > $(1)/pqd_tb.sv
	  grep -q "pqd #(.LANES($(3))) dut (" $(1)/pqd_tb.sv || { echo "FAIL no DUT instance found in tb/pqd_tb.sv"; exit 1; }
	fi
	verilator --binary --timing -j 4 --top-module $$top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-UNOPTFLAT --x-initial unique --x-assign unique -Mdir $(1)/build \
	  $(addprefix $(2),$(RTL)) $(CHECK_MACROS) tb/cell_models.sv $$benches > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(1)/build/V$$top +verilator+seed+1 $(CHECK_PERIOD) +test=donefiltered +cases=tests/cases > $(1)/donefiltered.log 2>&1 || true
endef

check-page-done: $(RTL) tb/pqd_tb.sv tb/pqd_invariants.sv tests/cases/donefiltered.hex \
                 tests/cases/mutants/page_done_at_issue.patch
	rm -rf $(PAGE_DONE_DIR)
	for lanes in 4 3; do
	  $(call page_done_run,$(PAGE_DONE_DIR)/rtl_lanes$$lanes,,$$lanes)
	  log=$(PAGE_DONE_DIR)/rtl_lanes$$lanes/donefiltered.log
	  echo "LANES = $$lanes: $$(grep -E "^(BENCH|error|INVARIANTS)" $$log | tr '\n' ' ')"
	  if ! grep -q "^BENCH PASS" $$log || grep -q "^error" $$log; then
	    echo "FAIL test=donefiltered on the RTL at LANES = $$lanes"; exit 1
	  fi
	done
	mkdir -p $(PAGE_DONE_DIR)/bad
	cp -r rtl $(PAGE_DONE_DIR)/bad/
	patch -p1 -s -d $(PAGE_DONE_DIR)/bad < tests/cases/mutants/page_done_at_issue.patch
	for lanes in 4 3; do
	  $(call page_done_run,$(PAGE_DONE_DIR)/bad_lanes$$lanes,$(PAGE_DONE_DIR)/bad/,$$lanes)
	  log=$(PAGE_DONE_DIR)/bad_lanes$$lanes/donefiltered.log
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^error" $$log; then
	    echo "FAIL mutant page_done_at_issue passed test=donefiltered at LANES = $$lanes"; exit 1
	  fi
	  echo "page_done_at_issue, LANES = $$lanes: $$(grep -m 1 "^error" $$log)"
	  grep -q "^error: donefiltered: .*read of 020 gave" $$log \
	    || { echo "FAIL mutant page_done_at_issue failed test=donefiltered for another reason"; exit 1; }
	done
	echo "test=donefiltered passes on the RTL at LANES = 4 and 3 and catches PAGE_DONE at issue at both"

.PHONY: check-page-done
