#!/usr/bin/env tclsh
# Run-time views of the kit's SRAMs

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

lassign $argv output
set macros [lrange $argv 1 end]
if {$output eq "" || ![llength $macros]} {
    puts stderr "usage: sram_views.tcl OUTPUT_DIR MACRO..."
    exit 1
}
if {![info exists env(PDK_ROOT)]} {
    puts stderr "sram_views: PDK_ROOT is not set"
    exit 1
}
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

foreach macro $macros {
    # Liberty without the pin slew limit
    # The kit's 0.04 ns limit on the address, mask and data pins is met by no cell at the slow corner, so
    # repair stalls on it. The SDC bounds these pins instead.
    set lib [file join $kit lib ${macro}_TT_1p8V_25C.lib]
    set text [slurp $lib]
    set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {!$count} {
        puts stderr "sram_views: no 0.04 ns pin limit found in $lib"
        exit 1
    }
    spill [file join $output [file tail $lib]] $text

    # LEF with a gate area on every input pin
    # The kit's LEF states no antenna values, so the router would see no risk on nets into the macro.
    set lef [file join $kit lef $macro.lef]
    set text [slurp $lef]
    set count [regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    if {!$count} {
        puts stderr "sram_views: no input pin found in $lef"
        exit 1
    }
    spill [file join $output [file tail $lef]] $text
    puts "sram_views: $macro, $count input pins"
}
