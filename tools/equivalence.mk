# equivalence of a layout netlist against the RTL, with scan held off and the scan outputs left out
# make -f tools/equivalence.mk EQUIV_NETLIST=build/flow/place.v RTL="..." [EQUIV_STAGES=... EQUIV_DIR=...]

include tools/tools.mk

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

LANES ?= 4
# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder, inputs one below
EQUIV_DIR ?= $(realpath build)/eqcheck
# synthesis's inner stages guide the checker; a patched copy's synthesis has its own
EQUIV_STAGES ?= build/synth/stages
LIBERTY := $(shell tclsh <<< 'source build/tech/tech.tcl; puts [concat $$tech_libs(SS) $$tech_macro_libs]')

.PHONY: eqcheck
eqcheck:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) -G LANES=$(LANES) $(addprefix --lib ,$(LIBERTY)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/findings.txt $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/netlist_without_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"
	  echo "liberty_files: [$$(echo $(LIBERTY) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
	  cat $(EQUIV_JOB); } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR)
	$(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 run.log
