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
