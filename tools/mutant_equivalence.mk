# a mutant of the RTL against the RTL, at the ports of MUTANT_TOP: both are written as references, and the mutant's
# is mapped to gate cells for the candidate side
# make -f tools/mutant_equivalence.mk MUTANT_NAME=seed3_2 MUTANT_PATCH=tests/cases/mutants/seed3_2.patch \
#   MUTANT_TOP=pqd_index_decoder MUTANT_DIR=/real/path/seed3_2 MUTANT_TECH=build/pqd/tech/tech.tcl
# exit 0 when equivalent; the verdict word (equal, differs, open) is written to MUTANT_DIR/verdict

include tools/tools.mk

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eu -o pipefail -c

MUTANT_TOP ?= pqd
MUTANT_EXTRA ?=
MUTANT_BUDGET ?= 600
MUTANT_CONSTANTS ?=
MUTANT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the checker refuses paths through links and inputs in its own folder: MUTANT_DIR is a real folder, inputs one below
MUTANT_LIBERTY := $(shell tclsh <<< 'source $(MUTANT_TECH); puts [concat $$tech_libs(SS) $$tech_macro_libs]')
MUTANT_REF = $(SYNTH) ref --top $(MUTANT_TOP) $(addprefix --lib ,$(MUTANT_LIBERTY)) \
             $(if $(filter pqd,$(MUTANT_TOP)),--remove-port scan_out)

# the whole block runs both clocks from both resets; a module runs its own clk from rst_n
ifeq ($(MUTANT_TOP),pqd)
MUTANT_CLOCKS := clock: ['core_clk', 'apb_clk']\nreset: {core_rst_n: 0, apb_rst_n: 0}
else
MUTANT_CLOCKS := clock: ['clk']\nreset: {rst_n: 0}
endif

.PHONY: mutant
mutant:
	[ -n "$(MUTANT_DIR)" ] && [ -n "$(MUTANT_TECH)" ] || { echo "mutant: name MUTANT_DIR and MUTANT_TECH"; exit 1; }
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/source
	cp -r rtl $(MUTANT_DIR)/source/
	if [ -n "$(MUTANT_PATCH)" ]; then git apply --unsafe-paths --directory=$(MUTANT_DIR)/source $(MUTANT_PATCH); fi
	$(MUTANT_REF) -o $(MUTANT_DIR)/in/ref.v --findings $(MUTANT_DIR)/in/findings.txt $(MUTANT_RTL) $(MUTANT_EXTRA) \
	  > $(MUTANT_DIR)/ref.log 2>&1 || { tail $(MUTANT_DIR)/ref.log; exit 1; }
	$(MUTANT_REF) -o $(MUTANT_DIR)/mutant_ref.v --findings $(MUTANT_DIR)/mutant_findings.txt \
	  $(addprefix $(MUTANT_DIR)/source/,$(MUTANT_RTL)) $(MUTANT_EXTRA) > $(MUTANT_DIR)/mutant_ref.log 2>&1 \
	  || { tail $(MUTANT_DIR)/mutant_ref.log; exit 1; }
	# x of the mutant's reference is set to 0 on the candidate side; the patches add none, and the reference's own are
	# held free
	yosys -q -l $(MUTANT_DIR)/gates.log -p "read_liberty -lib $(MUTANT_LIBERTY); \
	  read_verilog -icells $(MUTANT_DIR)/mutant_ref.v; hierarchy -top $(MUTANT_TOP); proc; techmap; setundef -zero; \
	  opt_clean; write_verilog -noattr -noexpr $(MUTANT_DIR)/in/net.v" > /dev/null
	{ echo "input_paths:"
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"
	  echo "liberty_files: [$$(echo $(MUTANT_LIBERTY) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
	  echo "verilog_design1_top: '$(MUTANT_TOP)'"
	  echo "verilog_design2_top: '$(MUTANT_TOP)'"
	  echo -e "$(MUTANT_CLOCKS)"
	  echo "budget_wall_s: $(MUTANT_BUDGET)"
	  if [ -n "$(MUTANT_CONSTANTS)" ]; then echo "constants: {$$(echo $(MUTANT_CONSTANTS) | sed 's/,/: 0, /g'): 0}"; fi
	  cat tools/mutant_equivalence.yaml; } > $(MUTANT_DIR)/job.yaml
	cd $(MUTANT_DIR)
	status=0
	SECONDS=0
	$(EQUIV_RUN) job.yaml > run.log 2>&1 || status=$$?
	case $$status in 0) verdict=equal ;; 1) verdict=differs ;; *) verdict=open ;; esac
	echo "$$verdict $$SECONDS" > verdict
	grep "Verdict:" run.log | sed 's/.*Verdict:/$(MUTANT_NAME):/' | cut -c1-200
	exit $$status
