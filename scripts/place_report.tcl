# Placement report of are for runs/
source flow/are/settings.tcl
source flow/lib/flow.tcl

# Output folder, and the stitched placement unless REPORT_DATABASE names another
set out $::env(REPORT_DIR)
set database [expr {[info exists ::env(REPORT_DATABASE)] ? $::env(REPORT_DATABASE) : "$build_dir/scan_stitch.odb"}]
file mkdir $out
set_thread_count $threads
flow_read_liberty
read_db $database
flow_read_sdc $sdc_file
flow_set_rc
flow_set_layers
set block [ord::get_db_block]

# Worst paths, with wires estimated from the placement
estimate_parasitics -placement
report_worst_slack -max > $out/timing.txt
report_tns -max >> $out/timing.txt
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -format end >> $out/timing.txt
report_checks -path_delay max -corner ss_100C_1v60 -fields {slew capacitance fanout} -digits 3 >> $out/timing.txt

# Boxes of the pictures
proc write_box {channel kind box} {
    puts $channel "$kind [join [lmap value [flow_box_um $box] {format %.2f $value}]]"
}
set channel [open $out/boxes.txt w]
write_box $channel die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        write_box $channel macro [$inst getBBox]
        continue
    }
    if {[$master getName] eq $kit_tap_master} {
        continue
    }
    set kind cell
    foreach {name where patterns} $floorplan_regions {
        foreach pattern $patterns {
            if {$kind eq "cell" && [string match $pattern [$inst getName]]} {
                set kind $name
            }
        }
    }
    write_box $channel $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    write_box $channel [expr {[$blockage isSoft] ? "soft" : "blockage"}] [$blockage getBBox]
}
foreach {name boxes} [flow_unit_areas] {
    foreach box $boxes {
        puts $channel "area [join [lmap value $box {format %.2f $value}]]"
    }
}
close $channel

# Worst paths after a trial repair of slew, load and fanout, kept in this session only
# The placed netlist still has its reset and scan enable unbuffered, and their fanout hides the logic's own
# paths, which are what the placement feeds back to the RTL.
repair_design
estimate_parasitics -placement
report_worst_slack -max > $out/timing_repaired.txt
report_tns -max >> $out/timing_repaired.txt
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 10 -format end >> $out/timing_repaired.txt
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $out/timing_repaired.txt

# First global route, on the trial repair
# Few rip-up rounds, since this is a first look at the congestion; a failed route still leaves its report.
if {[catch {global_route -allow_congestion -verbose -congestion_iterations 3 -congestion_report_file $out/congestion.rpt} message]} {
    puts "place_report: global route stopped: $message"
}
set channel [open $out/boxes.txt a]
set report [open $out/congestion.rpt r]
while {[gets $report line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
        set level [expr {min(4, ($overflow + 1) / 2)}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        puts $channel "overflow$level $x0 $y0 $x1 $y1"
    }
}
close $report
close $channel
