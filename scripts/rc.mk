# layer RC fitted to extraction of the routed block, and the global-route estimate held to extraction

RC_DIR := $(FLOW_DIR)/rc
RC_TCL ?= $(TECH)/rc.tcl
RCX_RUN = openroad -exit -no_init
rc_platform = $(shell sed -n 's/^set tech_platform //p' $(TECH)/tech.tcl)

.PHONY: layer-rc layer-rc-save check-rc-correlation check-rc-correlation-test layer-lengths layer-lengths-test

# the fitting targets write only the level's own tables, so that a level that reads another block's tables leaves
# them as they are
define own_tables
	case "$(TABLES)/" in
	  $(BLOCK_DIR)/*) ;;
	  *) echo "$(LEVEL) reads the tables of $(TABLES): copy them to $(BLOCK_DIR)/tables and name that folder" \
	       "in block_tables before fitting"; exit 1 ;;
	esac
endef

# OpenRCX with the kit's rules, by layer, and its SPEF, each in a session of its own; OpenROAD reads the DEF, since
# the router's database is closed to it
$(RC_DIR)/rcx_layers.tsv: $(FLOW_DIR)/final.def scripts/rcx_layers.tcl scripts/rcx_spef.tcl $(TECH)/tech.tcl
	mkdir -p $(@D)
	RC_DEF=$< RC_DIR=$(@D) $(RCX_RUN) scripts/rcx_layers.tcl > $(@D)/rcx.log 2>&1 || { tail -20 $(@D)/rcx.log; exit 1; }
	RC_DEF=$< RC_DIR=$(@D) $(RCX_RUN) scripts/rcx_spef.tcl > $(@D)/rcx_spef.log 2>&1 || { tail -20 $(@D)/rcx_spef.log; exit 1; }
$(RC_DIR)/rcx.spef $(RC_DIR)/rcx_unwired.txt: $(RC_DIR)/rcx_layers.tsv ;

# each routed build that the fit pools keeps its extraction and its global routes under RC_RUNS_DIR/NAME
RC_RUNS_DIR := $(BUILD)/rc_runs
LAYER_RC_RUNS ?= $(notdir $(wildcard $(RC_RUNS_DIR)/*))

# the current build's extraction, and the lengths of the global routes that the correlation check read, saved for
# the fit as RUN; both routers choose layers without the table (the detailed route runs under the kit's RC), so a
# build made on any table serves, and the refit does not move the split that it was fitted on
layer-rc-save: $(RC_DIR)/check/endpoints_openrcx.tsv $(BACKEND_CHECKS)/layer_lengths.tsv
	test -n "$(RUN)" || { echo "name the build: make layer-rc-save RUN=name"; exit 1; }
	rm -rf $(RC_RUNS_DIR)/$(RUN)
	mkdir -p $(RC_RUNS_DIR)/$(RUN)/fit
	cp $(RC_DIR)/rcx_layers.tsv $(BACKEND_CHECKS)/layer_lengths.tsv $(RC_RUNS_DIR)/$(RUN)/
	cp $(RC_DIR)/check/groute_M*_SS.spef $(RC_DIR)/check/place_length_SS.spef $(RC_RUNS_DIR)/$(RUN)/fit/
	cp $(RC_TCL) $(RC_RUNS_DIR)/$(RUN)/rc.tcl
	git log -1 --format=%h > $(RC_RUNS_DIR)/$(RUN)/commit

# the table from the saved builds together
layer-rc: scripts/layer_rc.py
	test -n "$(LAYER_RC_RUNS)" || { echo "no saved build in $(RC_RUNS_DIR): make layer-rc-save RUN=name first"; exit 1; }
	$(own_tables)
	python3 scripts/layer_rc.py fit $(rc_platform)/setRC.tcl $(TABLES)/layer_rc.tsv \
	  "the final databases of builds $(LAYER_RC_RUNS) (OpenRCX, rcx_patterns.rules)" \
	  $(foreach run,$(LAYER_RC_RUNS),$(RC_RUNS_DIR)/$(run) $(RC_RUNS_DIR)/$(run)/fit)

# per-layer wire capacitance within 5% and the 500 worst setup slacks within 25 ps of extraction
define rc_correlation
	mkdir -p $(RC_DIR)/$(1) $(BACKEND_CHECKS)
	RC_DB=$(FLOW_DIR)/final.odb RC_TCL=$(2) RC_DIR=$(RC_DIR)/$(1) RC_SPEF=$(RC_DIR)/rcx.spef $(PNR_RUN) \
	  scripts/check_rc_correlation.tcl > $(RC_DIR)/$(1)/check.log 2>&1 || { tail -20 $(RC_DIR)/$(1)/check.log; exit 1; }
endef

$(RC_DIR)/check/endpoints_openrcx.tsv: $(RC_DIR)/rcx_layers.tsv $(RC_TCL) scripts/check_rc_correlation.tcl \
                                       scripts/fit_layer_rc.tcl flow/groute_layers.tcl
	$(call rc_correlation,check,$(RC_TCL))

check-rc-correlation: $(RC_DIR)/check/endpoints_openrcx.tsv
	python3 scripts/layer_rc.py compare $(RC_DIR) $(RC_DIR)/check $(RC_TCL) $(BACKEND_CHECKS)/rc_correlation.rpt

# bad input: the fitted values with M4 capacitance a fifth too high
check-rc-correlation-test: $(RC_DIR)/rcx_layers.tsv tests/cases/rc/m4_heavy.tcl
	$(call rc_correlation,test,tests/cases/rc/m4_heavy.tcl)
	if python3 scripts/layer_rc.py compare $(RC_DIR) $(RC_DIR)/test tests/cases/rc/m4_heavy.tcl \
	     $(BACKEND_CHECKS)/rc_correlation_test.rpt; then
	  echo "the RC correlation check passed a heavy M4"; exit 1
	fi
	grep -q "^FAIL M4 estimate +[0-9.]*% from OpenRCX" $(BACKEND_CHECKS)/rc_correlation_test.rpt \
	  || { echo "the RC correlation check failed the heavy M4 for another reason"; exit 1; }
	echo "the RC correlation check fails a heavy M4 as it should"

# global-route and detailed-route length of each signal layer, and their ratio, on the final database
$(BACKEND_CHECKS)/layer_lengths.tsv: $(FLOW_DIR)/final.def scripts/layer_lengths.tcl $(TECH)/tech.tcl
	mkdir -p $(@D)
	LENGTHS_DB=$(FLOW_DIR)/final.odb LENGTHS_TSV=$@ $(PNR_RUN) scripts/layer_lengths.tcl > $(@D)/layer_lengths.log 2>&1 \
	  || { tail -20 $(@D)/layer_lengths.log; exit 1; }
layer-lengths: $(BACKEND_CHECKS)/layer_lengths.tsv
	cat $<

# bad input: the global-route database, which has no detailed wires
layer-lengths-test: $(STAGE_DIR)/groute.odb scripts/layer_lengths.tcl
	mkdir -p $(BACKEND_CHECKS)
	if LENGTHS_DB=$< LENGTHS_TSV=$(BACKEND_CHECKS)/layer_lengths_test.tsv $(PNR_RUN) scripts/layer_lengths.tcl \
	     > $(BACKEND_CHECKS)/layer_lengths_test.log 2>&1; then
	  echo "scripts/layer_lengths.tcl passed a database without detailed wires"; exit 1
	fi
	grep -q "no detailed route length on M2" $(BACKEND_CHECKS)/layer_lengths_test.log \
	  || { tail -5 $(BACKEND_CHECKS)/layer_lengths_test.log; echo "scripts/layer_lengths.tcl failed for another reason"; exit 1; }
	echo "scripts/layer_lengths.tcl fails a database without detailed wires as it should"

# each layer's ratio of global-route to detailed-route length held within 3% of the calibration build's, the build
# that the layer RC table was fitted on; make layer-ratios-save RUN=name keeps that build's ratios with the table
LAYER_RATIOS := $(TABLES)/layer_ratios.tsv
layer-ratios-save: $(BACKEND_CHECKS)/layer_lengths.tsv
	test -n "$(RUN)" || { echo "name the build: make layer-ratios-save RUN=name"; exit 1; }
	$(own_tables)
	{ echo "# generated by make layer-ratios-save from build $(RUN) at commit $$(git log -1 --format=%h); do not edit"
	  cat $<; } > $(LAYER_RATIOS)

# the reference as the mean of the builds that the layer RC table is fitted on, each layer's lengths and ratio
# averaged over them
layer-ratios-mean:
	test -n "$(LAYER_RC_RUNS)" || { echo "no saved build in $(RC_RUNS_DIR): make layer-rc-save RUN=name first"; exit 1; }
	$(own_tables)
	{ echo "# generated by make layer-ratios-mean from builds $(LAYER_RC_RUNS) at commit $$(cat $(RC_RUNS_DIR)/$(firstword $(LAYER_RC_RUNS))/commit); do not edit"
	  awk -F'\t' -v OFS='\t' 'FNR == 1 || /^#/ {next} {global[$$1] += $$2; routed[$$1] += $$3; ratio[$$1] += $$4; count[$$1]++;
	    if (!($$1 in seen)) {seen[$$1] = 1; order[++layers] = $$1}}
	    END {print "layer", "global_um", "detailed_um", "ratio";
	      for (i = 1; i <= layers; i++) {layer = order[i]; n = count[layer];
	        printf "%s\t%.1f\t%.1f\t%.3f\n", layer, global[layer] / n, routed[layer] / n, ratio[layer] / n}}' \
	    $(foreach run,$(LAYER_RC_RUNS),$(RC_RUNS_DIR)/$(run)/layer_lengths.tsv); } > $(LAYER_RATIOS)
	cat $(LAYER_RATIOS)

check-layer-ratios: $(BACKEND_CHECKS)/layer_lengths.tsv $(LAYER_RATIOS) scripts/check_layer_ratios.py
	python3 scripts/check_layer_ratios.py $< $(LAYER_RATIOS) | tee $(BACKEND_CHECKS)/layer_ratios.rpt

# bad input: the calibration build's lengths with M5's global route 5% shorter
check-layer-ratios-test: $(LAYER_RATIOS) scripts/check_layer_ratios.py
	mkdir -p $(BACKEND_CHECKS)
	awk -F'\t' -v OFS='\t' '/^#/ {next} $$1 == "M5" {$$2 = $$2 * 0.95; $$4 = $$4 * 0.95} {print}' $(LAYER_RATIOS) \
	  > $(BACKEND_CHECKS)/layer_ratios_m5_short.tsv
	if python3 scripts/check_layer_ratios.py $(BACKEND_CHECKS)/layer_ratios_m5_short.tsv $(LAYER_RATIOS) \
	     > $(BACKEND_CHECKS)/layer_ratios_test.log 2>&1; then
	  cat $(BACKEND_CHECKS)/layer_ratios_test.log; echo "the layer ratio check passed a short M5"; exit 1
	fi
	grep "^FAIL M5 ratio -5.0%" $(BACKEND_CHECKS)/layer_ratios_test.log \
	  || { cat $(BACKEND_CHECKS)/layer_ratios_test.log; echo "the layer ratio check failed for another reason"; exit 1; }
	echo "the layer ratio check fails a short M5 as it should"

.PHONY: layer-ratios-save layer-ratios-mean check-layer-ratios check-layer-ratios-test

# the core reset's port path to s_axis_tready and its five worst recovery paths at every stage
RESET_PATHS := $(CHECKS_DIR)/reset_paths.tsv
.PHONY: reset-paths
reset-paths: $(FLOW_DIR)/final.odb $(STAGE_DIR)/place.odb $(RC_DIR)/rcx.spef scripts/reset_paths.tcl
	mkdir -p $(dir $(RESET_PATHS))
	printf 'stage\tpath\tendpoint\tslack_ps\n' > $(RESET_PATHS)
	for stage in synthesis placement clock_tree global_route extracted; do
	  RESET_STAGE=$$stage RESET_STAGE_DIR=$(STAGE_DIR) RESET_PATHS=$(RESET_PATHS) RESET_SPEF=$(RC_DIR)/rcx.spef \
	    $(PNR_RUN) scripts/reset_paths.tcl \
	    > $(dir $(RESET_PATHS))/reset_paths_$$stage.log 2>&1 || { tail -20 $(dir $(RESET_PATHS))/reset_paths_$$stage.log; exit 1; }
	done
	column -t -s $$'\t' $(RESET_PATHS)

# M7 (or LAYER) wire of the global and the detailed route, net by net, by kind of net and region
NET_LAYERS_DIR := $(CHECKS_DIR)/net_layers
LAYER ?= M7
.PHONY: net-layers
net-layers: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def scripts/net_layers.tcl scripts/net_layers.py
	mkdir -p $(NET_LAYERS_DIR)
	NETS_DB=$(FLOW_DIR)/final.odb NETS_DIR=$(NET_LAYERS_DIR) $(PNR_RUN) scripts/net_layers.tcl \
	  > $(NET_LAYERS_DIR)/dump.log 2>&1 || { tail -20 $(NET_LAYERS_DIR)/dump.log; exit 1; }
	python3 scripts/net_layers.py $(LAYER) build=$(NET_LAYERS_DIR):$(FLOW_DIR)/final.def | tee $(NET_LAYERS_DIR)/$(LAYER).txt

# each layer's ratio of global-route to routed length within 2% of its mean over the saved builds SPREAD_RUNS
SPREAD_RUNS ?= $(LAYER_RC_RUNS)
SPREAD_LIMIT := 2
.PHONY: layer-ratio-spread layer-ratio-spread-test
layer-ratio-spread:
	test -n "$(SPREAD_RUNS)" || { echo "no saved builds named"; exit 1; }
	python3 scripts/layer_spread.py $(SPREAD_LIMIT) $(foreach run,$(SPREAD_RUNS),$(RC_RUNS_DIR)/$(run)/layer_lengths.tsv)

# bad input: four builds of which one has M7's routed length 4% short
layer-ratio-spread-test:
	if python3 scripts/layer_spread.py $(SPREAD_LIMIT) tests/cases/rc/spread/*/layer_lengths.tsv \
	     > $(BACKEND_CHECKS)/layer_spread_test.log 2>&1; then
	  cat $(BACKEND_CHECKS)/layer_spread_test.log; echo "the spread check passed a build with M7 4% short"; exit 1
	fi
	grep "FAIL spread beyond 2%: M7" $(BACKEND_CHECKS)/layer_spread_test.log
