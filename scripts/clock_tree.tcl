# Insertion delay, skew and clock-path slew of are at one mode and corner: openroad -exit scripts/clock_tree.tcl
source flow/are/settings.tcl
source flow/lib/kit.tcl

set misses 0
proc miss {key message} {
    incr ::misses
    puts "MISS $key: $message"
}
proc pass {key message} {
    puts "PASS $key: $message"
}
proc report {key message} {
    puts "REPORT $key: $message"
}
proc finish {} {
    puts [expr {$::misses ? "FAIL clock_tree: $::misses misses" : "PASS clock_tree: every target met"}]
    exit [expr {$::misses > 0}]
}

# Targets of the specification
set insertion_limit 3.5
set skew_limit 0.6
set sram_clock_pins 16

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/cts.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss_100C_1v60"}]
set where "$mode $corner"
set check_dir [expr {[info exists ::env(CLOCK_BUILD)] ? $::env(CLOCK_BUILD) : "build/checks/clock"}]
if {$mode ni {func shift}} {
    miss mode "no mode $mode"
    finish
}
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    miss corner "no corner $corner"
    finish
}
if {![file exists $database]} {
    miss database "no database $database"
    finish
}

# One corner a session, so that every arrival and slew belongs to it
set_thread_count $threads
define_corners $corner
read_liberty [kit_cell_lib $corner]
foreach master $sram_masters {
    read_liberty [kit_sram_lib $master]
}
read_db $database
report database "$database, $where"

if {[info exists ::env(CLOCK_CASE)]} {
    report case "$::env(CLOCK_CASE) alters the design"
    source $::env(CLOCK_CASE)
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
set sdc_files [list constraints/$mode.sdc]
if {[info exists ::env(CLOCK_EXTRA_SDC)]} {
    lappend sdc_files $::env(CLOCK_EXTRA_SDC)
}
foreach file $sdc_files {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        miss constraints "$file stops: $message"
        finish
    }
    set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*not found.*$} $text]
    if {[llength $unmatched]} {
        miss constraints "[llength $unmatched] names in $file match nothing, first: [lindex $unmatched 0]"
    }
}
if {![get_property [get_clocks clk] is_propagated]} {
    miss constraints "clk is not propagated with the tree built"
}

# Parasitics
# A SPEF name may hold {corner}. Without one the wires are estimated from placement, with the flow's layers.
source $kit_platform/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef [string map [list "{corner}" $corner] $::env(CLOCK_SPEF)]
    if {![file exists $spef]} {
        miss parasitics "no SPEF $spef"
        finish
    }
    read_spef $spef
    utl::teeStringBegin
    report_parasitic_annotation
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        miss parasitics "unread annotation report: $text"
        finish
    }
    report parasitics "extracted, from $spef, $unannotated drivers without parasitics"
} else {
    estimate_parasitics -placement
    report parasitics "estimated from placement"
}

# Tree of each clock, from its source port
# Buffers, inverters, clock gates and any other combinational cell pass the clock on, and a register ends it
# at any pin. A pin's polarity tells which of its edges comes from the rising edge at the port.
proc is_register {inst} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return 1
        }
    }
    return 0
}

proc trace_clock {clock} {
    set tree_pins {}
    set sinks {}
    set cells 0
    set pending {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend tree_pins $source
        set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
        lappend pending [list [get_nets [$net getName]] 0]
    }
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_port]} {
                continue
            }
            lappend tree_pins $pin
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set inst [$pin instance]
            set cell [get_property $inst ref_name]
            if {[string match sky130_sram_* $cell]} {
                dict set sinks [get_full_name $pin] [list $pin sram $inverted]
                continue
            }
            if {[get_property $inst is_clock_gate]} {
                dict set sinks [get_full_name $pin] [list $pin gate $inverted]
            } elseif {[get_property $pin is_register_clock]} {
                dict set sinks [get_full_name $pin] [list $pin flop $inverted]
                continue
            } elseif {[is_register $inst]} {
                continue
            } else {
                incr cells
            }
            set flip [get_property $inst is_inverter]
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lappend tree_pins $output
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] && $next ne "NULL"} {
                    lappend pending [list $next [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return [list $tree_pins $sinks $cells]
}

lassign [trace_clock clk] tree_pins sinks tree_cells
set kinds {flop 0 gate 0 sram 0}
dict for {name sink} $sinks {
    dict incr kinds [lindex $sink 1]
}
report sinks "clk reaches [dict get $kinds flop] flip-flops, [dict get $kinds gate] clock gates and [dict get $kinds sram] SRAM clock pins through $tree_cells cells"
if {!$tree_cells} {
    miss clock_tree "no clock tree: clk reaches its sinks through no buffer"
    finish
}
if {[dict get $kinds sram] != $sram_clock_pins} {
    miss clock_tree "[dict get $kinds sram] SRAM clock pins on the clk tree, not $sram_clock_pins"
}

# Insertion delay and skew
# Late arrivals of the rising edge at the port, derated as in setup analysis. A clock gate's own pin leads the registers behind it by the gate and its subtree, so it counts in the
# insertion delay but not in the skew.
set skew_kinds {flop sram}
set unclocked {}
set arrivals {}
dict for {name sink} $sinks {
    lassign $sink pin kind inverted
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    dict lappend arrivals $kind [list $arrival $name]
}
if {[llength $unclocked]} {
    miss clock_tree "[llength $unclocked] sinks have no clk arrival, first [lindex $unclocked 0]"
}
if {![dict size $arrivals]} {
    miss clock_tree "no sink has a clk arrival"
    finish
}

proc span {entries} {
    set sorted [lsort -real -index 0 $entries]
    return [list {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}

set every [concat {*}[dict values $arrivals]]
lassign [span $every] - - latest latest_pin
set text [format "%.3f ns at %s, limit %.1f ns" $latest $latest_pin $insertion_limit]
if {$latest > $insertion_limit} {
    miss insertion "$where: $text"
} else {
    pass insertion "$where: $text"
}

set judged {}
foreach kind $skew_kinds {
    if {[dict exists $arrivals $kind]} {
        lappend judged {*}[dict get $arrivals $kind]
    }
}
lassign [span $judged] earliest earliest_pin last last_pin
set skew [expr {$last - $earliest}]
set text [format "%.3f ns over flip-flops and SRAM clock pins, from %.3f ns at %s to %.3f ns at %s, limit %.1f ns" \
    $skew $earliest $earliest_pin $last $last_pin $skew_limit]
if {$skew > $skew_limit} {
    miss skew "$where: $text"
} else {
    pass skew "$where: $text"
}

foreach kind {flop gate sram} {
    if {[dict exists $arrivals $kind]} {
        lassign [span [dict get $arrivals $kind]] low low_pin high high_pin
        report arrival [format "%s: %s sinks from %.3f ns at %s to %.3f ns at %s" $where $kind $low $low_pin $high $high_pin]
    }
}
puts [format "FIGURE clock_insertion_ns %s %s %.3f" $mode $corner $latest]
puts [format "FIGURE clock_skew_ns %s %s %.3f" $mode $corner $skew]

# Clock-path slew
# The limits are read back as the timer holds them, so that a limit set in any sourced file counts. A limit
# for one edge alone is applied to both.
file mkdir $check_dir
set written [file join $check_dir $mode.$corner.sdc]
write_sdc $written
set slew_limits {}
set channel [open $written r]
while {[gets $channel line] >= 0} {
    if {![regexp {^set_max_transition\M.*-clock_path} $line]} {
        continue
    }
    if {![regexp {\s([0-9.]+)\s+\[get_clocks \{([^\}]*)\}\]} $line -> value clocks]} {
        miss clock_slew "unread limit: $line"
        continue
    }
    foreach clock $clocks {
        if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
            dict set slew_limits $clock $value
        }
    }
}
close $channel
if {![dict size $slew_limits]} {
    report clock_slew "$where: the SDC sets no clock-path transition limit, so the slew is not judged"
}
set clocks [lsort [lmap clock_object [all_clocks] {get_full_name $clock_object}]]
foreach clock $clocks {
    if {$clock eq "clk"} {
        set pins $tree_pins
    } else {
        set pins [lindex [trace_clock $clock] 0]
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit [expr {[dict exists $slew_limits $clock] ? [dict get $slew_limits $clock] : ""}]
    foreach pin $pins {
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
        }
    }
    set text [format "%s: %s, %d pins, worst %.3f ns at %s" $where $clock [llength $pins] $worst $worst_pin]
    if {$limit eq ""} {
        report clock_slew "$text, no limit"
    } elseif {$over} {
        miss clock_slew "$text, $over pins over the limit of $limit ns"
    } else {
        pass clock_slew "$text, limit $limit ns"
    }
}

finish
