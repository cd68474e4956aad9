# release 1.1: a functional ECO on the routed database of release 1.0, which make builds first and leaves as it is;
# the ECO's RTL and test changes are patches applied to a copy of the sources under build/

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := rtl tb model tests
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(ECO)/design.json"))["files"]))')

# the patched copy is made afresh whenever a patch or a copied file changes; the patches change the model and
# the case generator, and the cases are made again from them in the copy
$(STAMPS)/$(ECO)_src.sha: FORCE
	@mkdir -p $(@D)
	find $(ECO_COPIED) -type f -not -name '*.pyc' | sort | xargs sha256sum | cat - <(sha256sum $(ECO_PATCHES)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(STAMPS)/$(ECO)_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }
	done
	python3 $(ECO_SRC)/model/pqd_model.py
	python3 $(ECO_SRC)/tests/cases/gen_cases.py
	touch $@
eco-src: $(ECO_SRC)/applied

# synthesis of the patched RTL with the release's script; sign-off compares the ECO's netlist with it
$(STAMPS)/$(ECO)_synth.sha: $(ECO_SRC)/applied $(synth_inputs) FORCE
	@mkdir -p $(@D)
	sha256sum $(ECO_RTL) $(synth_inputs) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth/$(DESIGN).v: $(STAMPS)/$(ECO)_synth.sha
	mkdir -p $(ECO_DIR)/synth
	$(SYNTH_RUN) $(ECO_DIR)/synth $(LANES) $(ECO_RTL) > $(ECO_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|^area|^synthesis:" $(ECO_DIR)/synth/synth.log
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

.PHONY: eco-src eco-synth

# the gate-level change: the cones of the new registers that the patched netlist's logic serves well, copied by
# script; the rest is built by the ECO script itself
ECO_CONE_REGISTERS := u_lane\[\d\]\.u_gather\.filtered|u_core_regs\.filtered_sum
$(ECO_DIR)/cones.tcl: eco/cones.py $(ECO_DIR)/synth/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v
	python3 eco/cones.py $(ECO_DIR)/synth/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v $(ECO) $@ '$(ECO_CONE_REGISTERS)'

# the ECO on the routed database of release 1.0: the edit, placed and routed incrementally, then the release's own
# ECO stage, which repairs setup, hold, slew and load; each stage is redone when the content of its inputs changes
ECO_FLOW := $(ECO_DIR)/flow
eco_edit_inputs := eco/$(ECO)/edit.tcl $(ECO_DIR)/cones.tcl $(libraries) $(TECH)/rc.tcl $(TECH)/cells/repair.dont_use \
                   $(FLOW_DIR)/final.odb $(SDC)
eco_repair_inputs := flow/eco.tcl $(libraries) $(TECH)/rc.tcl $(TECH)/cells/repair.dont_use \
                     $(TECH)/cells/hold.dont_use $(ECO_FLOW)/edit.odb $(MODE_SDCS)
$(STAMPS)/$(ECO)_edit.sha $(STAMPS)/$(ECO)_repair.sha: $(STAMPS)/$(ECO)_%.sha: $$(eco_$$*_inputs) FORCE
	@mkdir -p $(@D)
	sha256sum $(eco_$*_inputs) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/edit.odb: $(STAMPS)/$(ECO)_edit.sha
	mkdir -p $(ECO_FLOW)
	$(PNR_RUN) eco/$(ECO)/edit.tcl > $(ECO_FLOW)/edit.log 2>&1 || { tail -20 $(ECO_FLOW)/edit.log; exit 1; }
	grep -E "^eco:|^worst" $(ECO_FLOW)/edit.log

$(ECO_FLOW)/final.def: $(STAMPS)/$(ECO)_repair.sha
	ECO_STAGE_IN=$(ECO_FLOW)/edit.odb ECO_STAGE_DIR=$(ECO_FLOW) $(PNR_RUN) flow/eco.tcl > $(ECO_FLOW)/repair.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/repair.log; exit 1; }
	grep -E "^eco:|^slack" $(ECO_FLOW)/repair.log
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.def ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py $(TECH)/tech.tcl block/block.tcl
	python3 flow/gds.py $< $@ $(call block_setting,$$block_black_boxes) > $(ECO_FLOW)/gds.log 2>&1 \
	  || { cat $(ECO_FLOW)/gds.log; exit 1; }
	tail -1 $(ECO_FLOW)/gds.log

# the worst paths into the change's registers and through its gates
$(ECO_FLOW)/reports/new_logic.rpt: $(ECO_FLOW)/final.def eco/$(ECO)/report.tcl
	$(PNR_RUN) eco/$(ECO)/report.tcl > $(ECO_FLOW)/report.log 2>&1 || { tail -20 $(ECO_FLOW)/report.log; exit 1; }
	grep "^new logic" $(ECO_FLOW)/report.log

$(ECO): $(ECO_FLOW)/final.gds $(ECO_FLOW)/reports/new_logic.rpt

.PHONY: $(ECO)

# the ECO's hand-off views, from its layout, with the release's scripts
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_HANDOFF_VARS := HANDOFF=$(ECO_HANDOFF) HANDOFF_GDS=$(ECO_FLOW)/final.gds
$(ECO)-handoff: $(ECO_FLOW)/final.gds
	HANDOFF_DB=$(ECO_FLOW)/final.odb HANDOFF_DIR=$(ECO_HANDOFF) $(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARS)

# the hand-off of both releases: release 1.0's views in build/handoff, release 1.1's in build/eco1/handoff
handoff: handoff-views $(ECO)-handoff
.PHONY: handoff

# the project's checks on the ECO's RTL, netlists and layout, and the equivalence checker's proof that the ECO's
# routed netlist equals the patched RTL; the checks' own runs on bad inputs do not depend on the design and are made
# once, for the release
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
	mkdir -p $(ECO_RC)/check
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

# sign-off of the ECO's configuration; as for the release, its verdict is judged after the checks have run
ECO_SIGNOFF_OUT := build/signoff_$(ECO)
$(ECO)-signoff-run: $(ECO_FLOW)/final.gds $(ECO_SRC)/applied
	signoff run signoff/$(DESIGN)_$(ECO).toml -j 8 --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1 || true
	grep -E "^ *fail|^SIGNOFF" $(ECO_SIGNOFF_OUT).log || true

$(ECO)-signoff: $(ECO)-signoff-run $(ECO)-checks $(ECO)-rc
	tail -1 $(ECO_SIGNOFF_OUT).log | grep -qE "^SIGNOFF (PASS|OPEN)"

# make signoff builds and judges release 1.0, then the ECO on its database
signoff: $(ECO)-signoff

.PHONY: $(ECO)-handoff $(ECO)-checks $(ECO)-rc $(ECO)-signoff-run $(ECO)-signoff

# continuous integration of the ECO's sources: the patched bench with coverage and mutants, and the patched RTL's
# synthesis proved equal to it; the ECO's layout needs release 1.0 routed, which is left to make signoff
$(ECO)-function: $(ECO_SRC)/applied
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out build/signoff/$(DESIGN)_$(ECO).function

$(ECO)-equivalence: $(ECO_DIR)/synth/$(DESIGN).v
	$(MAKE) -f tools/equivalence.mk EQUIV_NETLIST=$(ECO_DIR)/synth/$(DESIGN).v RTL="$(ECO_RTL)" \
	  EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_DIR=$(realpath build)/equivalence_$(ECO)

.PHONY: $(ECO)-function $(ECO)-equivalence

# pictures of the ECO's layout with its cells highlighted, whole and at the register block, for runs/
$(ECO)-picture: $(ECO_FLOW)/final.def eco/$(ECO)/picture.tcl
	mkdir -p runs/$(RUN)
	PICTURE_DEF=$< PICTURE_PNG=$(ECO_FLOW)/eco.png PICTURE_ZOOM_PNG=$(ECO_FLOW)/eco_zoom.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init eco/$(ECO)/picture.tcl > $(ECO_FLOW)/picture.log 2>&1
	convert $(ECO_FLOW)/eco.png -resize 800x -colors 32 runs/$(RUN)/$(ECO)_routed.png
	convert $(ECO_FLOW)/eco_zoom.png -resize 800x -colors 64 runs/$(RUN)/$(ECO)_register_block.png
	ls -l runs/$(RUN)/$(ECO)_*.png

.PHONY: $(ECO)-picture
