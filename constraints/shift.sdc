# are in scan shift, with both clocks from the tester at 20 MHz
set clk_period 50.0
set pclk_period 50.0
set stream_budget [expr {0.2 * $clk_period}]
set result_budget [expr {0.2 * $clk_period}]
source [file join [file dirname [info script]] clocks.tcl]

# Scan on
# The tester holds scan_en and scan_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] interfaces.tcl]
