# Clock legs and insertion delay of clk at ss_100C_1v60, one corner loaded, for the record in this folder.
# Run from a checkout whose build/ holds the views:
#   DB=<database> PARASITICS=placement|global_routing|<SPEF file> [CLK_LAYER=met3|met4] openroad -exit legs.tcl
source flow/are/settings.tcl
source flow/lib/kit.tcl
source flow/lib/flow.tcl
set_thread_count 1
define_corners ss_100C_1v60
read_liberty [kit_cell_lib ss_100C_1v60]
foreach master $sram_masters {
    read_liberty [kit_sram_lib $master]
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $kit_platform/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer [expr {[info exists ::env(CLK_LAYER)] ? $::env(CLK_LAYER) : "met4"}]
flow_set_layers
set_propagated_clock [all_clocks]
switch -- $::env(PARASITICS) {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    default {read_spef $::env(PARASITICS)}
}
foreach leg {channel0 channel1 channel2 spine south west} {
    set pin [get_pins clk_leg_$leg/X]
    set net [get_nets -of_objects $pin]
    puts [format "leg %-9s slew %.3f ns, %d pins" $leg [get_property $pin slew_max_rise] \
        [llength [get_pins -of_objects $net]]]
}
report_net -digits 3 [get_full_name [get_nets -of_objects [get_pins clk_leg_channel1/X]]]
set low 1e9
set high -1e9
foreach pin [concat [all_registers -clock [get_clocks clk] -clock_pins] [get_pins -hierarchical */clk0] \
        [get_pins -hierarchical */clk1]] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *clkbuf* $ref] || [string match *sdlclkp* $ref]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    if {$arrival < $low} {
        set low $arrival
        set low_pin [get_full_name $pin]
    }
    if {$arrival > $high} {
        set high $arrival
        set high_pin [get_full_name $pin]
    }
}
puts [format "clk insertion %.3f ns at %s to %.3f ns at %s, skew %.3f ns" $low $low_pin $high $high_pin \
    [expr {$high - $low}]]
