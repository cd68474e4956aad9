# equivalence of a layout netlist against the RTL, with scan held off and the scan outputs left out; the job's
# design part (tops, clocks, resets, held ports, threads) is written from the level's settings, which the Makefile
# passes
# make -f tools/equivalence.mk EQUIV_NETLIST=build/pqd/flow/place.v RTL="..." EQUIV_TECH=build/pqd/tech/tech.tcl \
#   EQUIV_STAGES=build/pqd/synth/stages EQUIV_DIR=... EQUIV_TOP=pqd EQUIV_CLOCKS="core_clk apb_clk" \
#   EQUIV_RESETS="core_rst_n apb_rst_n" EQUIV_RESET_ASSERTED=0 EQUIV_HELD=scan_en EQUIV_SCAN_OUT=scan_out

include tools/tools.mk

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

LANES ?= 4
EQUIV_THREADS ?= 8
LIBERTY := $(shell tclsh <<< 'source $(EQUIV_TECH); puts [concat $$tech_libs(SS) $$tech_macro_libs]')

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
yaml_values = $(subst :,: ,$(subst $(space),$(comma)$(space),$(foreach item,$(1),$(item):$(2))))

.PHONY: eqcheck
eqcheck:
	for setting in EQUIV_NETLIST EQUIV_TECH EQUIV_STAGES EQUIV_DIR EQUIV_TOP EQUIV_CLOCKS EQUIV_RESETS \
	               EQUIV_RESET_ASSERTED EQUIV_HELD EQUIV_SCAN_OUT; do
	  [ -n "$${!setting:-}" ] || { echo "equivalence: $$setting is not given"; exit 1; }
	done
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) -G LANES=$(LANES) $(addprefix --lib ,$(LIBERTY)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/findings.txt $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/netlist_without_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_SCAN_OUT)
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"
	  echo "liberty_files: [$(call yaml_list,$(LIBERTY))]"
	  echo "verilog_design1_top: '$(EQUIV_TOP)'"
	  echo "verilog_design2_top: '$(EQUIV_TOP)'"
	  echo "clock: [$(call yaml_list,$(EQUIV_CLOCKS))]"
	  echo "reset: {$(call yaml_values,$(EQUIV_RESETS),$(EQUIV_RESET_ASSERTED))}"
	  echo "constants: {$(call yaml_values,$(EQUIV_HELD),0)}"
	  echo "threads: $(EQUIV_THREADS)"
	  cat $(EQUIV_JOB); } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR)
	$(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 run.log
