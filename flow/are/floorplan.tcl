# are: outline, macros, rows, regions and pins
source flow/are/settings.tcl
source flow/lib/flow.tcl

set_thread_count $threads
flow_read_lef
flow_read_liberty
read_verilog $build_dir/synth.v
link_design $design
flow_read_sdc $sdc_file

set block [ord::get_db_block]

# Macros by arrangement
set arrangement {}
foreach {pattern row column orientation} $floorplan_macros {
    set found [flow_macros $pattern]
    if {[llength $found] != 1} {
        flow_fail "floorplan: $pattern matches [llength $found] macros"
    }
    set inst [lindex $found 0]
    dict set arrangement [$inst getName] [list $inst $row $column $orientation]
}
set macros [flow_macros]
if {[llength $macros] != [dict size $arrangement]} {
    flow_fail "floorplan: [llength $macros] macros, [dict size $arrangement] arranged"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [flow_um [$master getWidth]] [flow_um [$master getHeight]]]
}

# Row heights and column widths
foreach key {south middle north west west2 east} {
    set extent($key) 0.0
}
dict for {name entry} $arrangement {
    lassign $entry inst row column
    lassign [macro_size $inst] width height
    set extent($row) [expr {max($extent($row), $height)}]
    if {$row ne "middle"} {
        set extent($column) [expr {max($extent($column), $width)}]
    }
}

# Vertical positions
# Each macro row sits at least a channel above the one below it, with its top edge on the kit's pattern.
proc on_pattern {floor height} {
    set pitch $::floorplan_row_pattern
    set offset $::floorplan_macro_top_offset
    set top [expr {ceil(($floor + $height - $offset) / $pitch - 1e-9) * $pitch + $offset}]
    return [expr {round(($top - $height) * 1000) / 1000.0}]
}

set margin_x [expr {10 * $kit_site_width}]
set margin_y [expr {2 * $kit_row_height}]
set core_y0 $margin_y
set floor [expr {$core_y0 + $floorplan_edge_channel}]
foreach row {south middle north} {
    set row_top($row) $floor
    dict for {name entry} $arrangement {
        lassign $entry inst macro_row
        if {$macro_row eq $row} {
            lassign [macro_size $inst] width height
            set macro_y($name) [on_pattern $floor $height]
            set row_top($row) [expr {max($row_top($row), $macro_y($name) + $height)}]
        }
    }
    set row_y($row) $floor
    set floor [expr {$row_top($row) + $floorplan_row_channel}]
}
set north_bottom $row_top(north)
dict for {name entry} $arrangement {
    if {[lindex $entry 1] eq "north"} {
        set north_bottom [expr {min($north_bottom, $macro_y($name))}]
    }
}
set core_height [expr {$row_top(north) + $floorplan_edge_channel - $core_y0}]
set core_height [expr {ceil($core_height / $kit_row_height - 1e-9) * $kit_row_height}]

# Width from the starting utilization
# The area counts every flip-flop as its scan twin, since scan replacement follows the floorplan.
set cell_area [flow_cell_area]
set macro_area 0.0
foreach inst $macros {
    lassign [macro_size $inst] width height
    set macro_area [expr {$macro_area + $width * $height}]
}
set core_area [expr {$cell_area / $floorplan_utilization + $macro_area}]
set core_width [expr {ceil($core_area / $core_height / $kit_site_width) * $kit_site_width}]
set core_x0 $margin_x
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

# Horizontal positions
proc on_sites {x} {
    return [expr {round($x / $::kit_site_width) * $::kit_site_width}]
}
set column_x(west) [on_sites [expr {$core_x0 + $floorplan_edge_channel}]]
set column_x(west2) [on_sites [expr {$column_x(west) + $extent(west) + $floorplan_column_gap}]]
set column_x(east) [on_sites [expr {$core_x1 - $floorplan_edge_channel - $extent(east)}]]
set spine_x0 [expr {$column_x(west2) + $extent(west2)}]
set spine_x1 $column_x(east)
set spine_width [expr {$spine_x1 - $spine_x0}]
if {$spine_width < 2 * $floorplan_row_channel} {
    flow_fail "floorplan: the spine is [format %.1f $spine_width] um wide"
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.2f:1), spine %.1f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] $spine_width]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $kit_site

foreach {layer x_offset x_pitch y_offset y_pitch} $kit_tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Macro placement
dict for {name entry} $arrangement {
    lassign $entry inst row column orientation
    lassign [macro_size $inst] width height
    set x $column_x($column)
    set y $macro_y($name)
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set macro_box($name) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "floorplan: %-28s %-6s at %8.2f %8.2f" $name $orientation $x $y]
}

# Halos
# The rows stop short of each macro, and a hard blockage keeps the global placer out of the same margin.
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo
foreach name [array names macro_box] {
    lassign $macro_box($name) x0 y0 x1 y1
    odb::dbBlockage_create $block [flow_dbu [expr {$x0 - $floorplan_halo}]] [flow_dbu [expr {$y0 - $floorplan_halo}]] \
        [flow_dbu [expr {$x1 + $floorplan_halo}]] [flow_dbu [expr {$y1 + $floorplan_halo}]]
}

# Narrow strips
# A strip too short for a tap at each end is blocked outright, since cells there would break the tap rule.
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[flow_um [$box dx]] < $floorplan_min_strip} {
        odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbRow_destroy $row
        incr blocked
    }
}
puts "floorplan: $blocked strips blocked"

# Unit regions
# Each unit's area is sized for at most 60% of its free sites, counted before scan, taps, tree and repair,
# and an area over that is reported, since only a new macro arrangement can mend it. The areas are a sizing
# plan and not fences: fenced regions made the global placer diverge (GPL-0305), so the placer follows the
# connections to the macros' pins and the ports.
set areas [flow_unit_areas]
set overfull {}
foreach {name where patterns} $floorplan_regions {
    set members [flow_unit_cells $patterns]
    if {![llength $members]} {
        flow_fail "floorplan: region $name has no cells"
    }
    set density [expr {[flow_cell_area $members 1] / [flow_free_area [dict get $areas $where]]}]
    puts [format "floorplan: region %-10s %6d cells, %.1f%% of its area" $name [llength $members] [expr {100 * $density}]]
    if {$density > $floorplan_region_density} {
        lappend overfull [format "%s at %.1f%%" $name [expr {100 * $density}]]
    }
}
if {[llength $overfull]} {
    utl::warn FLW 1 "floorplan: regions over [expr {round(100 * $floorplan_region_density)}]%: [join $overfull {, }]"
}

# Channels kept for routing
# Every channel takes a soft blockage with a density limit, so that the global placer fills it only up to that
# share with the cells that serve its faces, and the rest of its tracks carry the macros' pins, their buffers
# and the clock trunk. With the channels closed the rows around them reached 79% after repair and the detailed
# router left tens of thousands of met1 and met2 shorts there (runs/route_07); with the placer free to fill
# 40 um channels, their logic's nets left them on too few tracks and the global route overflowed (runs/route_06).
proc soft_blockage {x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create $::block [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]]
    $blockage setSoft
    $blockage setMaxDensity $density
}

set kept 0
# Macros stand up to one row pattern higher than the edge channel asks, to put their top edges on it.
set reach [expr {$floorplan_edge_channel + $floorplan_halo + $floorplan_row_pattern + 1.0}]
foreach name [array names macro_box] {
    lassign $macro_box($name) x0 y0 x1 y1
    if {$y0 - $core_y0 < $reach} {
        soft_blockage $x0 $core_y0 $x1 [expr {$y0 - $floorplan_halo}] $floorplan_edge_density
        incr kept
    }
    if {$core_y1 - $y1 < $reach} {
        soft_blockage $x0 [expr {$y1 + $floorplan_halo}] $x1 $core_y1 $floorplan_edge_density
        incr kept
    }
    if {$x0 - $core_x0 < $reach} {
        soft_blockage $core_x0 $y0 [expr {$x0 - $floorplan_halo}] $y1 $floorplan_edge_density
        incr kept
    }
    if {$core_x1 - $x1 < $reach} {
        soft_blockage [expr {$x1 + $floorplan_halo}] $y0 $core_x1 $y1 $floorplan_edge_density
        incr kept
    }
}

foreach first [array names macro_box] {
    foreach second [array names macro_box] {
        lassign $macro_box($first) ax0 ay0 ax1 ay1
        lassign $macro_box($second) bx0 by0 bx1 by1
        set overlap_y0 [expr {max($ay0, $by0)}]
        set overlap_y1 [expr {min($ay1, $by1)}]
        set overlap_x0 [expr {max($ax0, $bx0)}]
        set overlap_x1 [expr {min($ax1, $bx1)}]
        if {$bx0 > $ax1 && $bx0 - $ax1 <= $floorplan_channel_limit && $overlap_y1 > $overlap_y0} {
            soft_blockage [expr {$ax1 + $floorplan_halo}] $overlap_y0 [expr {$bx0 - $floorplan_halo}] $overlap_y1 $floorplan_channel_density
            incr kept
        }
        if {$by0 > $ay1 && $by0 - $ay1 <= $floorplan_channel_limit && $overlap_x1 > $overlap_x0} {
            soft_blockage $overlap_x0 [expr {$ay1 + $floorplan_halo}] $overlap_x1 [expr {$by0 - $floorplan_halo}] $floorplan_channel_density
            incr kept
        }
    }
}
puts "floorplan: $kept channel strips kept for routing, edges to $floorplan_edge_density% and the rest to $floorplan_channel_density% of logic"

# Spare sites
# A soft blockage keeps the global placer off the sites beside the west edge of each cross-spectrum bank, next
# to its write enable pins, for the bright-target change. It is soft because the rows and taps there stay and
# the later legalizations may use the sites. Against the core edge the patch is cut to the edge channel.
lassign $floorplan_spare_box spare_width spare_height
foreach pattern $floorplan_spare_macros {
    foreach inst [flow_macros $pattern] {
        lassign [flow_box_um [$inst getBBox]] x0 y0 x1 y1
        set sx1 [expr {$x0 - $floorplan_halo}]
        set sx0 [expr {max($core_x0, $sx1 - $spare_width)}]
        if {[$inst getOrient] eq "MX"} {
            set sy0 [expr {$y1 - $spare_height}]
        } else {
            set sy0 $y0
        }
        set blockage [odb::dbBlockage_create $block [flow_dbu $sx0] [flow_dbu $sy0] [flow_dbu $sx1] \
            [flow_dbu [expr {$sy0 + $spare_height}]]]
        $blockage setSoft
        puts [format "floorplan: spare sites at %.1f %.1f beside %s" $sx0 $sy0 [$inst getName]]
    }
}

# Pins
proc ports {patterns} {
    set found [get_ports $patterns]
    if {![llength $found]} {
        flow_fail "floorplan: no port matches $patterns"
    }
    return $found
}

place_pin -pin_name $floorplan_clock_root -layer $floorplan_pin_layer_vertical \
    -location [list [expr {$core_x0 + $floorplan_clock_root_offset}] 0] -pin_size {0.28 1.0} -force_to_die_boundary

set stream_y0 [expr {$row_y(middle) + $floorplan_row_channel}]
set stream_y1 [expr {$row_top(middle) - $floorplan_row_channel}]
set_io_pin_constraint -pin_names [ports {in_*}] -region left:$stream_y0-$stream_y1

set south_top $row_top(south)
set result_low [lrange [ports {res_valid res_data*}] 0 32]
set result_high [concat [lrange [ports {res_valid res_data*}] 33 end] [ports irq]]
set channel_low [list [expr {$south_top - $floorplan_row_channel / 2}] [expr {$row_y(middle) + $floorplan_row_channel / 2}]]
set channel_high [list [expr {$row_top(middle) - $floorplan_row_channel / 2}] [expr {$north_bottom + $floorplan_row_channel / 2}]]
set_io_pin_constraint -pin_names $result_low -region right:[join $channel_low -]
set_io_pin_constraint -pin_names $result_high -region right:[join $channel_high -]

set_io_pin_constraint -pin_names [ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
    -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [ports {rst_n scan_*}] -region bottom:$spine_x0-$spine_x1

place_pins -hor_layers $floorplan_pin_layer_horizontal -ver_layers $floorplan_pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance $floorplan_tap_distance -tapcell_master $kit_tap_master

flow_save floorplan
