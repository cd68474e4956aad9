# layer RC fitted to extraction of the routed block, and the global-route estimate held to extraction

RC_DIR := $(FLOW_DIR)/rc
RC_TCL ?= $(TECH)/rc.tcl
RCX_RUN = openroad -exit -no_init
rc_platform = $(shell sed -n 's/^set tech_platform //p' $(TECH)/tech.tcl)

.PHONY: layer-rc check-rc-correlation check-rc-correlation-test

# OpenRCX with the kit's rules, by layer, and its SPEF; OpenROAD reads the DEF, since the router's database is
# closed to it
$(RC_DIR)/rcx_layers.tsv: $(FLOW_DIR)/final.def scripts/rcx_layers.tcl $(TECH)/tech.tcl
	mkdir -p $(@D)
	RC_DEF=$< RC_DIR=$(@D) $(RCX_RUN) scripts/rcx_layers.tcl > $(@D)/rcx.log 2>&1 || { tail -20 $(@D)/rcx.log; exit 1; }
$(RC_DIR)/rcx.spef $(RC_DIR)/rcx_unwired.txt: $(RC_DIR)/rcx_layers.tsv ;

# the fit routes with the platform's values, so that the table does not depend on itself
layer-rc: $(RC_DIR)/rcx_layers.tsv scripts/fit_layer_rc.tcl scripts/layer_rc.py
	mkdir -p $(RC_DIR)/fit
	RC_DB=$(FLOW_DIR)/final.odb RC_TCL=$(rc_platform)/setRC.tcl RC_DIR=$(RC_DIR)/fit $(PNR_RUN) scripts/fit_layer_rc.tcl \
	  > $(RC_DIR)/fit/fit.log 2>&1 || { tail -20 $(RC_DIR)/fit/fit.log; exit 1; }
	python3 scripts/layer_rc.py fit $(RC_DIR) $(RC_DIR)/fit $(rc_platform)/setRC.tcl flow/tables/layer_rc.tsv \
	  "$(FLOW_DIR)/final.odb and final.def (OpenRCX, rcx_patterns.rules)"

# per-layer wire capacitance within 5% and the 500 worst setup slacks within 25 ps of extraction
define rc_correlation
	mkdir -p $(RC_DIR)/$(1) $(BACKEND_CHECKS)
	RC_DB=$(FLOW_DIR)/final.odb RC_TCL=$(2) RC_DIR=$(RC_DIR)/$(1) RC_SPEF=$(RC_DIR)/rcx.spef $(PNR_RUN) \
	  scripts/check_rc_correlation.tcl > $(RC_DIR)/$(1)/check.log 2>&1 || { tail -20 $(RC_DIR)/$(1)/check.log; exit 1; }
endef

check-rc-correlation: $(RC_DIR)/rcx_layers.tsv $(RC_TCL) scripts/check_rc_correlation.tcl scripts/fit_layer_rc.tcl
	$(call rc_correlation,check,$(RC_TCL))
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
