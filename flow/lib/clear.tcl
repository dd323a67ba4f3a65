# are: routes again round the own GDS checks' misses, on a routed database

# Diodes that the antenna repairs placed beside an instance
proc flow_diodes_beside {inst} {
    set box [$inst getBBox]
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        if {[[$other getMaster] getType] ne "CORE_ANTENNACELL" || ![string match ANTENNA_* [$other getName]]} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] <= [$box xMax] && [$obox xMax] >= [$box xMin] &&
            [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend found $other
        }
    }
    return $found
}

# Detailed route on a routed database up to round ROUNDS
# A diode beside a cell can leave one of its pins without an access point, and the router then stops with
# DRT-1231 (runs/route_10: u_peak/res_data[39]_reg/RESET_B). The diodes that touch that cell are taken out again,
# the nets of the pin and of those diodes lose their wires, and the router starts again, up to eight times.
# Returns the number of diodes taken out.
proc flow_detailed_route {label drc_report rounds} {
    set block [ord::get_db_block]
    set removed 0
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $rounds -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt >= 8 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            flow_fail "$label: detailed route stopped: $message"
        }
        # The router prints the database's name, whose brackets keep their escapes.
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            flow_fail "$label: no instance for the pin $pin_name without access"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        foreach diode [flow_diodes_beside $inst] {
            foreach diode_iterm [$diode getITerms] {
                set diode_net [$diode_iterm getNet]
                if {$diode_net ne "NULL" && [$diode_net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$diode_net getWire]
                }
            }
            odb::dbInst_destroy $diode
            incr removed
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "$label: $pin_name had no access point; diodes beside its cell taken out, its net to be routed again"
    }
    puts "$label: $removed diodes taken out again beside pins without access"
    return $removed
}

proc flow_clear_run {label log args} {
    if {[catch {exec {*}$args >& $log} message]} {
        flow_fail "$label: [lindex $args 0] [lindex $args 2] stopped, see $log"
    }
}

# Clearing round
# The router's antenna repair counts a driver's or a diode's diffusion for every wire of its net, and the
# unfinished route leaves markers inside the SRAMs' outlines, which the sign-off command reads as black boxes.
# The round writes a DEF and a GDS of the database (flow/are/gds.py) in WORK and runs the own GDS checks on them:
# scripts/check_gds_antenna.py (partial antenna ratios with the cells' and SRAMs' gates) and
# scripts/check_gds_macros.py (the kit's back-end rules inside the SRAM outlines). scripts/clear_nets.py names
# the net of each miss. Each piece over its antenna limit gets diodes beside the net's input pin nearest the
# piece's largest gate, as many as bring its limit 10% above its ratio (at most eight), so that the router can
# join them below the piece; each net at an SRAM marker and each net with new diodes loses its wires; the router
# routes them again from round 0 to round ROUNDS, with the keep-outs over the SRAMs (flow/lib/route.tcl) in the
# database. Diodes are named ANTENNA_CLEAR_<LABEL>_<n>. Returns the number of nets routed again.
proc flow_clear {label work rounds} {
    set block [ord::get_db_block]
    file mkdir $work
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    set tlef $platform/lef/sky130_fd_sc_hd.tlef
    set lefs [concat [list $platform/lef/sky130_fd_sc_hd_merged.lef] [lsort [glob build/views/*.lef]]]

    # Probe
    write_def $work/probe.def
    flow_clear_run $label $work/gds.log klayout -zz -rd def_file=$work/probe.def -rd out=$work/probe.gds \
        -r flow/are/gds.py
    # The checks end with status 1 on a miss; scripts/clear_nets.py reads their logs and stops on one
    # without a closing line.
    catch {exec $python scripts/check_gds_antenna.py --gds $work/probe.gds --top $::design --tlef $tlef \
        --def $work/probe.def --lef {*}$lefs --threads $::threads >& $work/antenna.log}
    catch {exec $python scripts/check_gds_macros.py --gds $work/probe.gds --top $::design \
        --work [file normalize $work/macros] --threads $::threads >& $work/macros.log}
    flow_clear_run $label $work/clear_nets.log $python scripts/clear_nets.py --def $work/probe.def --lef {*}$lefs \
        --tlef $tlef --antenna $work/antenna.log --macros $work/macros.log --out $work/list.txt
    foreach log {antenna macros} {
        set channel [open $work/$log.log r]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(REPORT|PASS|FAIL) } $line]} {
                puts "$label: $line"
            }
        }
        close $channel
    }

    # Diodes and nets
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set nets [dict create]
    set diodes {}
    set count 0
    set unknown 0
    set channel [open $work/list.txt r]
    while {[gets $channel line] >= 0} {
        lassign $line kind name
        # The DEF escapes the brackets of the database's names; the reader may keep or drop the escapes.
        set plain [string map [list \\ {}] $name]
        foreach candidate [list $name $plain [string map [list \[ \\\[ \] \\\]] $plain]] {
            set net [$block findNet $candidate]
            if {$net ne "NULL"} {
                break
            }
        }
        if {$net eq "NULL"} {
            puts "$label: no net $name in the database, left to the final checks"
            incr unknown
            continue
        }
        dict set nets $name $net
        if {$kind eq "macro"} {
            continue
        }
        if {$kind ne "antenna" || [llength $line] != 6} {
            flow_fail "$label: unread line of $work/list.txt: $line"
        }
        lassign $line kind name layer wanted gate_x gate_y
        set x [flow_dbu $gate_x]
        set y [flow_dbu $gate_y]
        set target NULL
        set nearest inf
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
            set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
            if {$dx + $dy < $nearest} {
                set nearest [expr {$dx + $dy}]
                set target $iterm
            }
        }
        if {$target eq "NULL"} {
            flow_fail "$label: the net $name has no input pin"
        }
        set sink [$target getInst]
        lassign [$sink getLocation] sink_x sink_y
        for {set n 0} {$n < $wanted} {incr n} {
            set diode [odb::dbInst_create $block $diode_master "ANTENNA_CLEAR_${label}_$count"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation $sink_x $sink_y
            $diode setPlacementStatus PLACED
            lappend diodes [list $diode $target]
            incr count
        }
    }
    close $channel
    if {$unknown && ![dict size $nets]} {
        flow_fail "$label: none of the nets of $work/list.txt is in the database"
    }
    puts "$label: [dict size $nets] nets to route again, $count diodes"
    if {![dict size $nets]} {
        return 0
    }

    # Legalization of the diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match "ANTENNA_CLEAR_${label}_*" [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    # Guides and route
    # Each net keeps the global route's guides; a diode gets a box to the pin it serves and a guide at its pin.
    flow_guide_grid
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach pair $diodes {
        lassign $pair diode target
        set cell [flow_pin_cell [$diode findITerm DIODE]]
        flow_guide_box [$target getNet] [list $cell [flow_pin_cell $target]]
        flow_guide_pin [$target getNet] $cell
    }
    flow_detailed_route $label $work/drc.rpt $rounds
    global_connect
    return [dict size $nets]
}
