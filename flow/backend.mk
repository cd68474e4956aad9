# clock tree, routing, ECO and GDS, each stage from the database of the one before

cts_inputs := flow/cts.tcl flow/clock_tree.tcl $(libraries) $(margins) $(TECH)/rc.tcl $(TECH)/cells/repair.dont_use \
              $(TECH)/cells/hold.dont_use $(TECH)/cells/clock.txt $(FLOW_DIR)/place.odb $(MODE_SDCS)
groute_inputs := flow/groute.tcl flow/groute_layers.tcl $(libraries) $(margins) $(TECH)/rc.tcl \
                 $(TECH)/cells/repair.dont_use $(TECH)/cells/hold.dont_use $(FLOW_DIR)/cts.odb $(MODE_SDCS)
route_inputs := flow/route.tcl $(wildcard $(BLOCK_DIR)/route.tcl) $(libraries) $(TECH)/rc.tcl $(TECH)/rc_kit.tcl $(FLOW_DIR)/groute.odb $(SDC)
eco_inputs := flow/eco.tcl flow/stage_margin.tcl flow/groute_layers.tcl $(libraries) $(TECH)/rc.tcl $(TECH)/rc_kit.tcl $(TECH)/cells/repair.dont_use \
              $(TECH)/cells/hold.dont_use $(FLOW_DIR)/route.odb $(MODE_SDCS)

fix_inputs := flow/fix.tcl $(libraries) $(TECH)/cells/repair.dont_use $(TECH)/cells/hold.dont_use $(TECH)/rc_kit.tcl \
              $(FLOW_DIR)/eco.odb $(MODE_SDCS) $(SIGNOFF_CONFIG)
fix_settings := FLOW_THREADS=$(FLOW_THREADS)

cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
fix: $(FLOW_DIR)/fix.odb

# timing ECO on sign-off's own extraction (flow/fix.tcl): the ECO stage writes the database that sign-off reads,
# sign-off extracts it, and the stage mends what misses on those parasitics and writes that database again; where
# nothing misses, the ECO stage's database stands as it is
FIX_PARASITICS := $(BUILD)/signoff/fix
$(FLOW_DIR)/fix.odb: $(STAMPS)/fix.sha
	cp $(FLOW_DIR)/eco.odb $(FLOW_DIR)/final.odb
	cp $(FLOW_DIR)/eco.def $(FLOW_DIR)/final.def
	rm -f $(FLOW_DIR)/fix.def
	mkdir -p $(dir $(FIX_PARASITICS))
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(FLOW_THREADS) --out $(FIX_PARASITICS) > $(FIX_PARASITICS).log 2>&1 \
	  || { tail -20 $(FIX_PARASITICS).log; exit 1; }
	grep -q "^PASS  parasitics" $(FIX_PARASITICS).log || { cat $(FIX_PARASITICS).log; exit 1; }
	FIX_SPEF_DIR=$(FIX_PARASITICS)/parasitics $(PNR_RUN) flow/fix.tcl > $(FLOW_DIR)/fix.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/fix.log; exit 1; }
	grep "^fix" $(FLOW_DIR)/fix.log

ifneq ($(BASE_COMMIT),)
# the released layout, built from its own commit in a worktree of its own at the threads and seed that it was
# built at, and held to its final DEF
$(STAGE_DIR)/final.def:
	rm -rf $(BASE_DIR)/src
	mkdir -p $(BASE_DIR)
	git worktree prune
	git worktree add --detach $(BASE_DIR)/src $(BASE_COMMIT)
	$(MAKE) -C $(BASE_DIR)/src LEVEL=$(LEVEL) FLOW_THREADS=8 PLACE_SEED=1 build/$(LEVEL)/flow/final.gds \
	  > $(BASE_DIR)/build.log 2>&1 || { tail -20 $(BASE_DIR)/build.log; exit 1; }
	echo "$(BASE_DEF_MD5)  $@" | md5sum -c - || { echo "the released layout of $(BASE_COMMIT) did not build byte for byte"; exit 1; }
$(addprefix $(STAGE_DIR)/,final.odb place.odb place.def place.v groute.odb eco.odb gate_latency.tsv \
  reports/place_endpoints.tsv reports/cts_endpoints.tsv reports/groute_endpoints.tsv) \
  $(STAGE_SYNTH_DIR)/$(DESIGN).v $(STAGE_SYNTH_DIR)/endpoints.tsv: $(STAGE_DIR)/final.def ;

# the change on the released routed layout (eco/NAME/edit.tcl), which writes the final database
base_eco_inputs := eco/$(BASE_ECO)/edit.tcl $(libraries) $(TECH)/rc.tcl $(TECH)/rc_kit.tcl flow/groute_layers.tcl \
                   $(STAGE_DIR)/final.def $(MODE_SDCS)
$(FLOW_DIR)/final.def: $(STAMPS)/base_eco.sha
	mkdir -p $(FLOW_DIR)
	ECO_BASE_DB=$(STAGE_DIR)/final.odb $(PNR_RUN) eco/$(BASE_ECO)/edit.tcl > $(FLOW_DIR)/base_eco.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/base_eco.log; exit 1; }
	grep "^eco" $(FLOW_DIR)/base_eco.log
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.def ;
else
$(FLOW_DIR)/final.def: $(FLOW_DIR)/fix.odb
	test -s $@
endif

# the routed layout with the kit's cell layouts
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py $(TECH)/tech.tcl $(BLOCK_DIR)/block.tcl
	python3 flow/gds.py $(TECH)/tech.tcl $< $@ $(call block_setting,$$block_black_boxes) > $(FLOW_DIR)/gds.log 2>&1 \
	  || { cat $(FLOW_DIR)/gds.log; exit 1; }
	tail -1 $(FLOW_DIR)/gds.log
gds: $(FLOW_DIR)/final.gds
final: gds

# the project's own checks of the routed layout
BACKEND_CHECKS := $(FLOW_DIR)/checks
$(BACKEND_CHECKS)/clock_latency.tsv: $(FLOW_DIR)/final.def scripts/clock_latency.tcl flow/clock_gates.tcl $(SDC)
	mkdir -p $(BACKEND_CHECKS)
	LATENCY_DB=$(FLOW_DIR)/final.odb LATENCY_TSV=$@ $(PNR_RUN) scripts/clock_latency.tcl > $(BACKEND_CHECKS)/clock_latency.log 2>&1 \
	  || { tail -20 $(BACKEND_CHECKS)/clock_latency.log; exit 1; }
check-clocks: $(BACKEND_CHECKS)/clock_latency.tsv
	python3 scripts/check_clocks.py $<
check-cells: $(FLOW_DIR)/final.def $(TECH)/tech.tcl
	python3 scripts/check_cells.py $< $(TECH)/tech.tcl

# the early clock that placement took for each clock gate from its trial tree, against the routed tree
check-gate-latency: $(STAGE_DIR)/gate_latency.tsv $(BACKEND_CHECKS)/clock_latency.tsv scripts/check_gate_latency.py
	python3 scripts/check_gate_latency.py $(STAGE_DIR)/gate_latency.tsv $(BACKEND_CHECKS)/clock_latency.tsv
backend-checks: check-clocks check-cells check-gate-latency

# each check must fail on its bad input, for the reason that the input was made to show
backend-checks-test: $(TECH)/tech.tcl
	mkdir -p $(BACKEND_CHECKS)
	for case in "check_clocks.py skewed_latency.tsv:port register" "check_clocks.py skewed_latency.tsv:has no tree" \
	            "check_clocks.py skewed_latency.tsv:gate u_core.u_entry_gate.u_icg has its registers +15" \
	            "check_gate_latency.py early_gate.tsv skewed_latency.tsv:routed clock 57.5 ps early" \
	            "check_cells.py slvt_heavy.def $(TECH)/tech.tcl:SLVT is" \
	            "check_cells.py crowded.def $(TECH)/tech.tcl:utilization"; do
	  check=$${case%%:*}
	  inputs=""
	  for input in $${check#* }; do
	    case $$input in */*) inputs="$$inputs $$input" ;; *) inputs="$$inputs tests/cases/backend/$$input" ;; esac
	  done
	  if python3 scripts/$${check%% *} $$inputs > $(BACKEND_CHECKS)/test.log 2>&1; then
	    echo "scripts/$$check passed a bad input"; exit 1
	  fi
	  grep "^FAIL.*$${case#*:}" $(BACKEND_CHECKS)/test.log || { echo "scripts/$$check missed: $${case#*:}"; exit 1; }
	done
	echo "the back-end checks fail their bad inputs as they should"

# a small picture of the routed layout, for runs/
routed-picture: $(FLOW_DIR)/final.def
	mkdir -p runs/$(RUN)
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/routed.png $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/routed.png -resize 800x -colors 32 runs/$(RUN)/routed.png
	ls -l runs/$(RUN)/routed.png

# a level from a clean checkout to GDS, then sign-off in both modes and the project's own checks; sign-off's verdict
# is judged last, so that the checks run even where it fails, and what it leaves open stands in signoff/pending
SIGNOFF_OUT := $(BUILD)/signoff/full
signoff-run: $(FLOW_DIR)/final.gds $(SYNTH_DIR)/$(DESIGN).v
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 || true
	grep -E "^ *fail|^SIGNOFF" $(SIGNOFF_OUT).log || true

# the scan chains of the routed netlist, under the RTL's top module, which the bench instantiates
check-scan-routed: handoff-views
	mkdir -p $(CHECKS_DIR)/routed
	sed -E 's/^module $(CELL)\b/module $(DESIGN)/' $(HANDOFF)/$(CELL).v > $(CHECKS_DIR)/routed/$(DESIGN).v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(CHECKS_DIR)/routed/$(DESIGN).v

ifneq ($(BASE_COMMIT),)
# on a layout made by a functional ECO: the floorplan check on the final layout, the netlist checks on the routed
# netlist, and the change held to the layers that it may touch, with that check's run on a bad input
ROUTED_NETLIST = $(CHECKS_DIR)/routed/$(DESIGN).v
check-floorplan-final: $(FLOW_DIR)/final.def $(TECH)/tech.tcl
	python3 scripts/check_floorplan.py --level $(LEVEL) --tech $(TECH)/tech.tcl $(FLOW_DIR)/final.def
checks-routed: check-scan-routed
	$(MAKE) --no-print-directory netlist-checks XPROP_NETLISTS="$(SYNTH_DIR)/$(DESIGN).v $(ROUTED_NETLIST)" \
	  SCAN_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) --no-print-directory rtl-checks
base-eco-layers: $(FLOW_DIR)/final.def $(STAGE_DIR)/final.def eco/check_layers.py
	python3 eco/check_layers.py $(STAGE_DIR)/final.def $(FLOW_DIR)/final.def
BASE_ECO_BAD_NETS := $(shell sed -n 's/^bad_layer_nets: *//p' eco/$(BASE_ECO)/settings.txt)
base-eco-layers-test: $(FLOW_DIR)/final.def $(STAGE_DIR)/final.def eco/check_layers.py tests/cases/eco/bad_layers.py
	mkdir -p $(CHECKS_DIR)
	test -n "$(BASE_ECO_BAD_NETS)" || { echo "eco/$(BASE_ECO)/settings.txt names no bad_layer_nets"; exit 1; }
	python3 tests/cases/eco/bad_layers.py $(FLOW_DIR)/final.def $(BASE_ECO_BAD_NETS) $(CHECKS_DIR)/bad_layers.def
	if python3 eco/check_layers.py $(STAGE_DIR)/final.def $(CHECKS_DIR)/bad_layers.def > $(CHECKS_DIR)/layers_test.log; then
	  cat $(CHECKS_DIR)/layers_test.log; echo "the layer check passed the bad layout"; exit 1
	fi
	for miss in "the supply nets' wiring differs" "net $(word 1,$(BASE_ECO_BAD_NETS)) has wire on M1" \
	            "net $(word 2,$(BASE_ECO_BAD_NETS)) has a via V7"; do
	  grep -q "^FAIL $$miss" $(CHECKS_DIR)/layers_test.log || { echo "the layer check missed: $$miss"; exit 1; }
	done
	echo "the layer check fails the bad layout as it should"
# the routed netlist proved equal to the head's RTL by the equivalence checker, scan held off, as the placed netlist
# is in CI, with the head's synthesis as its guide
equivalence-final: check-scan-routed
	$(call equivalence_run,$(ROUTED_NETLIST),$(RTL),$(SYNTH_DIR),$(realpath build)/$(LEVEL)/equivalence_final)
# bad input: the routed netlist with the change's moves undone (tests/cases/eco/undo_moves.py), whose PAGE_DONE and
# PAGES_DONE come from null alignment again, must not be proved equal to the head's RTL, and the checker must name
# the read data or the interrupt among its suspects
equivalence-final-bad: check-scan-routed tests/cases/eco/undo_moves.py
	mkdir -p $(CHECKS_DIR)/undone
	python3 tests/cases/eco/undo_moves.py $(FLOW_DIR)/base_eco.log $(ROUTED_NETLIST) $(CHECKS_DIR)/undone/$(DESIGN).v
	if $(call equivalence_run,$(CHECKS_DIR)/undone/$(DESIGN).v,$(RTL),$(SYNTH_DIR),$(realpath build)/$(LEVEL)/equivalence_final_bad) \
	     > $(CHECKS_DIR)/equivalence_final_bad.log 2>&1; then
	  echo "the equivalence checker proved the netlist without the change equal to the head's RTL"; exit 1
	fi
	grep -E "suspect: (apb_irq|apb_prdata)" $(CHECKS_DIR)/equivalence_final_bad.log \
	  || { tail -5 $(CHECKS_DIR)/equivalence_final_bad.log; echo "the equivalence checker failed for another reason"; exit 1; }
	echo "the equivalence checker does not prove the netlist without the change equal to the head's RTL, as it should"
BASE_ECO_EQUIV_BAD := $(filter $(LEVEL),$(shell sed -n 's/^equivalence_bad_levels: *//p' eco/$(BASE_ECO)/settings.txt))
LAYOUT_LEVEL_CHECKS := check-floorplan-final checks-routed base-eco-layers base-eco-layers-test equivalence-final \
                       $(if $(BASE_ECO_EQUIV_BAD),equivalence-final-bad)
.PHONY: check-floorplan-final checks-routed base-eco-layers base-eco-layers-test equivalence-final equivalence-final-bad
else
LAYOUT_LEVEL_CHECKS := check-floorplan checks
endif

signoff-level: signoff-run backend-checks backend-checks-test $(LAYOUT_LEVEL_CHECKS) check-floorplan-test \
               check-scan-routed check-liberty-arcs check-liberty-arcs-test check-rc-correlation \
               check-rc-correlation-test layer-lengths layer-lengths-test check-layer-ratios check-layer-ratios-test \
               check-stage-margins check-stage-margins-test
	tail -1 $(SIGNOFF_OUT).log | grep -qE "^SIGNOFF (PASS|OPEN)"

# every level in turn, each at FLOW_THREADS; a level without a block folder is named and fails the run at the end
signoff:
	status=0
	for level in $(LEVELS); do
	  if [ ! -f blocks/$$level/block.tcl ]; then
	    echo "signoff: $$level has no block folder (blocks/$$level/block.tcl), so it is not built"
	    status=1
	    continue
	  fi
	  echo "signoff: $$level"
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || { echo "signoff: $$level failed"; status=1; }
	done
	exit $$status

.PHONY: cts groute route eco fix gds final check-clocks check-cells check-gate-latency backend-checks backend-checks-test routed-picture \
        signoff-run check-scan-routed signoff-level signoff

# hand-off views: GDS, abstract, Liberty and SPEF of each corner, netlist, and the constraints of every mode, which
# stand alone; the timing views are written from the functional mode's
HANDOFF := $(BUILD)/handoff
HANDOFF_GDS ?= $(FLOW_DIR)/final.gds
handoff-views: $(HANDOFF_GDS) flow/handoff.tcl flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF)/views
	for mode in $(MODES); do
	  HANDOFF_MODE=$$mode $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/sdc_$$mode.log; exit 1; }
	  if grep -n "^\s*source\b" $(HANDOFF)/$(CELL)_$$mode.sdc; then
	    echo "$(HANDOFF)/$(CELL)_$$mode.sdc sources a file"; exit 1
	  fi
	done
	for corner in SS TT FF; do
	  HANDOFF_CORNER=$$corner $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }
	done
	if [ "$(CELL)" = "$(DESIGN)" ]; then
	  cp $(HANDOFF_GDS) $(HANDOFF)/$(CELL).gds
	else
	  python3 flow/gds_cell.py $(HANDOFF_GDS) $(CELL) $(HANDOFF)/$(CELL).gds
	fi
	ls $(HANDOFF)

# the views with their checks: the abstract read back, the Liberty arcs, and the scan chains on the routed netlist
handoff: handoff-views handoff-read check-liberty-arcs check-scan-routed

# no combinational arc from an input to an output in the slow view, save from the raw resets
check-liberty-arcs: handoff-views
	python3 scripts/check_liberty_arcs.py $(HANDOFF)/$(CELL)_SS.lib $(RESET_PORTS)

# the check must fail on a view with such an arc, and pass the reset's arc
check-liberty-arcs-test:
	mkdir -p $(HANDOFF)
	if python3 scripts/check_liberty_arcs.py tests/cases/handoff/through_arc.lib reset_n > $(HANDOFF)/arcs_test.log; then
	  cat $(HANDOFF)/arcs_test.log; echo "check_liberty_arcs passed a view with an arc from an input"; exit 1
	fi
	cat $(HANDOFF)/arcs_test.log
	grep -q "^FAIL tuser\[1\] -> tready: combinational arc" $(HANDOFF)/arcs_test.log \
	  || { echo "check_liberty_arcs missed the arc from tuser[1]"; exit 1; }
	if grep -q "reset_n ->" $(HANDOFF)/arcs_test.log; then echo "check_liberty_arcs failed the reset's arc"; exit 1; fi
	echo "check_liberty_arcs fails the view with an arc from an input as it should"

# the views read afresh as chip integration reads them, under the block's cell name: the GDS by its top cell, the
# block as one cell of a top by its abstract and Liberty, and flat by its netlist, the kit's Liberty, its SPEF and
# the hand-off constraints, at each corner
HANDOFF_READ := $(HANDOFF)/read
handoff-read: handoff-views
	mkdir -p $(HANDOFF_READ)
	python3 flow/gds_cell.py $(HANDOFF)/$(CELL).gds $(CELL)
	grep -Eq "^\s*FOREIGN $(CELL) " $(HANDOFF)/$(CELL).lef \
	  || { echo "read: FAIL the abstract $(HANDOFF)/$(CELL).lef does not name the GDS cell $(CELL)"; exit 1; }
	for corner in SS TT FF; do
	  READ_CORNER=$$corner openroad -no_init -exit scripts/handoff_cell.tcl > $(HANDOFF_READ)/cell_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_READ)/cell_$$corner.log; exit 1; }
	  grep "^read:" $(HANDOFF_READ)/cell_$$corner.log
	  for mode in $(MODES); do
	    READ_CORNER=$$corner READ_MODE=$$mode sta -no_splash -exit scripts/handoff_flat.tcl \
	      > $(HANDOFF_READ)/flat_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_READ)/flat_$${mode}_$$corner.log; exit 1; }
	    grep "^read:" $(HANDOFF_READ)/flat_$${mode}_$$corner.log
	  done
	done

.PHONY: handoff handoff-views handoff-read check-scan-routed check-liberty-arcs check-liberty-arcs-test

# release 1.1's final layout, built from its own commit in a worktree of its own, and the layout's ports, pins, pin
# order and outline held to it by sign-off's frozen check
RELEASE_11 := 75a0192
RELEASE_11_DIR := $(BUILD)/release-1.1
$(RELEASE_11_DIR)/final.def:
	rm -rf $(RELEASE_11_DIR)/src
	git worktree prune
	git worktree add --detach $(RELEASE_11_DIR)/src $(RELEASE_11)
	$(MAKE) -C $(RELEASE_11_DIR)/src build/flow/final.gds eco1 > $(RELEASE_11_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_11_DIR)/build.log; exit 1; }
	cp $(RELEASE_11_DIR)/src/build/eco1/flow/final.def $@

# the pins are placed from a table written from that layout
pin-table: $(RELEASE_11_DIR)/final.def scripts/pin_table.py
	python3 scripts/pin_table.py $< $(BLOCK_DIR)/pins.tsv "release 1.1's final layout (commit $(RELEASE_11))"

check-base-pins: $(RELEASE_11_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run signoff/$(LEVEL)_base.toml --only frozen --out $(BUILD)/signoff/base_frozen

.PHONY: pin-table check-base-pins

# release 2.0's placement, built from its own commit in a worktree of its own, on which the clock gates' early
# clocks before the tree are held to the tree built on the same placement: a trial tree of its stitched placement
# gives the gates' sizes and early clocks, and each enable's slack on the placed database with them is set beside
# its slack under a tree built there
RELEASE_20 := a38c940
RELEASE_20_DIR := $(BUILD)/release-2.0
$(RELEASE_20_DIR)/src/build/flow/place.odb:
	rm -rf $(RELEASE_20_DIR)/src
	git worktree prune
	git worktree add --detach $(RELEASE_20_DIR)/src $(RELEASE_20)
	$(MAKE) -C $(RELEASE_20_DIR)/src build/flow/place.odb > $(RELEASE_20_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_20_DIR)/build.log; exit 1; }

GATE_RELEASE_20 := $(BACKEND_CHECKS)/gate_release_2.0
gate-enable-release-2.0: $(RELEASE_20_DIR)/src/build/flow/place.odb flow/gate_tree.tcl scripts/gate_enable_slack.tcl \
                         scripts/gate_enable_slack.py $(TECH)/tech.tcl
	mkdir -p $(GATE_RELEASE_20)
	GATE_TREE_DB=$(RELEASE_20_DIR)/src/build/flow/stitch.odb GATE_TREE_DIR=$(GATE_RELEASE_20) $(PNR_RUN) \
	  flow/gate_tree.tcl > $(GATE_RELEASE_20)/gate_tree.log 2>&1 || { tail -20 $(GATE_RELEASE_20)/gate_tree.log; exit 1; }
	GATE_DB=$(RELEASE_20_DIR)/src/build/flow/place.odb GATE_TABLE=$(GATE_RELEASE_20)/gate_latency.tsv \
	  GATE_LATENCY=$(GATE_RELEASE_20)/gate_latency.tcl GATE_OUT=$(GATE_RELEASE_20)/enable_slack.tsv $(PNR_RUN) \
	  scripts/gate_enable_slack.tcl > $(GATE_RELEASE_20)/enable_slack.log 2>&1 \
	  || { tail -20 $(GATE_RELEASE_20)/enable_slack.log; exit 1; }
	python3 scripts/gate_enable_slack.py $(GATE_RELEASE_20)/enable_slack.tsv | tee $(GATE_RELEASE_20)/enable_slack.txt

.PHONY: gate-enable-release-2.0
