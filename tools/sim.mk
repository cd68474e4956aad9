# testbench runs: the simulator (four-state) and Verilator (the sign-off bench tool)

BENCH_DIR := build/function/tb
# the core period that the design's description sets (the Makefile reads it)
BENCH_PERIOD = $(CORE_PERIOD_NS)
BENCH_THREADS ?= 2
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))') \
                models/fakeregfile_128x64.sv models/fakeram_256x64.sv tb/cell_models.sv \
                $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

SIM ?= poppy

.PHONY: bench-verilator bench-poppy

$(BENCH_DIR)/verilator/Vpqd_tb: $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --top-module pqd_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT --x-initial unique --x-assign unique -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1

bench-verilator: $(BENCH_DIR)/verilator/Vpqd_tb
	$(BENCH_RUNS) | while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/verilator/Vpqd_tb +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 || true; \
	  echo "$$name: $$(grep -E "^(BENCH|FIGURE|error)" $(BENCH_DIR)/$$name.log | tr "\n" " ")"; \
	done

$(BENCH_DIR)/pqd_tb.f: $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_DIR)/pqd_tb.f
	$(BENCH_RUNS) | while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(SIM) sim -f $(BENCH_DIR)/pqd_tb.f --top pqd_tb $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy_$$name.log 2>&1 || true; \
	  echo "$$name: $$(grep -E "^(BENCH|FIGURE|error)" $(BENCH_DIR)/poppy_$$name.log | tr "\n" " ")"; \
	done
