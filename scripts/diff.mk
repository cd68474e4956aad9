# differential runs of the input stage and the prepass against release 3.0's modules, outside CI

.PHONY: diff-in-stream diff-prepass diff-in-stream-bad diff-prepass-bad

DIFF_DIR := $(FUNCTION_DIR)/diff
DIFF_RELEASE := afb2ed3
# a -bad run that reaches this many cycles without a mismatch has passed
DIFF_BAD_CYCLES := 2000000

# run lengths and the seed, as in make diff-prepass CYCLES=20000000 SEED=7
diff-in-stream: CYCLES ?= 26000000
diff-prepass: CYCLES ?= 2000000
SEED ?= 1

# release 3.0's module from its commit, renamed with the suffix _r30
$(DIFF_DIR)/release-3.0/%_r30.sv:
	mkdir -p $(@D)
	git show $(DIFF_RELEASE):rtl/$*.sv | sed 's/^module $*\b/module $*_r30/' > $@
	[ "$$(grep -c '^module ' $@)" = 1 ] && grep -q '^module $*_r30\b' $@ \
	  || { echo "release 3.0's $* is not one module named $*"; exit 1; }

DIFF_IN_STREAM_BENCH := rtl/pqd_reset_sync.sv $(DIFF_DIR)/release-3.0/pqd_in_stream_r30.sv tests/diff/diff_source.sv \
                        tests/diff/in_stream_diff_tb.sv
DIFF_PREPASS_BENCH := rtl/pqd_reset_sync.sv rtl/pqd_clock_gate.sv tb/cell_models.sv rtl/pqd_sram_1r1w_128x64.sv \
                      models/fakeregfile_128x64.sv rtl/pqd_in_stream.sv rtl/pqd_level_decoder.sv \
                      rtl/pqd_index_decoder.sv $(DIFF_DIR)/release-3.0/pqd_prepass_r30.sv tests/diff/diff_source.sv \
                      tests/diff/prepass_pair.sv tests/diff/prepass_diff_tb.sv

# top, folder, sources
define diff_build
	rm -rf $(2)/obj
	mkdir -p $(2)
	$(call CHECK_VERILATE,$(1),$(2)/obj,$(3)) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

$(DIFF_DIR)/in_stream/obj/Vin_stream_diff_tb: rtl/pqd_in_stream.sv $(DIFF_IN_STREAM_BENCH)
	$(call diff_build,in_stream_diff_tb,$(DIFF_DIR)/in_stream,$^)

$(DIFF_DIR)/prepass/obj/Vprepass_diff_tb: rtl/pqd_prepass.sv $(DIFF_PREPASS_BENCH)
	$(call diff_build,prepass_diff_tb,$(DIFF_DIR)/prepass,$^)

# the -bad copies: the current unit with a patch of tests/cases/diff
DIFF_IN_STREAM_PATCH := tests/cases/diff/in_stream_pop_done.patch
DIFF_PREPASS_PATCH := tests/cases/diff/prepass_exact_cover.patch

# unit, patch
define diff_patch
	rm -rf $(DIFF_DIR)/$(1)_bad/rtl
	mkdir -p $(DIFF_DIR)/$(1)_bad/rtl
	cp rtl/pqd_$(1).sv $(DIFF_DIR)/$(1)_bad/rtl/
	patch -p1 -s -d $(DIFF_DIR)/$(1)_bad < $(2)
endef

$(DIFF_DIR)/in_stream_bad/rtl/pqd_in_stream.sv: rtl/pqd_in_stream.sv $(DIFF_IN_STREAM_PATCH)
	$(call diff_patch,in_stream,$(DIFF_IN_STREAM_PATCH))

$(DIFF_DIR)/prepass_bad/rtl/pqd_prepass.sv: rtl/pqd_prepass.sv $(DIFF_PREPASS_PATCH)
	$(call diff_patch,prepass,$(DIFF_PREPASS_PATCH))

$(DIFF_DIR)/in_stream_bad/obj/Vin_stream_diff_tb: $(DIFF_DIR)/in_stream_bad/rtl/pqd_in_stream.sv $(DIFF_IN_STREAM_BENCH)
	$(call diff_build,in_stream_diff_tb,$(DIFF_DIR)/in_stream_bad,$^)

$(DIFF_DIR)/prepass_bad/obj/Vprepass_diff_tb: $(DIFF_DIR)/prepass_bad/rtl/pqd_prepass.sv $(DIFF_PREPASS_BENCH)
	$(call diff_build,prepass_diff_tb,$(DIFF_DIR)/prepass_bad,$^)

# unit, folder, cycles; both copies start from all-zero storage, so unreset registers and memories agree until
# traffic writes them
define diff_run
	start=$$(date +%s)
	status=0
	$(2)/obj/V$(1)_diff_tb +verilator+seed+1 +verilator+rand+reset+0 +cycles=$(3) +seed=$(SEED) > $(2)/run.log 2>&1 \
	  || status=$$?
	echo $$status > $(2)/status
	grep -E "^(reached|DIFF)" $(2)/run.log || tail -5 $(2)/run.log
	echo "$(1): $(3) cycles asked, seed $(SEED), $$(( $$(date +%s) - start )) s"
endef

DIFF_PASSED = [ "$$(cat $(2)/status)" = 0 ] && grep -q "^DIFF PASS $(1) $(3) cycles$$" $(2)/run.log \
              && ! grep -q "^DIFF FAIL" $(2)/run.log

# unit, folder, patch, the port that the first mismatch must name
define diff_bad
	$(call diff_run,$(1),$(2),$(DIFF_BAD_CYCLES))
	if $(call DIFF_PASSED,$(1),$(2),$(DIFF_BAD_CYCLES)); then
	  echo "the differential run passed $(3)"; exit 1
	fi
	grep -qE "^DIFF FAIL $(1) cycle [0-9]+: $(4) is [0-9a-f]+, release 3.0 has [0-9a-f]+$$" $(2)/run.log \
	  || { echo "the differential run failed $(1) for another reason"; exit 1; }
	echo "the differential run fails $(1) with $(3) as it should"
endef

diff-in-stream: $(DIFF_DIR)/in_stream/obj/Vin_stream_diff_tb
	$(call diff_run,in_stream,$(DIFF_DIR)/in_stream,$(CYCLES))
	$(call DIFF_PASSED,in_stream,$(DIFF_DIR)/in_stream,$(CYCLES)) || { echo "FAIL differential run of in_stream"; exit 1; }

diff-prepass: $(DIFF_DIR)/prepass/obj/Vprepass_diff_tb
	$(call diff_run,prepass,$(DIFF_DIR)/prepass,$(CYCLES))
	$(call DIFF_PASSED,prepass,$(DIFF_DIR)/prepass,$(CYCLES)) || { echo "FAIL differential run of prepass"; exit 1; }

# bad input: the index head's complete bit taken on a pop from the done bits before this edge's update, which shows
# a stale bit when the record behind the head opens or closes at the pop
diff-in-stream-bad: $(DIFF_DIR)/in_stream_bad/obj/Vin_stream_diff_tb
	$(call diff_bad,in_stream,$(DIFF_DIR)/in_stream_bad,$(DIFF_IN_STREAM_PATCH),index_record_complete)

# bad input: a level run that covers exactly the levels left is not taken as covering them
diff-prepass-bad: $(DIFF_DIR)/prepass_bad/obj/Vprepass_diff_tb
	$(call diff_bad,prepass,$(DIFF_DIR)/prepass_bad,$(DIFF_PREPASS_PATCH),level [a-z_]+(\[[01]\])?)
