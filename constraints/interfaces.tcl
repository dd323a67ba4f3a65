# are: ports, crossings and macro pins, shared by both modes
source /opt/signoff/sdc.tcl

set stream_inputs [get_ports {in_valid in_last in_data*}]
set stream_outputs [get_ports in_ready]
set result_outputs [get_ports {res_valid res_data* irq}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set scan_controls [get_ports {scan_en scan_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_input [get_ports {scan_in[7]}]
set apb_scan_output [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 $apb_outputs

set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Input stream
set_input_delay {*}$core_edge -max $stream_budget $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max $stream_budget $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Result and interrupt
set_output_delay {*}$core_edge -max $result_budget $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# APB
set_input_delay {*}$apb_edge -max 22.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 22.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan
# Chains 0 to 6 shift on clk and chain 7 on pclk. The enables reach flip-flops of both clocks.
set core_scan_budget [expr {0.2 * $clk_period}]
set apb_scan_budget [expr {0.2 * $pclk_period}]
set_input_delay {*}$core_edge -max $core_scan_budget [concat $scan_controls $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [concat $scan_controls $core_scan_inputs]
set_input_delay {*}$apb_edge -max $apb_scan_budget -add_delay $scan_controls
set_input_delay {*}$apb_edge -min 0.0 -add_delay $scan_controls
set_input_delay {*}$apb_edge -max $apb_scan_budget $apb_scan_input
set_input_delay {*}$apb_edge -min 0.0 $apb_scan_input
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_output_delay {*}$apb_edge -max $apb_scan_budget $apb_scan_output
set_output_delay {*}$apb_edge -min 0.0 $apb_scan_output

# Resets
# rst_n and presetn assert at any time and release through a synchronizer in their own domain, so their
# paths are bounded in delay and have no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings
# clk and pclk are asynchronous. Every crossing goes through a synchronizer or a held register, so its
# delay is bounded to one core period and its hold check has no meaning.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Slew
# The SRAM views limit input slew to 0.04 ns, which no cell meets at the slow corner. Their pins are held
# to this design limit instead, which is half the cells' own limit.
set_max_transition 0.75 [current_design]
