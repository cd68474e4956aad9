include = "signoff/pqd.limits.toml"
design = "design.json"

[files]
synth = "build/pqd/synth/pqd.v"
def = "build/pqd/flow/final.def"
gds = "build/pqd/flow/final.gds"

# the layout is release 4.1's routed layout, as make builds it from its own commit, with release 5.1's change of the
# RTL made on it by a functional ECO (eco/page_done/edit.tcl): the loads of null alignment's page-done register move
# to the gather lane's page-end register, and the two nets whose pins change are routed again, so every cell, the
# fill, the clock tree and the supply straps on M8 and M9 keep their places. M1 is not listed, since
# the check counts each new V1 via on a pin as a change of M1; the project's own layer check holds M1 and the supply
# grid instead
[frozen]
start = "build/pqd/base/src/build/pqd/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
reason = "release 5.2 makes release 5.1's change of the RTL on release 4.1's routed layout by moving the loads of one register's output to another register's output"

# the change's own targets, set before its first run: no cell added, removed or moved, no cell resized, and
# the two changed nets with room for the router's neighbours
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[[mode]]
name = "func"
sdc = ["constraints/pqd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# scan is stitched after synthesis: its ports are rewired and scan_en holds the chains off in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and stitched into nine chains after the floorplan"

# static drop fed from the bumps: each rail has a bump about every 50 um, in two rows, alternating with the other
# rail's; a 16 um pad stands on one M9 strap of its net, fed at three points along it
[power]
sources.VDD = [
    ["M9", 29.48, 14.0], ["M9", 29.48, 20.0], ["M9", 29.48, 26.0], ["M9", 115.88, 14.0],
    ["M9", 115.88, 20.0], ["M9", 115.88, 26.0], ["M9", 202.28, 14.0], ["M9", 202.28, 20.0],
    ["M9", 202.28, 26.0], ["M9", 288.68, 14.0], ["M9", 288.68, 20.0], ["M9", 288.68, 26.0],
    ["M9", 72.68, 51.5], ["M9", 72.68, 57.5], ["M9", 72.68, 63.5], ["M9", 159.08, 51.5],
    ["M9", 159.08, 57.5], ["M9", 159.08, 63.5], ["M9", 245.48, 51.5], ["M9", 245.48, 57.5],
    ["M9", 245.48, 63.5],
]
sources.VSS = [
    ["M9", 69.88, 14.0], ["M9", 69.88, 20.0], ["M9", 69.88, 26.0], ["M9", 156.28, 14.0],
    ["M9", 156.28, 20.0], ["M9", 156.28, 26.0], ["M9", 242.68, 14.0], ["M9", 242.68, 20.0],
    ["M9", 242.68, 26.0], ["M9", 26.68, 51.5], ["M9", 26.68, 57.5], ["M9", 26.68, 63.5],
    ["M9", 113.08, 51.5], ["M9", 113.08, 57.5], ["M9", 113.08, 63.5], ["M9", 199.48, 51.5],
    ["M9", 199.48, 57.5], ["M9", 199.48, 63.5], ["M9", 285.88, 51.5], ["M9", 285.88, 57.5],
    ["M9", 285.88, 63.5],
]

# one CTRL write that clears ENABLE and sets RESYNC while a beat waits, a case of its own beside the bench's twelve
# runs, which are the most that the bench takes
[[extra_bench]]
top = "pqd_tb"
files = ["tb/pqd_tb.sv"]
plusargs = ["+test=ctrlwrite"]

# VALUES_FILTERED read once EVENTS.PAGE_DONE has been seen, with the east port held and then draining slowly
[[extra_bench]]
top = "pqd_tb"
files = ["tb/pqd_tb.sv"]
plusargs = ["+test=donefiltered"]

# byte lanes of the APB address are not decoded, as the interface specifies
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed and apb_paddr bits 1:0 are ignored"

# crossings between the APB and core domains, all through pqd_sync
[[crossing]]
scheme = "synchroniser"
from = ["apb_psel", "apb_penable"]
to = ["u_core_regs.u_select_sync.stage_first", "u_core_regs.u_enable_sync.stage_first"]
reason = "APB select and enable are sampled in the core domain to see a fresh access"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_core_regs.acknowledge", "u_core_regs.irq_level", "u_core_regs.reset_notice"]
reason = "four-phase request and acknowledge, the interrupt level and the core's reset notice"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_write_data"]
to = ["u_core_regs.address", "u_core_regs.write", "u_core_regs.write_data"]
reason = "held while the request is high; the core captures them from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data", "u_core_regs.response_error"]
to = ["u_apb.read_data", "u_apb.error"]
reason = "held while the acknowledge is high; the APB side reads them from the synchronized acknowledge"

# resets: asserted asynchronously, released through two-flop synchronizers in each domain that they reach; the
# entry holds for the functional mode alone, since scan_mode bypasses the synchronizers while the chains shift and
# sign-off searches no crossing in that mode
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n"]
reason = "raw resets, read only by the reset synchronizers and the port gates"


# the input stage's record queues. Synthesis keeps these ten registers and their next-state logic as the RTL has
# them: cut at every register, each next state equals the RTL's from any state once the done bits are paired by
# queue entry. The done bits are one-bit unpacked arrays (level_done[4], index_done[4]); the netlist names each bit
# by its entry, but the rtl check names the RTL's bits by their packed position, entry 0 at the top, so it compares
# each done bit with the mirror entry and the complete bits read mirrored inputs (signoff/pending, rtl_mirrored_entries).
# The equivalence checker proves the netlist equal to the RTL at every output from reset (make equivalence).
[[retimed]]
registers = ["u_in_stream.level_done*", "u_in_stream.index_done*", "u_in_stream.level_record_complete",
             "u_in_stream.index_record_complete"]
reason = "synthesis leaves these registers as the RTL has them; the rtl check pairs each one-bit unpacked done bit with its mirror entry (entry k with 3 - k), so the done bits and the complete bits that read them compare unequal; paired by entry each next state is equal from any state, and the equivalence checker proves the netlist equal to the RTL from reset"

# release 4.0, the 1.2 GHz speed grade of release 3.0; these four goals replace release 3.0's three, and were set
# before its first layout run

# the first clock's period, core_clk in the functional mode: 1.2 GHz. The locked limit is a longest period
# (0.909 ns, 1.1 GHz), so a layout closed at 0.833 ns also serves the 1.1 GHz part
[[goal]]
figure = "period_ns"
max = 0.833

# release 3.0's 7,162.6 um2 of standard cells (r36) with about 6% for the sizing, Vt swaps and register copies that a
# 9% faster clock takes and for stage margins fitted on builds made with them: 7,162.6 x 1.06 = 7,592, rounded up
[[goal]]
figure = "cell_area_um2"
max = 7600

# release 3.0's standard-cell goal of 15.3 mW scaled by 1.2/1.1, since the bench's activity is per cycle and dynamic
# power follows the clock: 15.3 x 1.2 / 1.1 = 16.69, rounded up
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.7

# the cell goal, the macros' Liberty power of r36 (36.9 mW) scaled the same way (40.25 mW), and the fixed 24.0 mW
# that sign-off adds for the ten macros whatever the clock, which is not scaled, so that extra macro power cannot
# hide under the total: 16.7 + 40.25 + 24.0 = 80.95, rounded up
[[goal]]
figure = "power_mw"
max = 81.0
