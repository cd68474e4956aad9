# synthesis, place and route, equivalence and simulation, named for the Makefile

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# synthesis: script, output folder, LANES, then the sources; the quick first build that counts the registers behind
# each clock gate, and the full build with the gates' early clock from a file
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_COUNT_RUN = SYNTH_COUNT_ONLY=1 $(SYNTH) tools/synth.tcl
SYNTH_LATENCY_RUN = SYNTH_GATE_LATENCY=$(1) $(SYNTH) tools/synth.tcl

# synthesis's own slack of every endpoint, in the table form of the layout stages
SYNTH_ENDPOINTS = python3 tools/synth_endpoints.py

# the lines of a synthesis log that tell its size and its estimate of the clock, and then the script's own settings
SYNTH_SIZE = grep -E "FLOW-040|^area"
SYNTH_SUMMARY = grep -E "FLOW-040|^area|^synthesis:"
# fails where a constraint could not be run: synthesis then only warns, and goes on without it
SYNTH_SDC_CHECK = ! grep -H "SDC-002"

# a layout stage: one Tcl script, run from the repository's root
PNR_RUN = $(PNR) -exit

# pictures come from OpenROAD, which draws and reads DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# equivalence of a layout netlist, scan disabled, against the RTL; the top and the scan outputs are the level's
EQUIV_REF = $(SYNTH) ref --top $(EQUIV_TOP) --remove-port $(EQUIV_SCAN_OUT)
EQUIV_RUN = $(EQUIV) --config
EQUIV_JOB = tools/equivalence.yaml
