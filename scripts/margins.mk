# setup margin of each stage from the slack drift of archived builds, and its check on the current build

# MARGIN_RUNS names the archived builds that the table is fitted over, each a folder of MARGIN_ARCHIVE holding the
# endpoint slacks that build/flow/reports held after that build; override both on the command line to refit, e.g.
# make stage-margins MARGIN_RUNS="b0 b1 b2"
MARGIN_ARCHIVE ?= /var/cache/pqd_drift
MARGIN_RUNS ?= b0 b1 b2
MARGIN_TABLE := flow/tables/stage_margins.tsv
MARGIN_CHECK_DIR := build/checks/margins

.PHONY: stage-margins check-stage-margins check-stage-margins-test

stage-margins:
	python3 scripts/stage_margins.py fit $(MARGIN_TABLE) $(addprefix $(MARGIN_ARCHIVE)/,$(MARGIN_RUNS))

check-stage-margins: $(FLOW_DIR)/eco.odb $(MARGIN_TABLE)
	python3 scripts/stage_margins.py check $(FLOW_DIR)/reports $(MARGIN_TABLE)

# bad inputs: an endpoint that passes after clock tree synthesis with the margin and fails at sign-off, and from
# it a table with a margin that is not a number, a build without its global route report and an empty sign-off report
MARGIN_CASE := tests/cases/margins/escape
check-stage-margins-test:
	rm -rf $(MARGIN_CHECK_DIR)
	mkdir -p $(MARGIN_CHECK_DIR)
	for variant in unparsed missing empty; do cp -r $(MARGIN_CASE) $(MARGIN_CHECK_DIR)/$$variant; done
	sed -i 's/^clock_tree\t20$$/clock_tree\ttwenty/' $(MARGIN_CHECK_DIR)/unparsed/stage_margins.tsv
	rm $(MARGIN_CHECK_DIR)/missing/groute_endpoints.tsv
	head -1 $(MARGIN_CASE)/final_endpoints.tsv > $(MARGIN_CHECK_DIR)/empty/final_endpoints.tsv

	for case in "$(MARGIN_CASE):FAIL clock_tree: 1 endpoint passes with the 20 ps margin but fails at sign-off" \
	            "$(MARGIN_CHECK_DIR)/unparsed:FAIL .*/stage_margins.tsv: unparsed line: 'clock_tree" \
	            "$(MARGIN_CHECK_DIR)/missing:FAIL .*/groute_endpoints.tsv: no such file" \
	            "$(MARGIN_CHECK_DIR)/empty:FAIL .*/final_endpoints.tsv: no endpoints"; do
	  reports=$${case%%:*}
	  if python3 scripts/stage_margins.py check $$reports $$reports/stage_margins.tsv > $(MARGIN_CHECK_DIR)/test.log 2>&1; then
	    cat $(MARGIN_CHECK_DIR)/test.log; echo "the stage margin check passed $$reports"; exit 1
	  fi
	  grep "$${case#*:}" $(MARGIN_CHECK_DIR)/test.log \
	    || { cat $(MARGIN_CHECK_DIR)/test.log; echo "the stage margin check missed: $${case#*:}"; exit 1; }
	done
	echo "the stage margin check fails its bad inputs as it should"
