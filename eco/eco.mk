# release 2.1: a metal-only change on the routed database of release 2.0, which make builds first and leaves as it
# is; the ECO's RTL and test changes are patches applied to a copy of the sources under build/

ECO := eco2
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/test.patch
ECO_COPIED := rtl tb model tests
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_DESIGN := $(ECO_DIR)/design.json

# the patched copy is made afresh whenever a patch or a copied file changes; the patches change the model and the
# case generator, and the cases are made again from them in the copy
$(STAMPS)/$(ECO)_src.sha: FORCE
	@mkdir -p $(@D)
	find $(ECO_COPIED) -type f -not -name '*.pyc' | sort | xargs sha256sum \
	  | cat - <(sha256sum $(ECO_PATCHES) design.json eco/design.py) > $@.$$$$.new
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_SRC)/applied: $(STAMPS)/$(ECO)_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }
	done
	python3 $(ECO_SRC)/model/pqd_model.py
	python3 $(ECO_SRC)/tests/cases/gen_cases.py
	python3 eco/design.py design.json $(ECO_SRC) $(ECO_DESIGN)
	touch $@
eco-src: $(ECO_SRC)/applied

# synthesis of the patched RTL with the release's script; sign-off compares the ECO's netlist with it
$(STAMPS)/$(ECO)_synth.sha: $(ECO_SRC)/applied $(synth_inputs) FORCE
	@mkdir -p $(@D)
	sha256sum $(ECO_RTL) $(synth_inputs) > $@.$$$$.new
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_DIR)/synth/$(DESIGN).v: $(STAMPS)/$(ECO)_synth.sha
	mkdir -p $(ECO_DIR)/synth
	$(SYNTH_RUN) $(ECO_DIR)/synth $(LANES) $(ECO_RTL) > $(ECO_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_DIR)/synth/synth.log
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

.PHONY: eco-src eco-synth

# the terms that the change joins, found by their function in release 2.0's routed netlist
ECO_SLOW_LIBS = $(shell echo 'source $(TECH)/tech.tcl; puts [join $$tech_libs(SS)]' | tclsh)
$(ECO_DIR)/release.v: $(FLOW_DIR)/final.def eco/netlist.tcl
	mkdir -p $(@D)
	ECO_NETLIST=$@ $(PNR_RUN) eco/netlist.tcl > $(ECO_DIR)/release.log 2>&1 || { tail -20 $(ECO_DIR)/release.log; exit 1; }

$(ECO_DIR)/terms.tcl: $(ECO_DIR)/release.v eco/find_terms.py eco/$(ECO)/terms.py $(TECH)/tech.tcl
	python3 eco/find_terms.py $< eco/$(ECO)/terms.py $@ $(ECO_SLOW_LIBS)

# the ECO on the routed database of release 2.0: spares rewired and the touched nets routed again
ECO_FLOW := $(ECO_DIR)/flow
eco_edit_inputs := eco/$(ECO)/edit.tcl $(ECO_DIR)/terms.tcl $(libraries) $(TECH)/rc.tcl $(TECH)/rc_kit.tcl \
                   flow/groute_layers.tcl $(FLOW_DIR)/final.def $(SDC)
$(STAMPS)/$(ECO)_edit.sha: $(eco_edit_inputs) FORCE
	@mkdir -p $(@D)
	sha256sum $(eco_edit_inputs) > $@.$$$$.new
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_FLOW)/final.def: $(STAMPS)/$(ECO)_edit.sha
	mkdir -p $(ECO_FLOW)
	$(PNR_RUN) eco/$(ECO)/edit.tcl > $(ECO_FLOW)/edit.log 2>&1 || { tail -20 $(ECO_FLOW)/edit.log; exit 1; }
	grep -E "^eco: [a-z_0-9]+ takes|^eco: .* nets routed again|^eco: .* markers|^slack" $(ECO_FLOW)/edit.log
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.def ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py $(TECH)/tech.tcl block/block.tcl
	python3 flow/gds.py $< $@ $(call block_setting,$$block_black_boxes) > $(ECO_FLOW)/gds.log 2>&1 \
	  || { cat $(ECO_FLOW)/gds.log; exit 1; }
	tail -1 $(ECO_FLOW)/gds.log

# the worst paths through the spares in use, setup at SS and hold at FF in both modes
$(ECO_FLOW)/reports/new_logic.rpt: $(ECO_FLOW)/final.def eco/$(ECO)/report.tcl
	$(PNR_RUN) eco/$(ECO)/report.tcl > $(ECO_FLOW)/report.log 2>&1 || { tail -20 $(ECO_FLOW)/report.log; exit 1; }
	grep "^new logic" $(ECO_FLOW)/report.log

$(ECO): $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/new_logic.rpt

.PHONY: $(ECO)

# the ECO's hand-off views, from its layout, with the release's scripts
ECO_HANDOFF := $(ECO_DIR)/handoff
$(ECO)-handoff: $(ECO_FLOW)/final.gds
	HANDOFF_DB=$(ECO_FLOW)/final.odb HANDOFF_DIR=$(ECO_HANDOFF) $(MAKE) --no-print-directory handoff-views \
	  HANDOFF=$(ECO_HANDOFF) HANDOFF_GDS=$(ECO_FLOW)/final.gds

# the hand-off of both releases: release 2.0's views in build/handoff, release 2.1's in build/eco2/handoff
handoff: handoff-views $(ECO)-handoff

.PHONY: $(ECO)-handoff handoff

# the project's checks on the ECO's RTL, netlists and layout, and the equivalence checker's proof that the ECO's
# routed netlist equals the patched RTL; the checks' own runs on bad inputs do not depend on the design and run once,
# for release 2.0
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_CHECKS) CHECK_RTL="$(ECO_RTL)" XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv
$(ECO)-checks: $(ECO)-handoff $(ECO_DIR)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory check-latency $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory check-xprop $(ECO_CHECK_VARS) \
	  XPROP_NETLISTS="$(ECO_DIR)/synth/$(DESIGN).v $(ECO_HANDOFF)/$(DESIGN).v"
	$(MAKE) --no-print-directory check-scan $(ECO_CHECK_VARS) SCAN_NETLIST=$(ECO_HANDOFF)/$(DESIGN).v
	python3 scripts/check_liberty_arcs.py $(ECO_HANDOFF)/$(DESIGN)_SS.lib $(call block_setting,$$block_reset_ports)
	mkdir -p $(ECO_CHECKS)
	LATENCY_DB=$(ECO_FLOW)/final.odb LATENCY_TSV=$(ECO_CHECKS)/clock_latency.tsv $(PNR_RUN) scripts/clock_latency.tcl \
	  > $(ECO_CHECKS)/clock_latency.log 2>&1 || { tail -20 $(ECO_CHECKS)/clock_latency.log; exit 1; }
	python3 scripts/check_clocks.py $(ECO_CHECKS)/clock_latency.tsv
	python3 scripts/check_cells.py $(ECO_FLOW)/final.def
	python3 scripts/check_floorplan.py $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory -f tools/equivalence.mk EQUIV_NETLIST=$(ECO_HANDOFF)/$(DESIGN).v RTL="$(ECO_RTL)" \
	  EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_DIR=$(realpath build)/equivalence_$(ECO)_final

# RC correlation on the ECO's routed layout, and the stage margins: the release's stage reports against the ECO's
# extracted slack
ECO_RC := $(ECO_FLOW)/rc
$(ECO)-rc: $(ECO_FLOW)/final.def scripts/rcx_layers.tcl scripts/check_rc_correlation.tcl $(RC_TCL)
	mkdir -p $(ECO_RC)/check $(ECO_CHECKS)
	RC_DEF=$(ECO_FLOW)/final.def RC_DIR=$(ECO_RC) $(RCX_RUN) scripts/rcx_layers.tcl > $(ECO_RC)/rcx.log 2>&1 \
	  || { tail -20 $(ECO_RC)/rcx.log; exit 1; }
	RC_DB=$(ECO_FLOW)/final.odb RC_TCL=$(RC_TCL) RC_DIR=$(ECO_RC)/check RC_SPEF=$(ECO_RC)/rcx.spef $(PNR_RUN) \
	  scripts/check_rc_correlation.tcl > $(ECO_RC)/check/check.log 2>&1 || { tail -20 $(ECO_RC)/check/check.log; exit 1; }
	python3 scripts/layer_rc.py compare $(ECO_RC) $(ECO_RC)/check $(RC_TCL) $(ECO_CHECKS)/rc_correlation.rpt
	mkdir -p $(ECO_FLOW)/margins
	cp $(SYNTH_DIR)/endpoints.tsv $(ECO_FLOW)/margins/synthesis_endpoints.tsv
	cp $(FLOW_DIR)/reports/place_endpoints.tsv $(FLOW_DIR)/reports/cts_endpoints.tsv \
	   $(FLOW_DIR)/reports/groute_endpoints.tsv $(ECO_FLOW)/margins/
	cp $(ECO_RC)/check/endpoints_openrcx.tsv $(ECO_FLOW)/margins/extracted_endpoints.tsv
	python3 scripts/stage_margins.py check $(ECO_FLOW)/margins $(MARGIN_TABLE)

# each layer's ratio of global-route to detailed-route length, held to the calibration build's as on release 2.0
$(ECO)-layer-ratios: $(ECO_FLOW)/final.def scripts/layer_lengths.tcl scripts/check_layer_ratios.py $(LAYER_RATIOS)
	mkdir -p $(ECO_CHECKS)
	LENGTHS_DB=$(ECO_FLOW)/final.odb LENGTHS_TSV=$(ECO_CHECKS)/layer_lengths.tsv $(PNR_RUN) scripts/layer_lengths.tcl \
	  > $(ECO_CHECKS)/layer_lengths.log 2>&1 || { tail -20 $(ECO_CHECKS)/layer_lengths.log; exit 1; }
	cat $(ECO_CHECKS)/layer_lengths.tsv
	python3 scripts/check_layer_ratios.py $(ECO_CHECKS)/layer_lengths.tsv $(LAYER_RATIOS) | tee $(ECO_CHECKS)/layer_ratios.rpt

# the layers that the change may touch: the supply grid as it was, and each net wired anew on M2 to M7 with vias V1
# to V6 alone
$(ECO)-layers: $(ECO_FLOW)/final.def $(FLOW_DIR)/final.def eco/check_layers.py
	python3 eco/check_layers.py $(FLOW_DIR)/final.def $(ECO_FLOW)/final.def

# bad input: the ECO's layout with an M1 wire and a V7 via on two of its nets and a supply wire moved
$(ECO)-layers-test: $(ECO_FLOW)/final.def $(FLOW_DIR)/final.def eco/check_layers.py tests/cases/eco/bad_layers.py
	mkdir -p $(ECO_CHECKS)
	python3 tests/cases/eco/bad_layers.py $(ECO_FLOW)/final.def eco2_read_0 eco2_wait_n $(ECO_CHECKS)/bad_layers.def
	if python3 eco/check_layers.py $(FLOW_DIR)/final.def $(ECO_CHECKS)/bad_layers.def > $(ECO_CHECKS)/layers_test.log; then
	  cat $(ECO_CHECKS)/layers_test.log; echo "the layer check passed the bad layout"; exit 1
	fi
	for miss in "the supply nets' wiring differs" "net eco2_read_0 has wire on M1" "net eco2_wait_n has a via V7"; do
	  grep -q "^FAIL $$miss" $(ECO_CHECKS)/layers_test.log || { echo "the layer check missed: $$miss"; exit 1; }
	done
	echo "the layer check fails the bad layout as it should"

# bad input of the floorplan check's spare rules: the ECO's layout with a spare in use moved off its place, and the
# last free AO22 at the north-east rows put in use as well
check-floorplan-spares-test: $(ECO_FLOW)/final.def scripts/check_floorplan.py tests/cases/floorplan/spares_in_use.py
	mkdir -p $(ECO_CHECKS)
	python3 tests/cases/floorplan/spares_in_use.py $(ECO_FLOW)/final.def spare_5_3_AO22x1 eco2_read_0 spare_6_3_AO22x1 \
	  $(ECO_CHECKS)/spares_in_use.def
	if python3 scripts/check_floorplan.py $(ECO_CHECKS)/spares_in_use.def > $(ECO_CHECKS)/spares_test.log; then
	  echo "check_floorplan passed a spare in use off its place"; exit 1
	fi
	for miss in "spare cluster spare_5_3: 1 cells are not fixed" "row point .* has no free AO22x1 spare"; do
	  grep -q "^FAIL $$miss" $(ECO_CHECKS)/spares_test.log || { echo "check_floorplan missed: $$miss"; exit 1; }
	done
	echo "check_floorplan fails the spares in use as it should"

.PHONY: $(ECO)-layers $(ECO)-layers-test check-floorplan-spares-test

# sign-off of the ECO's configuration; as for release 2.0, its verdict is judged after the checks have run
ECO_SIGNOFF_OUT := build/signoff_$(ECO)
$(ECO)-signoff-run: $(ECO_FLOW)/final.gds $(ECO_SRC)/applied $(ECO_DIR)/synth/$(DESIGN).v
	signoff run signoff/$(DESIGN)_$(ECO).toml -j 8 --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1 || true
	grep -E "^ *fail|^SIGNOFF" $(ECO_SIGNOFF_OUT).log || true

$(ECO)-signoff: $(ECO)-signoff-run $(ECO)-checks $(ECO)-rc $(ECO)-layer-ratios $(ECO)-layers $(ECO)-layers-test \
               check-floorplan-spares-test
	tail -1 $(ECO_SIGNOFF_OUT).log | grep -qE "^SIGNOFF (PASS|OPEN)"

# make signoff builds and judges release 2.0, then the ECO on its database
signoff: $(ECO)-signoff

.PHONY: $(ECO)-checks $(ECO)-rc $(ECO)-layer-ratios $(ECO)-signoff-run $(ECO)-signoff

# continuous integration of the ECO's sources: the patched bench with coverage and mutants, the mutants of the new
# term that it must catch, and the patched RTL's synthesis proved equal to it; the ECO's layout needs release 2.0
# routed, which is left to make signoff
$(ECO)-function: $(ECO_SRC)/applied
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$(DESIGN)_$(ECO).function

# the patched bench again with the checks inside the block, the header-wait assertion among them
ECO_INVARIANT_VARS = CHECKS_DIR=$(ECO_CHECKS) CHECK_RTL="$(ECO_RTL)" INVARIANT_DESIGN=$(ECO_DESIGN) \
                     INVARIANT_TB="$(ECO_SRC)/tb/pqd_tb.sv $(ECO_SRC)/tb/pqd_invariants.sv"
$(ECO)-invariants: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory check-invariants $(ECO_INVARIANT_VARS)

# mutants of the new term that must be caught: the bench alone catches the bit without the head's valid bit, which
# reads 1 after a core reset that cut a header wait, and the bit without the header kind; the assertion catches a
# bit that follows BITMAP_READY a cycle late, which no APB read can see. Arguments: mutant, top, runs, and the
# message that each run must fail with (008 is STATUS).
define eco_mutant
	rm -rf $(ECO_DIR)/mutants/$(1)
	mkdir -p $(ECO_DIR)/mutants/$(1)
	cp -r $(ECO_SRC)/rtl $(ECO_DIR)/mutants/$(1)/
	patch -p1 -s -d $(ECO_DIR)/mutants/$(1) < eco/$(ECO)/mutants/$(1).patch
	verilator --binary --timing -j 4 --top-module $(2) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-UNOPTFLAT --x-initial unique --x-assign unique -Mdir $(ECO_DIR)/mutants/$(1)/build \
	  $(addprefix $(ECO_DIR)/mutants/$(1)/,$(RTL)) $(CHECK_MACROS) tb/cell_models.sv $(ECO_SRC)/tb/pqd_tb.sv \
	  $(if $(filter pqd_invariants,$(2)),$(ECO_SRC)/tb/pqd_invariants.sv) > $(ECO_DIR)/mutants/$(1)/build.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/mutants/$(1)/build.log; exit 1; }
	for run in $(3); do
	  log=$(ECO_DIR)/mutants/$(1)/$$run.log
	  $(ECO_DIR)/mutants/$(1)/build/V$(2) +verilator+seed+1 +test=$$run +cases=$(ECO_SRC)/tests/cases > $$log 2>&1 || true
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^error" $$log; then
	    echo "FAIL mutant $(1) passed test=$$run"; exit 1
	  fi
	  grep -m 1 "^error" $$log
	  grep -q "^error: $$run: .*$(4)" $$log || { echo "FAIL mutant $(1) failed test=$$run for another reason"; exit 1; }
	done
endef

$(ECO)-mutants: $(ECO_SRC)/applied $(wildcard eco/$(ECO)/mutants/*.patch)
	$(call eco_mutant,no_head_valid,pqd_tb,dict resets,read of 008 gave)
	$(call eco_mutant,no_header_kind,pqd_tb,dict limits,read of 008 gave)
	$(call eco_mutant,ready_late,pqd_invariants,dict resets,HEADER_WAITING)
	echo "the bench and its assertion catch every mutant of the new term"

$(ECO)-equivalence: $(ECO_DIR)/synth/$(DESIGN).v
	$(MAKE) -f tools/equivalence.mk EQUIV_NETLIST=$(ECO_DIR)/synth/$(DESIGN).v RTL="$(ECO_RTL)" \
	  EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_DIR=$(realpath build)/equivalence_$(ECO)

.PHONY: $(ECO)-function $(ECO)-invariants $(ECO)-mutants $(ECO)-equivalence

# a picture of the ECO's layout with the spares in use, whole, for runs/
$(ECO)-picture: $(ECO_FLOW)/final.def eco/$(ECO)/picture.tcl
	mkdir -p runs/$(RUN)
	PICTURE_DEF=$< PICTURE_PNG=$(ECO_FLOW)/eco.png PICTURE_ZOOM_PNG=$(ECO_FLOW)/eco_zoom.png \
	  $(PICTURE_RUN) -gui eco/$(ECO)/picture.tcl > $(ECO_FLOW)/picture.log 2>&1
	convert $(ECO_FLOW)/eco_zoom.png -resize 800x -colors 64 runs/$(RUN)/$(ECO)_spares.png
	ls -l runs/$(RUN)/$(ECO)_*.png

.PHONY: $(ECO)-picture
