# are in functional operation
set clk_period 12.5
set pclk_period 40.0
set stream_budget 5.0
set result_budget 5.6
source [file join [file dirname [info script]] clocks.tcl]

# Scan off
# The system holds scan_en and scan_mode low outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] interfaces.tcl]
