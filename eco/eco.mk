# a metal-only change on the routed database of the release that the head builds, which make builds first and
# leaves as it is. A change has a folder of its own, eco/NAME, with its RTL and test patches (rtl.patch,
# test.patch), the terms it joins (terms.py), its edit and report scripts (edit.tcl, report.tcl, picture.tcl) and
# settings.mk, which names the nets and spares that its checks' bad inputs use; its sign-off configuration is
# signoff/LEVEL_NAME.toml. The rules below stand only while such a folder is named (make ECO=NAME, or ECO set in
# the Makefile); the head names none. Release 2.1's change, the last one, is rebuilt from its own commit.

ECO ?=
ifneq ($(ECO),)
ifeq ($(wildcard eco/$(ECO)/edit.tcl),)
$(error eco/$(ECO)/edit.tcl: no such change)
endif
include eco/$(ECO)/settings.mk

ECO_DIR := $(BUILD)/$(ECO)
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

# the terms that the change joins, found by their function in the release's routed netlist
ECO_SLOW_LIBS = $(shell echo 'source $(TECH)/tech.tcl; puts [join $$tech_libs(SS)]' | tclsh)
$(ECO_DIR)/release.v: $(FLOW_DIR)/final.def eco/netlist.tcl
	mkdir -p $(@D)
	ECO_NETLIST=$@ $(PNR_RUN) eco/netlist.tcl > $(ECO_DIR)/release.log 2>&1 || { tail -20 $(ECO_DIR)/release.log; exit 1; }

$(ECO_DIR)/terms.tcl: $(ECO_DIR)/release.v eco/find_terms.py eco/$(ECO)/terms.py $(TECH)/tech.tcl
	python3 eco/find_terms.py $< eco/$(ECO)/terms.py $@ $(ECO_SLOW_LIBS)

# the ECO on the routed database of the release: spares rewired and the touched nets routed again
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

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py $(TECH)/tech.tcl $(BLOCK_DIR)/block.tcl
	python3 flow/gds.py $(TECH)/tech.tcl $< $@ $(call block_setting,$$block_black_boxes) > $(ECO_FLOW)/gds.log 2>&1 \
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

# the hand-off of both releases: the head's views in $(HANDOFF), the change's in $(ECO_HANDOFF)
handoff: handoff-views $(ECO)-handoff

.PHONY: $(ECO)-handoff handoff

# the project's checks on the ECO's RTL, netlists and layout, and the equivalence checker's proof that the ECO's
# routed netlist equals the patched RTL; the checks' own runs on bad inputs do not depend on the design and run once,
# for the release
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_CHECKS) RTL_CHECKS_DIR=$(ECO_CHECKS) CHECK_RTL="$(ECO_RTL)" \
                  XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv
# the routed netlist under the RTL's top module, which the benches instantiate
ECO_ROUTED := $(ECO_CHECKS)/routed/$(DESIGN).v
$(ECO)-checks: $(ECO)-handoff $(ECO_DIR)/synth/$(DESIGN).v
	mkdir -p $(dir $(ECO_ROUTED))
	sed -E 's/^module $(CELL)\b/module $(DESIGN)/' $(ECO_HANDOFF)/$(CELL).v > $(ECO_ROUTED)
	$(MAKE) --no-print-directory check-latency $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory check-xprop $(ECO_CHECK_VARS) XPROP_NETLISTS="$(ECO_DIR)/synth/$(DESIGN).v $(ECO_ROUTED)"
	$(MAKE) --no-print-directory check-scan $(ECO_CHECK_VARS) SCAN_NETLIST=$(ECO_ROUTED)
	python3 scripts/check_liberty_arcs.py $(ECO_HANDOFF)/$(CELL)_SS.lib $(RESET_PORTS)
	mkdir -p $(ECO_CHECKS)
	LATENCY_DB=$(ECO_FLOW)/final.odb LATENCY_TSV=$(ECO_CHECKS)/clock_latency.tsv $(PNR_RUN) scripts/clock_latency.tcl \
	  > $(ECO_CHECKS)/clock_latency.log 2>&1 || { tail -20 $(ECO_CHECKS)/clock_latency.log; exit 1; }
	python3 scripts/check_clocks.py $(ECO_CHECKS)/clock_latency.tsv
	python3 scripts/check_cells.py $(ECO_FLOW)/final.def $(TECH)/tech.tcl
	python3 scripts/check_floorplan.py --level $(LEVEL) --tech $(TECH)/tech.tcl $(ECO_FLOW)/final.def
	$(call equivalence_run,$(ECO_ROUTED),$(ECO_RTL),$(ECO_DIR)/synth,$(realpath build)/$(LEVEL)/equivalence_$(ECO)_final)

# RC correlation on the ECO's routed layout, and the stage margins: the release's stage reports against the ECO's
# extracted slack
ECO_RC := $(ECO_FLOW)/rc
$(ECO)-rc: $(ECO_FLOW)/final.def scripts/rcx_layers.tcl scripts/check_rc_correlation.tcl $(RC_TCL)
	mkdir -p $(ECO_RC)/check $(ECO_CHECKS)
	RC_DEF=$(ECO_FLOW)/final.def RC_DIR=$(ECO_RC) $(RCX_RUN) scripts/rcx_layers.tcl > $(ECO_RC)/rcx.log 2>&1 \
	  || { tail -20 $(ECO_RC)/rcx.log; exit 1; }
	RC_DEF=$(ECO_FLOW)/final.def RC_DIR=$(ECO_RC) $(RCX_RUN) scripts/rcx_spef.tcl > $(ECO_RC)/rcx_spef.log 2>&1 \
	  || { tail -20 $(ECO_RC)/rcx_spef.log; exit 1; }
	RC_DB=$(ECO_FLOW)/final.odb RC_TCL=$(RC_TCL) RC_DIR=$(ECO_RC)/check RC_SPEF=$(ECO_RC)/rcx.spef $(PNR_RUN) \
	  scripts/check_rc_correlation.tcl > $(ECO_RC)/check/check.log 2>&1 || { tail -20 $(ECO_RC)/check/check.log; exit 1; }
	python3 scripts/layer_rc.py compare $(ECO_RC) $(ECO_RC)/check $(RC_TCL) $(ECO_CHECKS)/rc_correlation.rpt
	mkdir -p $(ECO_FLOW)/margins
	cp $(SYNTH_DIR)/endpoints.tsv $(ECO_FLOW)/margins/synthesis_endpoints.tsv
	cp $(FLOW_DIR)/reports/place_endpoints.tsv $(FLOW_DIR)/reports/cts_endpoints.tsv \
	   $(FLOW_DIR)/reports/groute_endpoints.tsv $(ECO_FLOW)/margins/
	cp $(ECO_RC)/check/endpoints_openrcx.tsv $(ECO_FLOW)/margins/extracted_endpoints.tsv
	python3 scripts/stage_margins.py check $(ECO_FLOW)/margins $(MARGIN_TABLE)

# each layer's ratio of global-route to detailed-route length, held to the calibration build's, as on the release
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
	python3 tests/cases/eco/bad_layers.py $(ECO_FLOW)/final.def $(ECO_BAD_LAYER_NETS) $(ECO_CHECKS)/bad_layers.def
	if python3 eco/check_layers.py $(FLOW_DIR)/final.def $(ECO_CHECKS)/bad_layers.def > $(ECO_CHECKS)/layers_test.log; then
	  cat $(ECO_CHECKS)/layers_test.log; echo "the layer check passed the bad layout"; exit 1
	fi
	for miss in "the supply nets' wiring differs" "net $(word 1,$(ECO_BAD_LAYER_NETS)) has wire on M1" \
	            "net $(word 2,$(ECO_BAD_LAYER_NETS)) has a via V7"; do
	  grep -q "^FAIL $$miss" $(ECO_CHECKS)/layers_test.log || { echo "the layer check missed: $$miss"; exit 1; }
	done
	echo "the layer check fails the bad layout as it should"

# bad input of the floorplan check's spare rules: the ECO's layout with a spare in use moved off its place, and the
# last free AO22 at the north-east rows put in use as well
check-floorplan-spares-test: $(ECO_FLOW)/final.def scripts/check_floorplan.py tests/cases/floorplan/spares_in_use.py
	mkdir -p $(ECO_CHECKS)
	python3 tests/cases/floorplan/spares_in_use.py $(ECO_FLOW)/final.def $(ECO_BAD_SPARES) $(ECO_CHECKS)/spares_in_use.def
	if python3 scripts/check_floorplan.py --level $(LEVEL) --tech $(TECH)/tech.tcl $(ECO_CHECKS)/spares_in_use.def > $(ECO_CHECKS)/spares_test.log; then
	  echo "check_floorplan passed a spare in use off its place"; exit 1
	fi
	for miss in "spare cluster $(ECO_BAD_CLUSTER): 1 cells are not fixed" "row point .* has no free AO22x1 spare"; do
	  grep -q "^FAIL $$miss" $(ECO_CHECKS)/spares_test.log || { echo "check_floorplan missed: $$miss"; exit 1; }
	done
	echo "check_floorplan fails the spares in use as it should"

.PHONY: $(ECO)-layers $(ECO)-layers-test check-floorplan-spares-test

# sign-off of the ECO's configuration; as for the release, its verdict is judged after the checks have run
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(ECO)
$(ECO)-signoff-run: $(ECO_FLOW)/final.gds $(ECO_SRC)/applied $(ECO_DIR)/synth/$(DESIGN).v
	mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run signoff/$(LEVEL)_$(ECO).toml -j 8 --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1 || true
	grep -E "^ *fail|^SIGNOFF" $(ECO_SIGNOFF_OUT).log || true

$(ECO)-signoff: $(ECO)-signoff-run $(ECO)-checks $(ECO)-rc $(ECO)-layer-ratios $(ECO)-layers $(ECO)-layers-test \
               check-floorplan-spares-test
	tail -1 $(ECO_SIGNOFF_OUT).log | grep -qE "^SIGNOFF (PASS|OPEN)"

# a level's sign-off builds and judges the head's release, then the ECO on its database
signoff-level: $(ECO)-signoff

.PHONY: $(ECO)-checks $(ECO)-rc $(ECO)-layer-ratios $(ECO)-signoff-run $(ECO)-signoff

# continuous integration of the ECO's sources: the patched bench with coverage and mutants, and the patched RTL's
# synthesis proved equal to it; the ECO's layout needs the release routed, which is left to make signoff
$(ECO)-function: $(ECO_SRC)/applied
	signoff run signoff/$(LEVEL)_$(ECO).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(ECO).function

# the patched bench again with the checks inside the block, the header-wait assertion among them
ECO_INVARIANT_VARS = CHECKS_DIR=$(ECO_CHECKS) RTL_CHECKS_DIR=$(ECO_CHECKS) CHECK_RTL="$(ECO_RTL)" INVARIANT_DESIGN=$(ECO_DESIGN) \
                     INVARIANT_TB="$(ECO_SRC)/tb/pqd_tb.sv $(ECO_SRC)/tb/pqd_invariants.sv"
$(ECO)-invariants: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory check-invariants $(ECO_INVARIANT_VARS)

$(ECO)-equivalence: $(ECO_DIR)/synth/$(DESIGN).v
	$(call equivalence_run,$(ECO_DIR)/synth/$(DESIGN).v,$(ECO_RTL),$(ECO_DIR)/synth,$(realpath build)/$(LEVEL)/equivalence_$(ECO))

.PHONY: $(ECO)-function $(ECO)-invariants $(ECO)-equivalence

# a picture of the ECO's layout with the spares in use, whole, for runs/
$(ECO)-picture: $(ECO_FLOW)/final.def eco/$(ECO)/picture.tcl
	mkdir -p runs/$(RUN)
	PICTURE_DEF=$< PICTURE_PNG=$(ECO_FLOW)/eco.png PICTURE_ZOOM_PNG=$(ECO_FLOW)/eco_zoom.png \
	  $(PICTURE_RUN) -gui eco/$(ECO)/picture.tcl > $(ECO_FLOW)/picture.log 2>&1
	convert $(ECO_FLOW)/eco_zoom.png -resize 800x -colors 64 runs/$(RUN)/$(ECO)_spares.png
	ls -l runs/$(RUN)/$(ECO)_*.png

.PHONY: $(ECO)-picture

else
# no metal-only change on the head: the hand-off is the head's alone
handoff: handoff-views
.PHONY: handoff
endif
