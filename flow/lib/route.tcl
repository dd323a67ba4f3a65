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
