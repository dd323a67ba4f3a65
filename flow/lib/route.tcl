# are: procedures of the routing stages

# SRAMs seen by the global router as core cells
# The global router takes met5 over a hard macro as blocked, because it is the top routing layer and the
# macro's met4 obstruction lies below it: with the SRAMs in the database it counts 27,515 met5 tracks, and
# 77,059 without them. As core cells they keep their met1 to met4 obstructions, and met5 counts what the
# grid leaves. The legalizer, the detailed router and the saved database need them as blocks again.
proc flow_sram_masters_as {type} {
    foreach name $::sram_masters {
        [[ord::get_db] findMaster $name] setType $type
    }
}

proc flow_report_slack {prefix stage} {
    puts "$prefix: $stage, worst of both corners:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_checks -path_delay max -group_path_count 5 -format end
}

# Keep-outs over the SRAMs
# The SRAMs' LEF views have no cut-layer obstructions and leave parts of each outline free on met1 to met4, so
# the detailed router could put a via3 within the via3 spacing (0.2 um) of a via3 inside the macro, and wires
# inside the outline, which only the merged GDS shows. scripts/sram_cuts.py writes each of the macro's via3
# cuts grown by 0.195 um, and its outline less a window round each signal pin on met1 to met4 and via to via3;
# each box becomes an obstruction on its layer over every placed SRAM. The obstructions are kept in the
# database, so that every later route of the block and of its ECO revision respects them.
proc flow_sram_cut_obstructions {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {[llength [$block getObstructions]]} {
        puts "grt: obstructions already in the database, none added"
        return
    }
    if {![file exists $path]} {
        flow_fail "grt: $path is missing"
    }
    set boxes [dict create]
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 6 || [$tech findLayer [lindex $line 1]] eq "NULL"} {
            close $channel
            flow_fail "grt: unread line in $path: $line"
        }
        lassign $line master layer_name x0 y0 x1 y1
        dict lappend boxes $master [list $layer_name [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]]
    }
    close $channel
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $boxes $master]} {
            continue
        }
        if {[lsearch -exact $::sram_masters $master] < 0} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set orientation [$inst getOrient]
        lassign [$inst getLocation] origin_x origin_y
        foreach box [dict get $boxes $master] {
            lassign $box layer_name x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            # The instance's location is the lower left corner of its outline in every orientation.
            switch $orientation {
                R0 { set a [list $x0 $y0 $x1 $y1] }
                MY { set a [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
                MX { set a [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
                R180 { set a [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
                default { flow_fail "grt: SRAM [$inst getName] has the orientation $orientation" }
            }
            lassign $a ax0 ay0 ax1 ay1
            odb::dbObstruction_create $block $layer [expr {$origin_x + $ax0}] [expr {$origin_y + $ay0}] \
                [expr {$origin_x + $ax1}] [expr {$origin_y + $ay1}]
            incr count
        }
    }
    if {!$count} {
        flow_fail "grt: no SRAM for the obstructions of $path"
    }
    puts "grt: $count obstructions over the SRAMs"
}

# Guides of nets routed again on a routed database
# A net gets a guide box over the gcells of the pins given (one gcell round them, two above and right), on met1
# to met4, and each new pin a li1 guide at its gcell, as the detailed router wants for a pin's access. The global
# router is left out: in the crowded logic it sends such nets far round the overflow.
proc flow_guide_grid {} {
    set tech [[ord::get_db] getTech]
    set ::gcell [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1]
    set ::pin_layer [$tech findLayer li1]
    set ::guide_layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
}

proc flow_pin_cell {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $::gcell * $::gcell}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $::gcell * $::gcell}]
    return [list $x $y]
}

proc flow_guide_box {net cells} {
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

proc flow_guide_pin {net cell} {
    lassign $cell x y
    set guide [odb::dbGuide_create $net $::pin_layer [lindex $::guide_layers 0] \
        [odb::Rect box $x $y [expr {$x + $::gcell}] [expr {$y + $::gcell}]] 0]
    $guide setIsConnectedToTerm 1
}
