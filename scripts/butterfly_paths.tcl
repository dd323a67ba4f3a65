# Worst path into each register stage of the butterfly pipeline, at the slow corner after a trial repair
source flow/are/settings.tcl
source flow/lib/flow.tcl

set out $::env(REPORT_DIR)
set database [expr {[info exists ::env(REPORT_DATABASE)] ? $::env(REPORT_DATABASE) : "$build_dir/scan_stitch.odb"}]
file mkdir $out
set_thread_count $threads
flow_read_liberty
read_db $database
flow_read_sdc $sdc_file
flow_set_rc
flow_set_layers
repair_design
estimate_parasitics -placement

# Stages by register name, edge 1 being the capture flops of the working banks
set stages {
    1 {u_bank?.p1_rdata*}
    2 {u_xform/*u_bfly*/a_re_2* u_xform/*u_bfly*/a_im_2* u_xform/*u_bfly*/b_re_2* u_xform/*u_bfly*/b_im_2* u_xform/*u_bfly*/cosine_digits_2* u_xform/*u_bfly*/sine_digits_2*}
    3 {u_xform/*u_bfly*/t_re_sum_3* u_xform/*u_bfly*/t_re_carry_3* u_xform/*u_bfly*/t_im_sum_3* u_xform/*u_bfly*/t_im_carry_3* u_xform/*u_bfly*/a_re_3* u_xform/*u_bfly*/a_im_3*}
    4 {u_xform/*u_bfly*/top_4* u_xform/*u_bfly*/bottom_4*}
    5 {u_xform/*u_bfly*/*square_sum_5* u_xform/*u_bfly*/*square_carry_5*}
    6 {u_xform/bank_p0_wdata*}
}
set channel [open $out/butterfly_stages.txt w]
puts $channel "edge  registers  worst setup slack (ns) at ss_100C_1v60, func"
foreach {edge patterns} $stages {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
                lappend pins {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
                break
            }
        }
    }
    if {![llength $pins]} {
        error "butterfly_paths: edge $edge matches no register"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -corner ss_100C_1v60] 0]
    puts $channel [format "%4d  %9d  %8.3f" $edge [llength $pins] [get_property $path slack]]
    report_checks -to $pins -path_delay max -corner ss_100C_1v60 -format full > $out/butterfly_edge$edge.txt
}
close $channel
