# Rastatt-PQD derivative pqd_tall: the specification's limits for the flat block in its 2:1 outline
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

# clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# input stream, north edge; the decompressor abuts
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# output stream, south edge; the aggregation engine is across a channel
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# APB3 control port
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_values_per_cycle"
min = 4.0

# outline 2:1, long edges west and east, from 52% starting utilization: the first synthesis's 5,941 um2 of cells and
# the macros' 6,180 um2 give a core of about 23,310 um2 and a die of about 109.5 x 219 um, 24,000 um2 within 1%
[[goal]]
figure = "die_area_um2"
min = 23760
max = 24240
