# Scan chains of are, traced in the netlist and shifted in simulation: openroad -exit scripts/scan_shift.tcl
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
    puts [expr {$::misses ? "FAIL scan_shift: $::misses misses" : "PASS scan_shift: every chain shifts"}]
    exit [expr {$::misses > 0}]
}

# Chains of the specification: index and clock
set target_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 pclk}
set minimum_checked 64

set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/scan_stitch.odb"}]
set chain_list [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]
set check_dir [expr {[info exists ::env(SCAN_BUILD)] ? $::env(SCAN_BUILD) : "build/checks/scan"}]
foreach file [list $database $chain_list] {
    if {![file exists $file]} {
        miss inputs "no file $file"
        finish
    }
}
file mkdir $check_dir

set_thread_count $threads
read_liberty [kit_cell_lib tt_025C_1v80]
foreach master $sram_masters {
    read_liberty [kit_sram_lib $master]
}
read_db $database
report database $database
set block [ord::get_db_block]

if {[info exists ::env(SCAN_CASE)]} {
    report case "$::env(SCAN_CASE) alters the design"
    source $::env(SCAN_CASE)
}

# Trace
# From each net the chain goes on through buffers and inverters to exactly one scan input or scan output
# port. Hold buffers and port buffers of the later stages sit on these paths, and functional loads of a
# flip-flop's output are passed by.
proc port_of {net} {
    set names {}
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return $names
}

proc repeater {master} {
    if {![dict exists $::repeaters $master]} {
        set cell [get_lib_cells -quiet */$master]
        set kind ""
        if {[llength $cell] && [get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] && [get_property $cell is_inverter]} {
            set kind inverter
        }
        dict set ::repeaters $master $kind
    }
    return [dict get $::repeaters $master]
}
set repeaters {}

proc next_stops {start inverted} {
    set stops {}
    set pending [list [list $start $inverted]]
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach name [port_of $net] {
            if {[string match $::scan_out_port* $name]} {
                lappend stops [list port $name $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend stops [list flop [$inst getName] $parity]
                continue
            }
            set kind [repeater [[$inst getMaster] getName]]
            if {$kind eq ""} {
                continue
            }
            set flip [expr {$parity ^ ($kind eq "inverter")}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $flip]
                }
            }
        }
    }
    return $stops
}

set traced {}
set inversion {}
set on_chain {}
foreach {index clock} $target_chains {
    set scan_in [$block findBTerm ${scan_in_port}\[$index\]]
    set scan_out_name ${scan_out_port}\[$index\]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        miss chain_$index "no net on ${scan_in_port}\[$index\]"
        continue
    }
    set stops [next_stops [$scan_in getNet] 0]
    set order {}
    while {1} {
        if {[llength $stops] != 1} {
            set last [expr {[llength $order] ? "after [lindex $order end]" : "at the scan input"}]
            miss chain_$index "[llength $stops] scan paths $last: [lrange [lmap stop $stops {lindex $stop 1}] 0 3]"
            set order {}
            break
        }
        lassign [lindex $stops 0] kind name parity
        if {$kind eq "port"} {
            if {$name ne $scan_out_name} {
                miss chain_$index "reaches $name"
                set order {}
            }
            break
        }
        if {[dict exists $on_chain $name]} {
            miss chain_$index "$name is already on chain [dict get $on_chain $name]"
            set order {}
            break
        }
        dict set on_chain $name $index
        lappend order $name

        # Both outputs of a flip-flop that has them, the inverted one with its polarity
        set inst [$block findInst $name]
        set stops {}
        foreach {pin flip} {Q 0 Q_N 1} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend stops {*}[next_stops [$iterm getNet] [expr {$parity ^ $flip}]]
            }
        }
    }
    if {[llength $order]} {
        dict set traced $index $order
        dict set inversion $index $parity
        report chain_$index "[llength $order] flip-flops traced from ${scan_in_port}\[$index\] to $scan_out_name"
    }
}

set unchained {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![dict exists $on_chain [$inst getName]]} {
        dict incr unchained [[$inst getMaster] getName]
    }
}
dict for {master count} $unchained {
    report registers "$count of $master on no chain, so not shifted"
}

# Chain list of the flow, against the netlist
set listed {}
set channel [open $chain_list r]
while {[gets $channel line] >= 0} {
    if {[catch {lassign $line index clock count} message] || ![string is integer -strict $count]} {
        miss list "unread line in $chain_list: [string range $line 0 60]"
        continue
    }
    dict set listed $index [list $clock $count [lrange $line 3 end]]
}
close $channel
foreach {index clock} $target_chains {
    if {![dict exists $listed $index]} {
        miss chain_$index "not in $chain_list"
        continue
    }
    lassign [dict get $listed $index] listed_clock count names
    if {$listed_clock ne $clock} {
        miss chain_$index "listed on $listed_clock, not $clock"
    }
    if {$count != [llength $names]} {
        miss list "chain $index lists $count flip-flops but names [llength $names]"
    }
    if {![dict exists $traced $index]} {
        continue
    }
    set order [dict get $traced $index]
    if {[llength $order] != $count} {
        miss chain_$index "[llength $order] flip-flops in the netlist, $count in $chain_list"
    } elseif {$order ne $names} {
        set step 0
        while {[lindex $order $step] eq [lindex $names $step]} {
            incr step
        }
        miss chain_$index "order differs from $chain_list at flip-flop $step, [lindex $order $step] for [lindex $names $step]"
    }
}
if {[dict size $listed] != [llength $target_chains] / 2} {
    miss list "$chain_list holds [dict size $listed] chains"
}
if {[dict size $traced] != [llength $target_chains] / 2} {
    finish
}

# Netlist and chain table for the bench
write_verilog $check_dir/netlist.v
set channel [open $check_dir/scan_chains.vh w]
puts $channel "// Generated by scripts/scan_shift.tcl from $database, do not edit"
puts $channel "initial begin"
foreach {index clock} $target_chains {
    puts $channel "    chain_length\[$index\] = [llength [dict get $traced $index]];"
    puts $channel "    chain_clock\[$index\] = [expr {$clock eq "clk" ? 0 : 1}];"
    puts $channel "    chain_inverted\[$index\] = 1'b[dict get $inversion $index];"
}
puts $channel "end"
close $channel

# Shift
# Cells have a unit delay at their flip-flops and latches, so that no zero-delay race through the clock
# tree lets a bit pass two flip-flops on one edge.
set models $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set compile [list iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I $check_dir -s are_scan_tb \
    -o $check_dir/scan.vvp tb/scan/are_scan_tb.v $check_dir/netlist.v {*}[lsort [glob tb/models/*.v]] \
    $models/primitives.v $models/sky130_fd_sc_hd.v]
if {[catch {exec {*}$compile >& $check_dir/compile.log} message]} {
    miss simulation "iverilog stops, see $check_dir/compile.log"
    finish
}
if {[catch {exec timeout 1800 vvp -n $check_dir/scan.vvp >& $check_dir/shift.log} message]} {
    miss simulation "vvp stops: $message, see $check_dir/shift.log"
    finish
}

set results {}
set done 0
set model_errors 0
set unread {}
set channel [open $check_dir/shift.log r]
while {[gets $channel line] >= 0} {
    if {[regexp {^SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+)$} $line -> index length checked wrong]} {
        dict set results $index [list $length $checked $wrong]
    } elseif {[regexp {^SCAN first_miss chain (\d+) (.*)$} $line -> index text]} {
        dict set first_miss $index $text
    } elseif {[regexp {^SCAN done cycles (\d+)$} $line -> cycles]} {
        set done 1
    } elseif {[regexp {^ERROR: tb/models/sky130_sram_\S+: are_scan_tb\.dut\.} $line]} {
        incr model_errors
    } elseif {![regexp {^\s+Time: |: \$finish called at } $line]} {
        lappend unread $line
    }
}
close $channel
if {!$done} {
    miss simulation "the shift did not finish, see $check_dir/shift.log"
}
if {[llength $unread]} {
    miss simulation "[llength $unread] unexpected lines in $check_dir/shift.log, first: [lindex $unread 0]"
}
if {$model_errors} {
    report simulation "$model_errors SRAM model errors from unknown SRAM controls in shift, not judged"
}
foreach {index clock} $target_chains {
    if {![dict exists $results $index]} {
        miss chain_$index "no result in $check_dir/shift.log"
        continue
    }
    lassign [dict get $results $index] length checked wrong
    if {$wrong} {
        miss chain_$index "$wrong of $checked bits wrong after $length shifts on $clock, first at [dict get $first_miss $index]"
    } elseif {$checked < $minimum_checked} {
        miss chain_$index "only $checked bits checked"
    } else {
        pass chain_$index "$length flip-flops on $clock, $checked bits delivered after $length shifts"
    }
}

finish
