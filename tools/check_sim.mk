# simulator command lines of the checks in scripts/checks.mk

SIM ?= poppy
CHECK_THREADS ?= 3

# a harness built by Verilator: top, build folder, sources
CHECK_VERILATE = verilator --binary --timing -j $(CHECK_THREADS) --top-module $(1) --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
                 -Mdir $(2) $(3)
# the project's benches take the core period, which the design's description sets, by plusarg
CHECK_PERIOD = +period_ns=$(CORE_PERIOD_NS)
CHECK_VERILATED_PLUSARGS = +verilator+seed+1 +verilator+rand+reset+2 $(CHECK_PERIOD)

# four-state runs from an all-X start, given a file list, the top and plusargs
CHECK_FOUR_STATE = $(SIM) sim --threads 1 --build-threads $(CHECK_THREADS) --timescale 1ns/1ps -f $(1) \
                   --top $(2) $(CHECK_PERIOD) $(3)

# netlists run on the kit's cell models with their timing paths and checks off, so every cell is zero-delay
CHECK_FOUR_STATE_GATES = $(SIM) sim --threads 1 --build-threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify \
                         -f $(1) --top $(2) $(CHECK_PERIOD) $(3)
