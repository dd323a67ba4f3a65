# are: scan chains stitched by location
source flow/are/settings.tcl
source flow/lib/flow.tcl

exec sta -no_splash -exit flow/lib/synchronizers.tcl >@ stdout 2>@ stderr
flow_open place

set block [ord::get_db_block]
set core [$block getCoreArea]

# Scan flip-flops by clock and edge
set scan_masters [flow_scan_masters]
set domain {}
foreach {clock count} $scan_chains {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] getName] in $scan_masters} {
                if {[dict exists $domain [$inst getName]]} {
                    flow_fail "scan_stitch: [$inst getName] is clocked by more than one clock"
                }
                dict set domain [$inst getName] [list $clock $edge]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        if {![dict exists $domain [$inst getName]]} {
            flow_fail "scan_stitch: [$inst getName] has no scan clock"
        }
    }
}

# Items to order: a synchronizer's stages stay together, first stage first
set items {}
set grouped {}
set channel [open $build_dir/synchronizers.txt r]
while {[gets $channel line] >= 0} {
    foreach name $line {
        if {[$block findInst $name] eq "NULL"} {
            flow_fail "scan_stitch: synchronizer stage $name is not in the database"
        }
        dict set grouped $name 1
    }
    lappend items [list sync $line]
}
close $channel
foreach name [dict keys $domain] {
    if {![dict exists $grouped $name]} {
        lappend items [list single [list $name]]
    }
}

# Hilbert curve index of a point, on a 1024 by 1024 grid over the core
proc hilbert {x y} {
    set side 1024
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {name} {
    return [center [[[ord::get_db_block] findBTerm $name] getBBox]]
}

proc inst_location {name} {
    return [center [[[ord::get_db_block] findInst $name] getBBox]]
}

proc item_key {item} {
    set inst [[ord::get_db_block] findInst [lindex $item 1 0]]
    lassign [inst_location [$inst getName]] x y
    set core $::core
    set x [expr {int(1023.0 * ($x - [$core xMin]) / [$core dx])}]
    set y [expr {int(1023.0 * ($y - [$core yMin]) / [$core dy])}]
    return [hilbert [expr {max(0, min(1023, $x))}] [expr {max(0, min(1023, $y))}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [[$iterm getInst] getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Chains
# Each clock's flip-flops follow the Hilbert curve and are cut into chains of equal length. Within a chain,
# falling-edge flip-flops shift first, and a synchronizer never opens the chain, so that no first stage
# takes the scan input port.
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach {clock count} $scan_chains {
    set mine {}
    foreach item $items {
        if {[lindex [dict get $domain [lindex $item 1 0]] 0] eq $clock} {
            lappend mine [list [item_key $item] $item]
        }
    }
    set mine [lmap entry [lsort -integer -index 0 $mine] {lindex $entry 1}]
    set size 0
    foreach item $mine {
        incr size [llength [lindex $item 1]]
    }
    set start 0
    set taken 0
    for {set part 0} {$part < $count} {incr part} {
        set goal [expr {round(double($size) * ($part + 1) / $count)}]
        set end $start
        set length $taken
        while {$end < [llength $mine] && ($length < $goal || $part == $count - 1)} {
            incr length [llength [lindex $mine $end 1]]
            incr end
        }
        set piece [lrange $mine $start [expr {$end - 1}]]
        set taken $length
        set start $end

        # Direction from the scan input pin
        set scan_in [$block findBTerm ${scan_in_port}\[$chain\]]
        set scan_out [$block findBTerm ${scan_out_port}\[$chain\]]
        set here [pin_location [$scan_in getName]]
        if {[distance $here [inst_location [lindex $piece end 1 0]]] < [distance $here [inst_location [lindex $piece 0 1 0]]]} {
            set piece [lreverse $piece]
        }
        set falling {}
        set rising {}
        foreach item $piece {
            if {[lindex [dict get $domain [lindex $item 1 0]] 1] eq "fall"} {
                lappend falling $item
            } else {
                lappend rising $item
            }
        }
        set piece [concat $falling $rising]
        set opener [lsearch -index 0 $piece single]
        if {$opener < 0} {
            flow_fail "scan_stitch: chain $chain holds only synchronizers"
        }
        set piece [linsert [lreplace $piece $opener $opener] 0 [lindex $piece $opener]]

        # Stitch
        set flops [concat {*}[lmap item $piece {lindex $item 1}]]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            flow_fail "scan_stitch: [$scan_in getName] has no net"
        }
        foreach name $flops {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q]]
        }
        $scan_out connect $previous
        puts $report "$chain $clock [llength $flops] $flops"
        puts [format "scan_stitch: chain %d on %s, %d flip-flops" $chain $clock [llength $flops]]
        incr chain
    }
}
close $report

# Tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit_tie_master} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        } else {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

flow_save scan_stitch
