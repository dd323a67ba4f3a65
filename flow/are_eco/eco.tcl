# are_eco: the bright-target rule added to the routed base
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/finish.tcl
source flow/lib/route.tcl
source flow/lib/clear.tcl
source flow/are_eco/leaves.tcl
package require json

set eco_dir [expr {[info exists ::env(ARE_ECO_DIR)] ? $::env(ARE_ECO_DIR) : "build/are_eco"}]
set base_dir $build_dir
set route_rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]

set ::clock_tree_built 1
set_thread_count $threads
flow_read_liberty
read_db $base_dir/final.odb
flow_read_sdc $sdc_file
flow_set_rc
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
flow_set_layers

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "eco: no instance $name in the base"
    }
    return $inst
}

proc eco_pin_net {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "eco: $inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

proc eco_q {register} {
    return [eco_pin_net $register Q]
}

# Base instances and places, for the report of what moved, and the base nets
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set base_nets [dict create]
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}

# Fill gives way to the new cells and is placed again after the route.
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
remove_fillers

# Access-state code of DECODE
# Synthesis recodes the register file's access state one-hot, and its log gives the place of each code.
set synth_log $base_dir/logs/synth.log
if {![file exists $synth_log]} {
    flow_fail "eco: $synth_log is missing"
}
set decode_place ""
set source [open $synth_log r]
set in_recode 0
while {[gets $source line] >= 0} {
    if {[string match {Recoding FSM*access_state*are_regs*} $line]} {
        set in_recode 1
    } elseif {$in_recode && [regexp {^\s+001 -> ([-1]+)$} $line -> code]} {
        set decode_place [expr {[string length $code] - 1 - [string first 1 $code]}]
        break
    } elseif {$in_recode && ![regexp {^\s+[01]+ -> } $line] && ![string match {*mapping*} $line]} {
        set in_recode 0
    }
}
close $source
if {$decode_place eq ""} {
    flow_fail "eco: $synth_log gives no one-hot code of the DECODE state"
}
puts "eco: DECODE is access_state bit $decode_place"

# Base nets of the gates' inputs
set port_nets [dict create]
dict set port_nets decode 0 [eco_q "u_regs/access_state\\\[$decode_place\\\]_reg"]
dict set port_nets request_write 0 [eco_q u_regs/request_write_reg]
dict set port_nets busy 0 [eco_q u_seq/busy_reg]
for {set bit 0} {$bit < 10} {incr bit} {
    dict set port_nets request_word $bit [eco_q "u_regs/request_word\\\[$bit\\\]_reg"]
}
for {set bit 0} {$bit < 6} {incr bit} {
    set field [expr {16 + $bit}]
    dict set port_nets request_data $bit [eco_q "u_regs/request_data\\\[$field\\\]_reg"]
    dict set port_nets rdata_base $bit [eco_pin_net "u_regs/apb_rdata\\\[$field\\\]_reg" D]
}
for {set bit 0} {$bit < 24} {incr bit} {
    dict set port_nets line_sum $bit [eco_q "u_corr/line_sum\\\[$bit\\\]_reg"]
}
set acc_write [$block findNet u_corr/acc_write]
if {$acc_write eq "NULL"} {
    flow_fail "eco: no net u_corr/acc_write in the base"
}
dict set port_nets acc_write_base 0 $acc_write

# New flip-flops
# Six exponent flip-flops and the line test register, each with new nets on D and Q. Their clock, reset,
# scan enable and scan chain place come with their leaf below.
set flop_master [$db findMaster sky130_fd_sc_hd__sdfrtp_1]
set added {}
set flops {}
proc eco_flop {name d_name q_name} {
    set flop [odb::dbInst_create $::block $::flop_master $name]
    set q [odb::dbNet_create $::block $q_name]
    set d [odb::dbNet_create $::block $d_name]
    [$flop findITerm Q] connect $q
    [$flop findITerm D] connect $d
    lappend ::added $flop
    lappend ::flops $flop
    return [list $flop $d $q]
}
for {set bit 0} {$bit < 6} {incr bit} {
    lassign [eco_flop "u_regs/cfg_bright_exp\\\[$bit\\\]_reg" "u_regs/cfg_bright_exp_next\\\[$bit\\\]" \
        "cfg_bright_exp\\\[$bit\\\]"] flop d q
    dict set port_nets bright_exp $bit $q
    dict set port_nets bright_exp_next $bit $d
}
lassign [eco_flop u_corr/line_excluded_reg u_corr/line_bright u_corr/line_excluded] flop d q
dict set port_nets line_excluded 0 $q
dict set port_nets line_bright 0 $d

# Clock leaves of the new flip-flops
# Each new flip-flop takes free sites within the span of an existing clock leaf and joins that leaf as one more
# sink, so that the tree gains no buffer and no pin but the new sink. The leaf clocks flip-flops of the same
# clock, clock gates and polarity as the flip-flop's neighbour in the RTL (the CTRL register's other fields for
# the exponent, the line sum for the line test), with the same reset and scan enable; the new flip-flop takes
# the reset and scan enable nets of the leaf's flip-flop nearest to it, and enters that flip-flop's scan chain
# just ahead of it. The place is the free stretch nearest the flip-flop's data: for an exponent bit, the middle
# of its write data and read data registers, the CTRL register's bit 0 of MAX_ITER and the line sum's bit 0;
# for the line test, the line sum's bit 0. A place is taken where it lies within the leaf's span (the box of its
# driver and sinks, 10 um wider on each side) and within 25 um of one of its sinks, one new flip-flop to a leaf,
# on a leaf whose clock pins' slew at ss_100C_1v60 on the placement estimate is at most eco_leaf_slew_ns.
set eco_leaf_margin [flow_dbu 10.0]
set eco_leaf_reach [flow_dbu 25.0]
set eco_leaf_slew_ns 0.15
set chain_members [dict create]
set chains_in [open $base_dir/scan_chains.txt r]
while {[gets $chains_in line] >= 0} {
    foreach member [lrange $line 3 end] {
        dict set chain_members $member [lindex $line 1]
    }
}
close $chains_in
estimate_parasitics -placement
set leaf_slews [dict create]
proc eco_leaf_slew {name} {
    if {![dict exists $::leaf_slews $name]} {
        set slew 0.0
        foreach iterm [[$::block findNet $name] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
        }
        dict set ::leaf_slews $name $slew
    }
    return [dict get $::leaf_slews $name]
}
proc eco_leaf_slew_ok {name} {
    return [expr {[eco_leaf_slew $name] <= $::eco_leaf_slew_ns}]
}
proc eco_centre {names} {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        set box [[eco_inst $name] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}
set flop_width [$flop_master getWidth]
set flop_height [$flop_master getHeight]
set stretches [leaves_free_stretches $flop_width]
puts "eco: [llength $stretches] free stretches of at least [format %.2f [flow_um $flop_width]] um"
set neighbours [dict create]
set targets [dict create]
for {set bit 0} {$bit < 6} {incr bit} {
    set field [expr {16 + $bit}]
    dict set neighbours [lindex $flops $bit] u_regs/cfg_max_iter\\\[0\\\]_reg
    dict set targets [lindex $flops $bit] [eco_centre [list "u_regs/request_data\\\[$field\\\]_reg" \
        "u_regs/apb_rdata\\\[$field\\\]_reg" u_regs/cfg_max_iter\\\[0\\\]_reg u_corr/line_sum\\\[0\\\]_reg]]
}
dict set neighbours [lindex $flops 6] u_corr/line_sum\\\[0\\\]_reg
dict set targets [lindex $flops 6] [eco_centre [list u_corr/line_sum\\\[0\\\]_reg]]
set leaf_sets [dict create]
set used {}
set chain_entries {}
foreach flop $flops {
    set neighbour [dict get $neighbours $flop]
    if {![dict exists $leaf_sets $neighbour]} {
        dict set leaf_sets $neighbour [leaves_of [eco_inst $neighbour] $chain_members]
        puts "eco: [dict size [dict get $leaf_sets $neighbour]] clock leaves share the clock, reset and scan\
            enable of $neighbour"
    }
    set target [dict get $targets $flop]
    set choice [leaves_choose [dict get $leaf_sets $neighbour] stretches $flop_width $flop_height $target \
        $eco_leaf_margin $eco_leaf_reach $used eco_leaf_slew_ok]
    if {![llength $choice]} {
        flow_fail "eco: no free place within an existing clock leaf for [$flop getName]"
    }
    lassign $choice leaf sink x y orient
    lappend used $leaf
    foreach pin {CLK RESET_B SCE} {
        [$flop findITerm $pin] connect [eco_pin_net [$sink getName] $pin]
    }
    set sink_scd [$sink findITerm SCD]
    set scan_in [$sink_scd getNet]
    if {$scan_in eq "NULL"} {
        flow_fail "eco: [$sink getName] has no scan input"
    }
    [$flop findITerm SCD] connect $scan_in
    $sink_scd disconnect
    $sink_scd connect [[$flop findITerm Q] getNet]
    lappend chain_entries [$sink getName] [list $flop]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lassign $target tx ty
    puts [format "eco: %s on leaf %s (slew %.3f ns) beside %s, %.1f um from its target" [$flop getName] $leaf \
        [eco_leaf_slew $leaf] [$sink getName] \
        [flow_um [expr {abs($x + $flop_width / 2 - $tx) + abs($y + $flop_height / 2 - $ty)}]]]
}

# Read data of the exponent, and the accumulate enable after the line test
for {set bit 0} {$bit < 6} {incr bit} {
    set field [expr {16 + $bit}]
    set net [odb::dbNet_create $block "u_regs/apb_rdata_next\\\[$field\\\]"]
    set d_pin [[eco_inst "u_regs/apb_rdata\\\[$field\\\]_reg"] findITerm D]
    $d_pin disconnect
    $d_pin connect $net
    dict set port_nets rdata_next $bit $net
}
set acc_write_kept [odb::dbNet_create $block u_corr/acc_write_kept]
foreach iterm [$acc_write getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $acc_write_kept
    }
}
dict set port_nets acc_write 0 $acc_write_kept

# Gates
# Each cell of the mapped netlist becomes an instance, its ports' bits take the nets above, and its own
# nets are made new.
set gates_file $eco_dir/gates.json
set source [open $gates_file r]
set gates [dict get [json::json2dict [read $source]] modules are_bright_gates]
close $source
set bit_nets [dict create]
dict for {port info} [dict get $gates ports] {
    set place 0
    foreach bit [dict get $info bits] {
        if {![dict exists $port_nets $port $place]} {
            flow_fail "eco: port $port bit $place of the gates has no net"
        }
        if {![string is integer -strict $bit]} {
            flow_fail "eco: port $port bit $place of the gates is the constant $bit"
        }
        if {[dict exists $bit_nets $bit]} {
            flow_fail "eco: port $port bit $place of the gates is joined to another port"
        }
        dict set bit_nets $bit [dict get $port_nets $port $place]
        incr place
    }
}
set gate_count 0
dict for {cell info} [dict get $gates cells] {
    set master [$db findMaster [dict get $info type]]
    if {$master eq "NULL"} {
        flow_fail "eco: no master [dict get $info type]"
    }
    set inst [odb::dbInst_create $block $master "u_corr/eco_bright_$gate_count"]
    incr gate_count
    lappend added $inst
    dict for {pin bits} [dict get $info connections] {
        set bit [lindex $bits 0]
        if {![string is integer -strict $bit]} {
            flow_fail "eco: $cell pin $pin is the constant $bit"
        }
        if {![dict exists $bit_nets $bit]} {
            dict set bit_nets $bit [odb::dbNet_create $block "u_corr/eco_bright_net_$bit"]
        }
        [$inst findITerm $pin] connect [dict get $bit_nets $bit]
    }
}
global_connect
puts "eco: [llength $added] cells added, $gate_count of them gates"

# Placement
# The new flip-flops keep their places on their leaves. Each gate starts at the mean place of the cells that it
# connects to, a few times over so that gates between new cells follow them. The gates are then legalized with
# every base cell and the new flip-flops locked.
proc eco_mean_place {inst placed} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} {
                continue
            }
            lassign [dict get $placed [$cell getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc eco_legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {([dict exists $::base_places [$inst getName]] || $inst in $::flops) && \
                [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {$inst in $flops} {
            continue
        }
        set place [eco_mean_place $inst $placed]
        if {[llength $place]} {
            dict set placed [$inst getName] $place
        }
    }
}
foreach inst $added {
    if {$inst in $flops} {
        continue
    }
    if {![dict exists $placed [$inst getName]]} {
        flow_fail "eco: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}
eco_legalize
set moved 0
foreach inst $added {
    if {$inst in $flops} {
        continue
    }
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts "eco: new cells legalized, at most [format %.1f [flow_um $moved]] um from their start"

# Repair of the new nets
# The mapped gates are the smallest that do the function, and the line test's output runs from the line
# sum to the accumulate enable's loads. Every base net is left alone, and so is every base cell but the
# loads of new nets, which the resizer must be able to move to a buffer. Only the new gates are then sized
# and only the new nets buffered for the SDC's slew and capacitance limits; the new flip-flops keep their
# size and place on their leaves. The final check below fails if a base cell changed.
proc eco_new_load {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![dict exists $::base_nets [$net getName]]} {
            return 1
        }
    }
    return 0
}

proc eco_base_untouched {flag} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_places [$inst getName]] && ![eco_new_load $inst]} {
            $inst setDoNotTouch $flag
        }
    }
    foreach net [$::block getNets] {
        if {[dict exists $::base_nets [$net getName]]} {
            $net setDoNotTouch $flag
        }
    }
    foreach flop $::flops {
        $flop setDoNotTouch $flag
    }
}
eco_base_untouched 1
estimate_parasitics -placement
repair_design
eco_legalize
eco_base_untouched 0

set added {}
set touched [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
puts "eco: [llength $added] cells added after the repair of the new nets"
estimate_parasitics -placement
puts "eco: line test and accumulate enable, placement wires:"
report_checks -path_delay max -to [get_pins u_corr/line_excluded_reg/D] -format end
report_checks -path_delay max -through [get_nets u_corr/acc_write_kept] -format end

# Route
# Each net whose pins changed loses its wires, and the detailed router routes it again in guides of its own.
# A new net's guides cover its pins' box, and a base net keeps the global route's guides and gets a box from
# each new pin to the nearest base pin. The global router is left out: in the crowded logic it sent the new
# nets round the overflow, and a three-pin net of the line test within 80 um got wires 200 um away and
# 240 fF. The router's first round routes the nets, and the next ones work round the markers near them.
flow_guide_grid

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set new_cells {}
    set base_cells {}
    foreach iterm [$net getITerms] {
        if {[dict exists $base_places [[$iterm getInst] getName]]} {
            lappend base_cells [flow_pin_cell $iterm]
        } else {
            lappend new_cells [flow_pin_cell $iterm]
        }
    }
    if {![dict exists $base_nets [$net getName]]} {
        if {[llength [$net getBTerms]]} {
            flow_fail "eco: the new net [$net getName] reaches a port"
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        flow_guide_box $net [concat $new_cells $base_cells]
        foreach cell [concat $new_cells $base_cells] {
            flow_guide_pin $net $cell
        }
        continue
    }
    foreach cell $new_cells {
        set box [list $cell]
        set distance inf
        foreach base $base_cells {
            set d [expr {abs([lindex $base 0] - [lindex $cell 0]) + abs([lindex $base 1] - [lindex $cell 1])}]
            if {$d < $distance} {
                set distance $d
                set box [list $cell $base]
            }
        }
        flow_guide_box $net $box
        flow_guide_pin $net $cell
    }
}
puts "eco: [dict size $touched] nets routed again"
set drc_report $eco_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter [expr {$route_rounds - 1}] -verbose 1
global_connect

# Clearing round: the own GDS checks on the route, diodes and a route again round their misses
# (flow/lib/clear.tcl), up to CLEAR_PASSES passes, each up to the router's round CLEAR_ROUTE_ROUNDS
# (flow/are_back.mk)
set clear_route_rounds [expr {[info exists ::env(CLEAR_ROUTE_ROUNDS)] ? $::env(CLEAR_ROUTE_ROUNDS) : 1}]
set clear_passes [expr {[info exists ::env(CLEAR_PASSES)] ? $::env(CLEAR_PASSES) : 3}]
set cleared [flow_clear eco $eco_dir/clear $clear_route_rounds $clear_passes]
puts "eco: $cleared nets routed again round the GDS checks' misses"

# Fill and checks
filler_placement $fill_masters
global_connect
set failures [flow_final_failures]
set base_moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && ![string match *__fill_* [lindex [dict get $base_places $name] 0]] && \
            [dict get $base_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr base_moved
    }
}
puts "eco: $base_moved base cells moved or changed"
if {$base_moved} {
    lappend failures "$base_moved base cells moved or changed"
}
if {[llength $failures]} {
    write_db $eco_dir/final-failed.odb
    flow_fail "eco: [join $failures {, }]"
}
puts "eco: [check_antennas] antenna violations"

# Scan chains with the new flip-flops ahead of the base flip-flops whose chain places they took
set chains_in [open $base_dir/scan_chains.txt r]
set chains_out [open $eco_dir/scan_chains.txt w]
set found 0
while {[gets $chains_in line] >= 0} {
    lassign $line chain clock count
    set members [lrange $line 3 end]
    foreach {entry entry_flops} $chain_entries {
        set at [lsearch -exact $members [[eco_inst $entry] getName]]
        if {$at >= 0} {
            set members [linsert $members $at {*}[lmap flop $entry_flops {$flop getName}]]
            incr found
        }
    }
    puts $chains_out [list $chain $clock [llength $members] {*}$members]
}
close $chains_in
close $chains_out
if {$found != [llength $chain_entries] / 2} {
    flow_fail "eco: a new flip-flop's place is in no scan chain of $base_dir/scan_chains.txt"
}

# Boxes of the change's picture, for flow/are/picture.py
set channel [open $eco_dir/eco_boxes.txt w]
puts $channel "die [join [lmap value [flow_box_um [$block getDieArea]] {format %.2f $value}]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *__fill_* [$master getName]] || [$master getName] eq $kit_tap_master} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $base_places [$inst getName]]} {
        set kind cell
    } else {
        set kind eco
    }
    puts $channel "$kind [join [lmap value [flow_box_um [$inst getBBox]] {format %.2f $value}]]"
}
close $channel

# Final views
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_masters $eco_dir/final.v
puts "eco: final database, DEF, netlist and scan chains written"
