# are_eco: free sites within the span of existing clock leaves, for the change's new flip-flops
#
# Sourced by flow/are_eco/eco.tcl after the base's fill is removed. A new flip-flop joins a leaf of the base's
# clock tree only where it lies among that leaf's sinks, so that the leaf keeps its length and its edge, and the
# tree gains no buffer and no pin but the new sink.

# Where a net comes from, through buffers and inverters: the port or the driving pin, and the polarity, with the
# clock gates passed on the way for a clock net. Two flip-flops with the same source share a clock, a reset or a
# scan enable.
proc leaves_source {net} {
    set inverted 0
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            return [list [lindex $ports 0] $inverted $gates]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted $gates]
        }
        if {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} $master]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted $gates]
        }
        set net [[lindex $inputs 0] getNet]
    }
    flow_fail "leaves: the source of [$net getName] lies more than 64 cells back"
}

proc leaves_pin_source {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    return [leaves_source [$iterm getNet]]
}

# Free stretches of each row, after the fill is gone: {y orient x0 x1} in database units, on the site grid.
# Placement blockages that are not soft, and every placed instance, take their stretch.
proc leaves_free_stretches {min_width} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
            [[$row getSite] getWidth]]
    }
    set taken [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    set row_ys [dict create]
    foreach row $rows {
        dict lappend row_ys [lindex $row 0] $row
    }
    set ys [lsort -integer [dict keys $row_ys]]
    set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set first_y [lindex $ys 0]
    foreach box $boxes {
        set x0 [$box xMin]
        set x1 [$box xMax]
        set low [expr {max(0, ([$box yMin] - $first_y) / $height)}]
        set high [expr {([$box yMax] - 1 - $first_y) / $height}]
        for {set index $low} {$index <= $high && $index < [llength $ys]} {incr index} {
            set y [lindex $ys $index]
            if {$y + $height <= [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            dict lappend taken $y [list $x0 $x1]
        }
    }
    set stretches {}
    foreach y $ys {
        foreach row [dict get $row_ys $y] {
            lassign $row y0 y1 row_x0 row_x1 orient site
            set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
            set x $row_x0
            foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
                lassign $span s0 s1
                set end [expr {min($s0, $row_x1)}]
                # The stretch starts and ends on the row's sites.
                set start [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
                set stop [expr {$row_x0 + (($end - $row_x0) / $site) * $site}]
                if {$stop - $start >= $min_width} {
                    lappend stretches [list $y0 $orient $start $stop $site]
                }
                set x [expr {max($x, $s1)}]
            }
        }
    }
    return $stretches
}

# The base's clock leaves that a new flip-flop like the neighbour may join: nets that clock flip-flops of the
# neighbour's clock, clock gates and polarity, whose flip-flops share the neighbour's reset and scan enable and
# stand in a scan chain. Gives leaf net name -> list of {inst x y}.
proc leaves_of {neighbour chain_members} {
    set block [ord::get_db_block]
    set clock [leaves_pin_source $neighbour CLK]
    set reset [leaves_pin_source $neighbour RESET_B]
    set enable [leaves_pin_source $neighbour SCE]
    set leaves [dict create]
    set clocked [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $chain_members [$inst getName]]} {
            continue
        }
        set clk_pin [$inst findITerm CLK]
        if {$clk_pin eq "NULL" || [$clk_pin getNet] eq "NULL"} {
            continue
        }
        set net [$clk_pin getNet]
        if {![dict exists $clocked [$net getName]]} {
            dict set clocked [$net getName] [expr {[leaves_source $net] eq $clock}]
        }
        if {![dict get $clocked [$net getName]]} {
            continue
        }
        if {[leaves_pin_source $inst RESET_B] ne $reset || [leaves_pin_source $inst SCE] ne $enable} {
            continue
        }
        set box [$inst getBBox]
        dict lappend leaves [$net getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $leaves
}

# The span of a leaf: the box of its driver's and its sinks' centres, widened by margin on each side
proc leaves_span {name sinks margin} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# A place for one flip-flop of the given width, as near the target {x y} as the free stretches allow, where its
# centre lies in a leaf's span (leaves_span with margin) and within reach of one of the leaf's sinks, on a leaf
# that no other new flip-flop took and whose clock pins' slew leaves room (the procedure named by slew_ok
# answers for a leaf). Gives {leaf sink x y orient}, the sink being the leaf's flip-flop nearest the place, and
# takes the place out of the stretches (upvar).
proc leaves_choose {leaves stretches_var width height target margin reach used slew_ok} {
    upvar $stretches_var stretches
    lassign $target tx ty
    set boxes [dict create]
    dict for {name sinks} $leaves {
        if {$name ni $used} {
            dict set boxes $name [leaves_span $name $sinks $margin]
        }
    }
    # Stretches in the order of their nearest point to the target
    set order {}
    set index 0
    foreach stretch $stretches {
        lassign $stretch y orient x0 x1
        set cy [expr {$y + $height / 2}]
        set near_x [expr {max($x0 + $width / 2, min($tx, $x1 - $width / 2))}]
        lappend order [list [expr {abs($near_x - $tx) + abs($cy - $ty)}] $index]
        incr index
    }
    set best {}
    set best_cost inf
    set refused [dict create]
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry bound index
        if {$bound >= $best_cost} {
            break
        }
        lassign [lindex $stretches $index] y orient x0 x1 site
        set cy [expr {$y + $height / 2}]
        set x [expr {max($x0, min($tx - $width / 2, $x1 - $width))}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set cx [expr {$x + $width / 2}]
        dict for {name box} $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$cx < $bx0 || $cx > $bx1 || $cy < $by0 || $cy > $by1 || [dict exists $refused $name]} {
                continue
            }
            set nearest {}
            set distance inf
            foreach sink [dict get $leaves $name] {
                lassign $sink inst sx sy
                set d [expr {abs($sx - $cx) + abs($sy - $cy)}]
                if {$d < $distance} {
                    set distance $d
                    set nearest $inst
                }
            }
            if {$distance > $reach} {
                continue
            }
            set cost [expr {abs($cx - $tx) + abs($cy - $ty)}]
            if {$cost >= $best_cost} {
                continue
            }
            if {![$slew_ok $name]} {
                dict set refused $name 1
                continue
            }
            set best_cost $cost
            set best [list $name $nearest $x $y $orient $index]
        }
    }
    if {![llength $best]} {
        return {}
    }
    # The stretch keeps what lies either side of the place.
    lassign $best name nearest x y orient index
    lassign [lindex $stretches $index] sy sorient x0 x1 site
    set kept {}
    if {$x - $x0 >= $width} {
        lappend kept [list $sy $sorient $x0 $x $site]
    }
    if {$x1 - ($x + $width) >= $width} {
        lappend kept [list $sy $sorient [expr {$x + $width}] $x1 $site]
    }
    set stretches [lreplace $stretches $index $index {*}$kept]
    return [list $name $nearest $x $y $orient]
}
