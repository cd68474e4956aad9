# the core clock's period, set once in the design's description
source [file join [file dirname [info script]] core_period.tcl]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# margins of the limits
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en and scan_mode are held low in functional operation, so test muxes and reset bypasses are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tkeep[*] m_axis_tlast}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so their delays get twice the cells' derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# west input stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 360 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# east output stream
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tkeep[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max 450 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# apb port
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# resets
# both resets are asserted asynchronously and read only by reset synchronizers and the port gates, so they get a
# bound in place of a clocked check, and no hold check. core_rst_n has no budget of its own, so its delay counts
# from the ideal clock edge: timed from the clock's mean arrival it lost 214 ps that no source of an asynchronous
# reset has to spend
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# apb_rst_n keeps the apb budget, and its gate on the apb outputs has that budget on both sides, which fills the
# apb period, so its bound adds one core period for the gate and its wires
set_input_delay {*}$apb_outside -max 5000 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
set_max_delay [expr {10000 + $core_period}] -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# apb to core handshake
# every crossing of a single bit enters the other domain at a two-flop synchronizer's first flop, and one core period
# leaves the second flop a full cycle to settle; the synchronizers of the units sit one level down, the reset
# synchronizers at the top
set sync_first [get_pins *.u_*_sync.stage_first*/D]
set_max_delay $core_period -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first

# apb_psel and apb_penable also reach core synchronizers straight from their ports, so their bound adds the apb
# input budget
set_max_delay [expr {5000 + $core_period}] -ignore_clock_latency -from [get_ports {apb_psel apb_penable}] -to $sync_first

# address and write data stand still while the request is high, and the core captures them two cycles after the
# request crosses, so one core period bounds them with a cycle to spare
set request_held [get_cells {u_apb.request_address* u_apb.request_write*}]
set_max_delay $core_period -ignore_clock_latency -from $request_held -to [get_clocks core_clk]
set_false_path -hold -from $request_held -to [get_clocks core_clk]

# the response stands still while the acknowledge is high, and the apb side reads it two of its cycles after the
# acknowledge crosses
set response_held [get_cells {u_core_regs.response_data* u_core_regs.response_error*}]
set_max_delay $core_period -ignore_clock_latency -from $response_held -to [get_clocks apb_clk]
set_false_path -hold -from $response_held -to [get_clocks apb_clk]

# scan ports
# scan_in and scan_out carry no functional data: scan_in is read only through the scan muxes, which scan_en holds
# off, and scan_out only shows the chains; their delays, on the clock of each chain, keep check_setup complete
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside 0 $core_scan_in
set_output_delay {*}$core_outside 0 $core_scan_out
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[8]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
