# are: global-route usage by layer and its map, from a route of HANDOFF_ROUTE_STAGE in this session alone
source flow/are/settings.tcl
source flow/lib/flow.tcl
source flow/lib/route.tcl

set out [expr {[info exists ::env(ARE_HANDOFF)] ? $::env(ARE_HANDOFF) : "build/handoff"}]
set stage $::env(HANDOFF_ROUTE_STAGE)
set ::clock_tree_built 1
flow_open $stage
set block [ord::get_db_block]

# Detailed wires and fill
# On a finished database the global router skips every net that has wires, so they are taken out here, with
# the fill, in this session only. Nothing is saved.
remove_fillers
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}

# Global route with the settings of the flow's first one after the tree
# The trunk and tap nets' spacing rule is taken off in this session, as in the global route stage, since with
# it the global router drops the rule from net after net in rounds without end (runs/route_08, and this
# report's session on the database of runs/route_09).
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
flow_set_layers
flow_sram_masters_as CORE
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose
set log [utl::teeStringEnd]

# Usage by layer
set lines [split $log \n]
set first [lsearch -glob $lines "*Final congestion report:*"]
set last [lsearch -glob -start [expr {max(0, $first)}] $lines "Total *"]
set table [join [lrange $lines [expr {$first + 1}] $last] \n]
set layers [regexp -all -line {^met[1-5] +\d+ +\d+ +[0-9.]+%} $table]
if {$first < 0 || $last < 0 || $layers != 5 || ![regexp -line {^Total +(\d+) +(\d+) +([0-9.]+)% +(\d+) / +(\d+) / +(\d+)$} $table -> \
        resource demand usage max_h max_v overflow] || $resource == 0} {
    flow_fail "handoff_congestion: no usage table for met1 to met5 in the global route of $stage"
}

# Map
# The usage map is drawn by the GUI's heat map, which is only filled inside a GUI session.
set picture $out/congestion.png
file delete $picture
gui::show "
    gui::set_display_controls {Instances/StdCells/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 1200 $picture
" false
if {![file exists $picture] || [file size $picture] == 0} {
    flow_fail "handoff_congestion: no congestion map"
}

# Table, written last so that a failed map leaves nothing that make would take as done
set channel [open $out/congestion.txt w]
puts $channel "Global-route usage of are by layer, from a global route of $build_dir/$stage.odb with the flow's settings"
puts $channel "(layer adjustments, clock layers, 50 congestion rounds), run for this report only and never saved."
if {$unwired} {
    puts $channel "The database's detailed wires of $unwired nets and its fill were taken out in that session first."
}
if {$ndr_nets} {
    puts $channel "The spacing rule of $ndr_nets trunk and tap nets was taken off in that session, as the flow's global routes do."
}
puts $channel "Resource and demand count routing tracks over the global-route cells, overflow the demand over them."
puts $channel "The map congestion.png shows the usage of each cell. Over the SRAMs it reads full, since only met5 has"
puts $channel "tracks there."
puts $channel ""
puts $channel $table
close $channel
puts "handoff_congestion: $stage usage $usage%, overflow $overflow"
