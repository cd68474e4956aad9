# setup margin of each stage from the slack drift of archived builds, and its check on the current build

# each build's endpoint slacks at synthesis, placement, clock tree and global route, with those on the OpenRCX
# wires of sign-off's extraction, gathered in one folder; make margins-save RUN=name keeps them as a run that the
# table can be fitted over, and MARGIN_RUNS names those runs
MARGIN_REPORTS := $(FLOW_DIR)/margins
MARGIN_ARCHIVE ?= $(BUILD)/drift
MARGIN_RUNS ?= b0 b1 b2
MARGIN_TABLE := $(TABLES)/stage_margins.tsv
MARGIN_CHECK_DIR := $(CHECKS_DIR)/margins

.PHONY: stage-margins margins-save check-stage-margins check-stage-margins-test

# (a layout made as a functional ECO takes the stages of the released layout that it was made on)
$(MARGIN_REPORTS)/extracted_endpoints.tsv: $(RC_DIR)/check/endpoints_openrcx.tsv $(STAGE_SYNTH_DIR)/$(DESIGN).v \
                                          $(STAGE_DIR)/eco.odb
	mkdir -p $(@D)
	cp $(STAGE_SYNTH_DIR)/endpoints.tsv $(@D)/synthesis_endpoints.tsv
	cp $(STAGE_DIR)/reports/place_endpoints.tsv $(STAGE_DIR)/reports/cts_endpoints.tsv \
	   $(STAGE_DIR)/reports/groute_endpoints.tsv $(@D)/
	cp $< $@

margins-save: $(MARGIN_REPORTS)/extracted_endpoints.tsv
	test -n "$(RUN)" || { echo "name the build: make margins-save RUN=name"; exit 1; }
	rm -rf $(MARGIN_ARCHIVE)/$(RUN)
	mkdir -p $(MARGIN_ARCHIVE)
	cp -r $(MARGIN_REPORTS) $(MARGIN_ARCHIVE)/$(RUN)
	git log -1 --format=%h > $(MARGIN_ARCHIVE)/$(RUN)/commit

stage-margins:
	$(own_tables)
	python3 scripts/stage_margins.py fit $(MARGIN_TABLE) $(addprefix $(MARGIN_ARCHIVE)/,$(MARGIN_RUNS))

check-stage-margins: $(MARGIN_REPORTS)/extracted_endpoints.tsv $(MARGIN_TABLE)
	python3 scripts/stage_margins.py check $(MARGIN_REPORTS) $(MARGIN_TABLE)

# bad inputs: an endpoint that passes after clock tree synthesis with the margin and fails at sign-off, and from
# it a table with a margin that is not a number, a build without its global route report and an empty sign-off report
MARGIN_CASE := tests/cases/margins/escape
check-stage-margins-test:
	rm -rf $(MARGIN_CHECK_DIR)
	mkdir -p $(MARGIN_CHECK_DIR)
	for variant in unparsed missing empty; do cp -r $(MARGIN_CASE) $(MARGIN_CHECK_DIR)/$$variant; done
	sed -i 's/^clock_tree\t20$$/clock_tree\ttwenty/' $(MARGIN_CHECK_DIR)/unparsed/stage_margins.tsv
	rm $(MARGIN_CHECK_DIR)/missing/groute_endpoints.tsv
	head -1 $(MARGIN_CASE)/extracted_endpoints.tsv > $(MARGIN_CHECK_DIR)/empty/extracted_endpoints.tsv

	for case in "$(MARGIN_CASE):FAIL clock_tree: 1 endpoint passes with the 20 ps margin but fails at sign-off" \
	            "$(MARGIN_CHECK_DIR)/unparsed:FAIL .*/stage_margins.tsv: unparsed line: 'clock_tree" \
	            "$(MARGIN_CHECK_DIR)/missing:FAIL .*/groute_endpoints.tsv: no such file" \
	            "$(MARGIN_CHECK_DIR)/empty:FAIL .*/extracted_endpoints.tsv: no endpoints"; do
	  reports=$${case%%:*}
	  if python3 scripts/stage_margins.py check $$reports $$reports/stage_margins.tsv > $(MARGIN_CHECK_DIR)/test.log 2>&1; then
	    cat $(MARGIN_CHECK_DIR)/test.log; echo "the stage margin check passed $$reports"; exit 1
	  fi
	  grep "$${case#*:}" $(MARGIN_CHECK_DIR)/test.log \
	    || { cat $(MARGIN_CHECK_DIR)/test.log; echo "the stage margin check missed: $${case#*:}"; exit 1; }
	done
	echo "the stage margin check fails its bad inputs as it should"

# the open method: each stage's database carried to routing and extraction with no later setup repair (OPEN_FROM),
# in a build folder of its own beside a tree of links to the sources; each window endpoint's hold buffers are
# counted in the open build and in this one
OPEN_STAGES := synthesis placement clock_tree global_route
OPEN_DIR := $(BUILD)/open
MARGIN_OPEN_TABLE := $(MARGIN_CHECK_DIR)/stage_margins_open.tsv

.PHONY: open-builds stage-margins-open margins-save-open

$(MARGIN_REPORTS)/hold.tsv: $(FLOW_DIR)/final.odb $(RC_DIR)/check/endpoints_openrcx.tsv scripts/hold_chain.tcl
	mkdir -p $(@D)
	HOLD_DB=$(FLOW_DIR)/final.odb HOLD_ENDPOINTS=$(RC_DIR)/check/endpoints_openrcx.tsv HOLD_TSV=$@ \
	  $(PNR_RUN) scripts/hold_chain.tcl > $(@D)/hold.log 2>&1 || { tail -20 $(@D)/hold.log; exit 1; }

$(OPEN_STAGES:%=$(MARGIN_REPORTS)/open_%.tsv): $(MARGIN_REPORTS)/open_%.tsv: $(FLOW_DIR)/final.def
	rm -rf $(OPEN_DIR)/$*
	mkdir -p $(OPEN_DIR)/$*/$(BUILD) $(@D)
	for entry in $$(ls -A | grep -vx -e build -e .git); do ln -s $(CURDIR)/$$entry $(OPEN_DIR)/$*/$$entry; done
	cp -a $(TECH) $(SYNTH_DIR) $(STAMPS) $(OPEN_DIR)/$*/$(BUILD)/
	mkdir -p $(OPEN_DIR)/$*/$(FLOW_DIR)
	find $(FLOW_DIR) -maxdepth 1 -type f -exec cp -a {} $(OPEN_DIR)/$*/$(FLOW_DIR)/ \;
	$(MAKE) -C $(OPEN_DIR)/$* OPEN_FROM=$* $(FLOW_DIR)/final.odb $(RC_DIR)/check/endpoints_openrcx.tsv \
	  > $(OPEN_DIR)/$*.log 2>&1 || { tail -20 $(OPEN_DIR)/$*.log; exit 1; }
	( cd $(OPEN_DIR)/$* && HOLD_DB=$(FLOW_DIR)/final.odb HOLD_ENDPOINTS=$(RC_DIR)/check/endpoints_openrcx.tsv \
	  HOLD_TSV=$(CURDIR)/$(MARGIN_REPORTS)/open_$*_hold.tsv $(PNR_RUN) scripts/hold_chain.tcl > hold.log 2>&1 ) \
	  || { tail -20 $(OPEN_DIR)/$*/hold.log; exit 1; }
	grep -E "^(eco|open build)" $(OPEN_DIR)/$*/$(FLOW_DIR)/*.log > $(MARGIN_REPORTS)/open_$*.log || true
	cp $(OPEN_DIR)/$*/$(RC_DIR)/check/endpoints_openrcx.tsv $@
	rm -rf $(OPEN_DIR)/$*/build

open-builds: $(OPEN_STAGES:%=$(MARGIN_REPORTS)/open_%.tsv) $(MARGIN_REPORTS)/hold.tsv

margins-save-open: open-builds margins-save

# the fit over saved runs with their open builds, against the table that those builds were made with; fails where
# the fit exceeds that table
stage-margins-open:
	python3 scripts/stage_margins.py fit-open $(MARGIN_TABLE) $(MARGIN_OPEN_TABLE) \
	  $(addprefix $(MARGIN_ARCHIVE)/,$(MARGIN_RUNS))
