# Four-state simulation of an are netlist through reset and idle clocks: openroad -exit scripts/four_state.tcl
source flow/are/settings.tcl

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
    puts [expr {$::misses ? "FAIL four_state: $::misses misses" : "PASS four_state: no output unknown after reset"}]
    exit [expr {$::misses > 0}]
}

# Outputs that the reset defines, and read data, which is valid only with pready
set judged {in_ready res_valid irq res_data pready pslverr prdata_with_pready}
set qualified {prdata}

set netlist [expr {[info exists ::env(FOUR_STATE_NETLIST)] ? $::env(FOUR_STATE_NETLIST) : "$build_dir/synth.v"}]
set check_dir [expr {[info exists ::env(FOUR_STATE_BUILD)] ? $::env(FOUR_STATE_BUILD) : "build/checks/four_state"}]
if {![file exists $netlist]} {
    miss inputs "no netlist $netlist"
    finish
}
file mkdir $check_dir

# A database gives its netlist first
if {[file extension $netlist] eq ".odb"} {
    read_db $netlist
    write_verilog $check_dir/netlist.v
    report netlist "$check_dir/netlist.v, written from $netlist"
    set netlist $check_dir/netlist.v
} else {
    report netlist $netlist
}

# Simulation
# Flip-flops and latches get a unit delay, so that no zero-delay race through the clock tree lets a bit pass
# two flip-flops on one edge.
set sources [list tb/four_state/are_four_state_tb.v $netlist]
set tops [list -s are_four_state_tb]
if {[info exists ::env(FOUR_STATE_FAULT)]} {
    report case "$::env(FOUR_STATE_FAULT) alters the simulation"
    lappend sources $::env(FOUR_STATE_FAULT)
    lappend tops -s four_state_fault
}
set models $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set compile [list iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 {*}$tops -o $check_dir/four_state.vvp \
    {*}$sources {*}[lsort [glob tb/models/*.v]] $models/primitives.v $models/sky130_fd_sc_hd.v]
if {[catch {exec {*}$compile >& $check_dir/compile.log} message]} {
    miss simulation "iverilog stops, see $check_dir/compile.log"
    finish
}
if {[catch {exec timeout 1200 vvp -n $check_dir/four_state.vvp >& $check_dir/simulation.log} message]} {
    miss simulation "vvp stops: $message, see $check_dir/simulation.log"
    finish
}

set results {}
set done 0
set model_errors 0
set unread {}
set channel [open $check_dir/simulation.log r]
while {[gets $channel line] >= 0} {
    if {[regexp {^FOUR_STATE output (\S+) unknown (\d+) first ([0-9.]+)$} $line -> name count first]} {
        dict set results $name [list $count $first]
    } elseif {[regexp {^FOUR_STATE done clk_samples (\d+) pclk_samples (\d+)$} $line -> clk_samples pclk_samples]} {
        set done 1
    } elseif {[regexp {^ERROR: tb/models/sky130_sram_\S+: are_four_state_tb\.dut\.} $line]} {
        incr model_errors
    } elseif {![regexp {^\s+Time: |: \$finish called at } $line]} {
        lappend unread $line
    }
}
close $channel
if {!$done} {
    miss simulation "the run did not finish, see $check_dir/simulation.log"
    finish
}
if {[llength $unread]} {
    miss simulation "[llength $unread] unexpected lines in $check_dir/simulation.log, first: [lindex $unread 0]"
}
if {$model_errors} {
    report simulation "$model_errors SRAM model errors, see $check_dir/simulation.log"
}
report samples "$clk_samples clk and $pclk_samples pclk edges sampled from 100 ns on"

foreach name [concat $judged $qualified] {
    if {![dict exists $results $name]} {
        miss $name "no result in $check_dir/simulation.log"
        continue
    }
    lassign [dict get $results $name] count first
    if {!$count} {
        pass $name "known at every sampled edge"
    } elseif {$name in $qualified} {
        report $name "unknown at $count edges from $first ns, allowed while pready is low"
    } else {
        miss $name "unknown at $count edges, first at $first ns"
    }
}

finish
