# Synchronizer stages of the synthesized netlist, first stage first
# Flattening leaves no module names in the database, so the kept wrappers are read here from the netlist.
source flow/are/settings.tcl
source flow/lib/kit.tcl

read_liberty [kit_cell_lib $synth_corner]
foreach master $sram_masters {
    read_liberty [kit_sram_lib $master]
}
read_verilog $build_dir/synth.v
link_design $design

proc pin_net {cell pin} {
    set found [get_pins -quiet [get_full_name $cell]/$pin]
    if {![llength $found]} {
        return ""
    }
    set net [get_nets -quiet -of_objects $found]
    return [expr {[llength $net] ? [get_full_name $net] : ""}]
}

set channel [open $build_dir/synchronizers.txt w]
set count 0
foreach pattern $scan_synchronizer_modules {
    foreach wrapper [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
        set stages {}
        foreach cell [get_cells [get_full_name $wrapper]/*] {
            if {[dict exists $kit_scan_twins [get_property $cell ref_name]]} {
                dict set stages [get_full_name $cell] [list [pin_net $cell D] [pin_net $cell Q]]
            }
        }
        if {[dict size $stages] < 2} {
            puts stderr "synchronizers: [get_full_name $wrapper] has [dict size $stages] flip-flops"
            exit 1
        }

        # First stage: its D comes from outside the wrapper
        set outputs [lmap {name nets} $stages {lindex $nets 1}]
        set order {}
        dict for {name nets} $stages {
            if {[lindex $nets 0] ni $outputs} {
                lappend order $name
            }
        }
        if {[llength $order] != 1} {
            puts stderr "synchronizers: [get_full_name $wrapper] has no single first stage"
            exit 1
        }
        while {[llength $order] < [dict size $stages]} {
            set last_q [lindex [dict get $stages [lindex $order end]] 1]
            set next ""
            dict for {name nets} $stages {
                if {[lindex $nets 0] eq $last_q && $name ni $order} {
                    set next $name
                }
            }
            if {$next eq ""} {
                puts stderr "synchronizers: [get_full_name $wrapper] is not one chain of flip-flops"
                exit 1
            }
            lappend order $next
        }
        puts $channel $order
        incr count
    }
}
close $channel
puts "synchronizers: $count found"
