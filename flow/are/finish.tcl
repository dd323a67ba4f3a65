# are: fill, final checks and the final database, DEF and netlist
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/finish.tcl

set ::clock_tree_built 1
flow_open fix
set block [ord::get_db_block]

# Fill
# Plain fill cells only, since decap cells placed after routing can break spacing to the wires.
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_masters
global_connect

# Final checks
set failures [flow_final_failures]
if {[llength $failures]} {
    write_db $build_dir/final-failed.odb
    flow_fail "finish: [join $failures {, }]"
}

# Nets that still break an antenna rule after the repair stage, counted here and judged at sign-off
puts "finish: [check_antennas] antenna violations"

# Final views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_masters $build_dir/final.v
puts "finish: final database, DEF and netlist written"
