# are_eco: the bright-target rule added to the routed base
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/finish.tcl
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

# Exponent flip-flops
# They share the clock leaf, reset and scan enable of the CTRL register's other fields, and enter that
# register's scan chain just ahead of its first flip-flop.
set neighbour u_regs/cfg_max_iter\\\[0\\\]_reg
set flop_master [$db findMaster sky130_fd_sc_hd__sdfrtp_1]
set added {}
set scan_in [eco_pin_net $neighbour SCD]
set flops {}
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [odb::dbInst_create $block $flop_master "u_regs/cfg_bright_exp\\\[$bit\\\]_reg"]
    lappend added $flop
    lappend flops $flop
    set q [odb::dbNet_create $block "cfg_bright_exp\\\[$bit\\\]"]
    set d [odb::dbNet_create $block "u_regs/cfg_bright_exp_next\\\[$bit\\\]"]
    [$flop findITerm Q] connect $q
    [$flop findITerm D] connect $d
    foreach pin {CLK RESET_B SCE} {
        set net [eco_pin_net $neighbour $pin]
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCD] connect $scan_in
    set scan_in $q
    dict set port_nets bright_exp $bit $q
    dict set port_nets bright_exp_next $bit $d
}
set neighbour_scd [[eco_inst $neighbour] findITerm SCD]
$neighbour_scd disconnect
$neighbour_scd connect $scan_in
set chain_entries [list $neighbour $flops]

# Line test register
# It shares the clock leaf, reset and scan enable of the line sum, and enters the line sum's scan chain just
# ahead of its bit 0.
set sum_neighbour u_corr/line_sum\\\[0\\\]_reg
set flop [odb::dbInst_create $block $flop_master u_corr/line_excluded_reg]
lappend added $flop
lappend flops $flop
set q [odb::dbNet_create $block u_corr/line_excluded]
set d [odb::dbNet_create $block u_corr/line_bright]
[$flop findITerm Q] connect $q
[$flop findITerm D] connect $d
foreach pin {CLK RESET_B SCE SCD} {
    [$flop findITerm $pin] connect [eco_pin_net $sum_neighbour $pin]
}
set sum_scd [[eco_inst $sum_neighbour] findITerm SCD]
$sum_scd disconnect
$sum_scd connect $q
dict set port_nets line_excluded 0 $q
dict set port_nets line_bright 0 $d
lappend chain_entries $sum_neighbour [list $flop]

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
# The exponent flip-flops start at the middle of their clock leaf's sinks, so that the leaf keeps its
# length. Each gate starts at the mean place of the cells that it connects to, a few times over so that
# gates between new cells follow them. The new cells are then legalized with every base cell locked.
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
        if {[dict exists $::base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach flop $flops {
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $placed [[$iterm getInst] getName]]} {
            lassign [dict get $placed [[$iterm getInst] getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
    }
    dict set placed [$flop getName] [list [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]]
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
    if {![dict exists $placed [$inst getName]]} {
        flow_fail "eco: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}
eco_legalize
set moved 0
foreach inst $added {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts "eco: new cells legalized, at most [format %.1f [flow_um $moved]] um from their start"

# Repair of the new nets
# The mapped gates are the smallest that do the function, and the line test's output runs from the line
# sum to the accumulate enable's loads. Every base net is left alone, and so is every base cell but the
# loads of new nets, which the resizer must be able to move to a buffer. Only the new cells are then sized
# and only the new nets buffered for the SDC's slew and capacitance limits; the final check below fails
# if a base cell changed.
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
}
eco_base_untouched 1
estimate_parasitics -placement
repair_design
eco_legalize
eco_base_untouched 0

# Clock leaves of the exponent flip-flops
# The legalizer spreads the new flip-flops over the crowded rows around their leaf: on the CTRL register's leaf
# they put 14 clock pins over the clock slew limit (runs/eco_02: 240.7 ps), and one leaf buffer of their own at
# their middle still left 212 ps on 6 pins, with one flip-flop 270 um away (runs/eco_03, first run). They take
# leaf buffers of their own, of the leaf driver's master, one for each group of flip-flops within 60 um of the
# group's first, at the group's middle, after the new cells' last legalization, under one more buffer on the
# same branch net as that leaf.
set exp_flops [lrange $flops 0 5]
set leaf_net [[[lindex $exp_flops 0] findITerm CLK] getNet]
set leaf_driver NULL
foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
if {$leaf_driver eq "NULL"} {
    flow_fail "eco: the clock leaf [$leaf_net getName] has no driver"
}
set branch_net NULL
foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set branch_net [$iterm getNet]
    }
}
if {$branch_net eq "NULL"} {
    flow_fail "eco: the clock leaf driver [$leaf_driver getName] has no input net"
}
set leaf_master [$leaf_driver getMaster]
set group_reach [flow_dbu 60.0]
set groups {}
foreach flop $exp_flops {
    lassign [$flop getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex [lindex $groups $index] 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
            set group [lindex $groups $index]
            lappend group [list $x $y $flop]
            lset groups $index $group
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list [list $x $y $flop]]
    }
}
# The group leaves hang from one buffer of their own on the branch net, at the middle of all six flip-flops, so
# that the branch gains one pin and not one for each group: with a pin for each of five groups spread over the
# rows, the branch's extra wire made its other leaves later, and the CTRL leaf's port registers moved 0.2 ns
# off the mean (runs/eco_04).
# A clock buffer of the leaf driver's master, its input on one net and its output on a new clock net
proc eco_clock_buffer {name input_net} {
    set buffer [odb::dbInst_create $::block $::leaf_master $name]
    set output_net [odb::dbNet_create $::block ${name}_net]
    $output_net setSigType CLOCK
    foreach mterm [$::leaf_master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$buffer findITerm [$mterm getName]] connect $input_net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            [$buffer findITerm [$mterm getName]] connect $output_net
        }
    }
    return [list $buffer $output_net]
}
lassign [eco_clock_buffer clk_eco_bright_exp_root $branch_net] exp_root exp_root_net
set sum_x 0
set sum_y 0
foreach flop $exp_flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
$exp_root setLocation [expr {$sum_x / 6}] [expr {$sum_y / 6}]
$exp_root setPlacementStatus PLACED
set index 0
foreach group $groups {
    lassign [eco_clock_buffer clk_eco_bright_exp_$index $exp_root_net] exp_leaf exp_net
    set sum_x 0
    set sum_y 0
    foreach member $group {
        lassign $member x y flop
        set clk_pin [$flop findITerm CLK]
        $clk_pin disconnect
        $clk_pin connect $exp_net
        incr sum_x $x
        incr sum_y $y
    }
    $exp_leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $exp_leaf setPlacementStatus PLACED
    puts "eco: exponent flip-flop leaf [$exp_leaf getName] ([$leaf_master getName]) for [llength $group] flip-flops"
    incr index
}
global_connect
eco_legalize
puts "eco: exponent flip-flops on $index leaves of their own under [$exp_root getName] from [$branch_net getName], beside [$leaf_driver getName]"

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
set tech [[ord::get_db] getTech]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set pin_layer [$tech findLayer li1]
set guide_layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]

proc eco_pin_cell {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $::gcell * $::gcell}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $::gcell * $::gcell}]
    return [list $x $y]
}

proc eco_guide_box {net cells} {
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set x0 [expr {max(0, [tcl::mathfunc::min {*}$xs] - $::gcell)}]
    set y0 [expr {max(0, [tcl::mathfunc::min {*}$ys] - $::gcell)}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + 2 * $::gcell}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $::gcell}]
    set layers $::guide_layers
    foreach layer $layers above [concat [lrange $layers 1 end] [lindex $layers end]] {
        odb::dbGuide_create $net $layer $above [odb::Rect box $x0 $y0 $x1 $y1] 0
    }
}

proc eco_guide_pin {net cell} {
    lassign $cell x y
    set guide [odb::dbGuide_create $net $::pin_layer [lindex $::guide_layers 0] \
        [odb::Rect box $x $y [expr {$x + $::gcell}] [expr {$y + $::gcell}]] 0]
    $guide setIsConnectedToTerm 1
}

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set new_cells {}
    set base_cells {}
    foreach iterm [$net getITerms] {
        if {[dict exists $base_places [[$iterm getInst] getName]]} {
            lappend base_cells [eco_pin_cell $iterm]
        } else {
            lappend new_cells [eco_pin_cell $iterm]
        }
    }
    if {![dict exists $base_nets [$net getName]]} {
        if {[llength [$net getBTerms]]} {
            flow_fail "eco: the new net [$net getName] reaches a port"
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        eco_guide_box $net [concat $new_cells $base_cells]
        foreach cell [concat $new_cells $base_cells] {
            eco_guide_pin $net $cell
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
        eco_guide_box $net $box
        eco_guide_pin $net $cell
    }
}
puts "eco: [dict size $touched] nets routed again"
set drc_report $eco_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter [expr {$route_rounds - 1}] -verbose 1
global_connect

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
