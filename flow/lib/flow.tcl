# Stage plumbing shared by the OpenROAD scripts

source flow/lib/kit.tcl

# The SRAMs' one view serves every corner
proc flow_read_liberty {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner [kit_cell_lib $corner]
        foreach master $::sram_masters {
            read_liberty -corner $corner [kit_sram_lib $master]
        }
    }
}

proc flow_read_lef {} {
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    foreach master $::sram_masters {
        read_lef [kit_sram_lef $master]
    }
}

# Layer parasitics of the platform, with signal wires estimated on met2 and clock wires on met3. The clock
# trunk legs route mostly on met3 beside the SRAMs; estimated as met4 they read 56 to 61% of their routed
# capacitance and the tree was balanced short of them (runs/tree_01).
proc flow_set_rc {} {
    source $::kit_platform/setRC.tcl
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
}

# Layer adjustments are left out of placement, where the placer would inflate cells by them
proc flow_set_layers {} {
    set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
    foreach {layer adjustment} $::route_layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# An SDC name that matches nothing is an error here, not a warning
proc flow_read_sdc {path} {
    utl::teeStringBegin
    set failed [catch {read_sdc $path} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        flow_fail "$path: $message"
    }
    set misses [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*not found.*$} $text]
    if {[llength $misses]} {
        flow_fail "$path: [llength $misses] names match nothing"
    }
}

proc flow_open {stage} {
    set_thread_count $::threads
    flow_read_liberty
    read_db $::build_dir/$stage.odb
    flow_read_sdc $::sdc_file
    flow_set_rc
}

proc flow_save {stage} {
    write_db $::build_dir/$stage.odb
}

proc flow_fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

proc flow_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros whose instance name matches a pattern, found among the block masters
proc flow_macros {{pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Scan flip-flops and their functional twins, both ways
proc flow_scan_masters {} {
    set masters {}
    foreach {plain scan} $::kit_scan_twins {
        lappend masters $scan
    }
    return $masters
}

proc flow_plain_twin {master} {
    foreach {plain scan} $::kit_scan_twins {
        if {$scan eq $master} {
            return $plain
        }
    }
    return $master
}

# Cell area in um2, taps excluded, with every flip-flop counted as its scan twin unless plain is set
proc flow_cell_area {{insts {}} {plain 0}} {
    set block [ord::get_db_block]
    if {![llength $insts]} {
        set insts [$block getInsts]
    }
    set db [ord::get_db]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::kit_tap_master} {
            continue
        }
        set name [$master getName]
        if {$plain} {
            set master [$db findMaster [flow_plain_twin $name]]
        } elseif {[dict exists $::kit_scan_twins $name]} {
            set master [$db findMaster [dict get $::kit_scan_twins $name]]
        }
        set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
    return $area
}

proc flow_box_um {box} {
    return [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
}

proc flow_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

# Unit areas of the floorplan, as boxes in um, from the placed macros
# The middle band runs from the input buffer to the east column and takes in the channels above and below
# the buffer. The spine runs from the west banks to the east column, in a south and a north part. The
# transform units outgrow the band, so it also takes a strip of the spine on either side.
proc flow_unit_areas {} {
    set block [ord::get_db_block]
    lassign [flow_box_um [$block getCoreArea]] cx0 cy0 cx1 cy1
    set south_top $cy0
    set north_bottom $cy1
    set west_x0 $cx1
    set west2_x1 $cx0
    set east_x0 $cx1
    foreach {pattern row column orientation} $::floorplan_macros {
        foreach inst [flow_macros $pattern] {
            lassign [flow_box_um [$inst getBBox]] x0 y0 x1 y1
            switch $row {
                south { set south_top [expr {max($south_top, $y1)}] }
                north { set north_bottom [expr {min($north_bottom, $y0)}] }
            }
            switch $column {
                west  { set west_x0 [expr {min($west_x0, $x0)}] }
                west2 { set west2_x1 [expr {max($west2_x1, $x1)}] }
                east  { set east_x0 [expr {min($east_x0, $x0)}] }
            }
        }
    }
    lassign $::floorplan_spine_share south north
    dict set areas middle [list \
        [list [expr {$west_x0 - $::floorplan_halo}] $south_top $east_x0 $north_bottom] \
        [list $west2_x1 [expr {$south_top - $south}] $east_x0 $south_top] \
        [list $west2_x1 $north_bottom $east_x0 [expr {$north_bottom + $north}]]]
    dict set areas spine_south [list [list $west2_x1 $cy0 $east_x0 [expr {$south_top - $south}]]]
    dict set areas spine_north [list [list $west2_x1 [expr {$north_bottom + $north}] $east_x0 $cy1]]
    return $areas
}

# Area of boxes in um2 that no macro covers
proc flow_free_area {boxes} {
    set free 0.0
    foreach box $boxes {
        set free [expr {$free + [flow_overlap $box $box]}]
        foreach inst [flow_macros] {
            set free [expr {$free - [flow_overlap $box [flow_box_um [$inst getBBox]]]}]
        }
    }
    return $free
}

# Cells of a unit: those that match its patterns, less the cells on an SRAM pin, which sit at that pin
# (the clock and other wide nets aside)
proc flow_unit_cells {patterns} {
    set pinned {}
    foreach inst [flow_macros] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 8} {
                foreach other [$net getITerms] {
                    dict set pinned [[$other getInst] getName] 1
                }
            }
        }
    }
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [dict exists $pinned $name]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}
