# the core clock's period, set once in the design's description
source [file join [file dirname [info script]] core_period.tcl]

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# margins of the limits
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en and scan_mode are held high while the chains shift, so the scan muxes pass scan data and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# streams and core reset: 3.0 ns on the core clock
set core_in [get_ports {core_rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set core_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tkeep[*] m_axis_tlast}]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# chains 0 to 7 shift on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# apb port and reset: 3.0 ns like every other port in shift, because apb_rst_n also gates the apb outputs
# through logic, and the functional 5.0 ns on both sides would leave that path no time
set apb_in [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 3000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 3000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# chain 8 shifts on the apb clock
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# apb to core handshake
# every crossing of a single bit enters the other domain at a two-flop synchronizer's first flop, and the functional
# bounds are kept while they shift; the synchronizers of the units sit one level down, the reset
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
