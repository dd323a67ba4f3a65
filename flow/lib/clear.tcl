# are: routes again round the own GDS checks' misses, on a routed database

# Guides of nets routed again on a routed database
# A net gets a guide box over the gcells of the pins given (one gcell round them, two above and right), on met1
# to met4, and each new pin a li1 guide at its gcell, as the detailed router wants for a pin's access. The global
# router is left out: in the crowded logic it sends such nets far round the overflow. The gcells that lie wholly
# inside an SRAM's outline are cut out of the box on met1 to met4, as the keep-outs over the SRAMs cut them out
# of the global route's guides (flow/are/grt.tcl), and a box that loses any of them gets a met5 guide over the
# whole box instead, so that the net can cross the SRAM on met5.
proc flow_guide_grid {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set ::gcell [lindex [[$block getGCellGrid] getGridX] 1]
    set ::pin_layer [$tech findLayer li1]
    set ::guide_layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
    set ::guide_top [$tech findLayer met5]
    set ::guide_holes {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {([$box xMin] + $::gcell - 1) / $::gcell * $::gcell}]
        set y0 [expr {([$box yMin] + $::gcell - 1) / $::gcell * $::gcell}]
        set x1 [expr {[$box xMax] / $::gcell * $::gcell}]
        set y1 [expr {[$box yMax] / $::gcell * $::gcell}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend ::guide_holes [list $x0 $y0 $x1 $y1]
        }
    }
}

proc flow_pin_cell {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $::gcell * $::gcell}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $::gcell * $::gcell}]
    return [list $x $y]
}

# The box X0 Y0 X1 Y1 less the boxes HOLES, as a list of rectangles in vertical slabs, and the number of holes
# that it meets
proc flow_box_less_holes {x0 y0 x1 y1 holes} {
    set cuts [list $x0 $x1]
    set inside {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
            continue
        }
        set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] \
            [expr {min($hy1, $y1)}]]
        lappend inside $hole
        lappend cuts [lindex $hole 0] [lindex $hole 2]
    }
    set cuts [lsort -integer -unique $cuts]
    set rects {}
    foreach xa [lrange $cuts 0 end-1] xb [lrange $cuts 1 end] {
        set blocked {}
        foreach hole $inside {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $xa && $hx1 >= $xb} {
                lappend blocked [list $hy0 $hy1]
            }
        }
        set y $y0
        foreach interval [lsort -integer -index 0 $blocked] {
            lassign $interval by0 by1
            if {$by0 > $y} {
                lappend rects [list $xa $y $xb $by0]
            }
            set y [expr {max($y, $by1)}]
        }
        if {$y < $y1} {
            lappend rects [list $xa $y $xb $y1]
        }
    }
    return [list $rects [llength $inside]]
}

# LAYERS: the guide layers from met1 up, all four by default
proc flow_guide_box {net cells {layers {}}} {
    if {![llength $layers]} {
        set layers $::guide_layers
    }
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    set x0 [expr {max(0, [tcl::mathfunc::min {*}$xs] - $::gcell)}]
    set y0 [expr {max(0, [tcl::mathfunc::min {*}$ys] - $::gcell)}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + 2 * $::gcell}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $::gcell}]
    lassign [flow_box_less_holes $x0 $y0 $x1 $y1 $::guide_holes] rects holes
    if {$holes && [lindex $layers end] eq [lindex $::guide_layers end]} {
        lappend layers $::guide_top
    }
    foreach layer $layers above [concat [lrange $layers 1 end] [lindex $layers end]] {
        if {$layer eq $::guide_top} {
            odb::dbGuide_create $net $layer $above [odb::Rect box $x0 $y0 $x1 $y1] 0
            continue
        }
        foreach rect $rects {
            lassign $rect a b c d
            odb::dbGuide_create $net $layer $above [odb::Rect box $a $b $c $d] 0
        }
    }
}

proc flow_guide_pin {net cell} {
    lassign $cell x y
    set guide [odb::dbGuide_create $net $::pin_layer [lindex $::guide_layers 0] \
        [odb::Rect box $x $y [expr {$x + $::gcell}] [expr {$y + $::gcell}]] 0]
    $guide setIsConnectedToTerm 1
}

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
# The round runs up to PASSES passes and ends after the first pass whose checks both pass. A pass writes a DEF
# and a GDS of the database (flow/are/gds.py) in WORK/pass<n> and runs the own GDS checks on them, side by side:
# scripts/check_gds_antenna.py (partial antenna ratios with the cells' and SRAMs' gates) and
# scripts/check_gds_macros.py (the kit's back-end rules inside the SRAM outlines). scripts/clear_nets.py names
# the net of each miss. Each piece over its antenna limit gets diodes beside the net's input pin nearest the
# piece's largest gate, as many as bring its limit 10% above its ratio (scripts/clear_nets.py gives the cap),
# each with a guide box to that pin on no layer above the piece's own, since a diode protects the piece only
# where the route joins it on that layer or below; each net at an SRAM marker and each net with new diodes
# loses its wires and keeps its global route guides, which keep off the SRAMs (flow/are/grt.tcl); the router
# routes them again from round 0 to round ROUNDS, with the keep-outs over the SRAMs (flow/lib/route.tcl) in the
# database. Diodes are named ANTENNA_CLEAR_<LABEL>_<PASS>_<n>. Returns the number of nets routed again in all
# passes.
proc flow_clear {label work rounds passes} {
    set routed 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        lassign [flow_clear_pass $label $work/pass$pass $rounds $pass] clean nets
        incr routed $nets
        if {$clean} {
            puts "$label: pass $pass: both GDS checks pass, the round ends"
            break
        }
        if {!$nets} {
            puts "$label: pass $pass: no net to route again, the round ends"
            break
        }
    }
    if {$pass > $passes} {
        puts "$label: the round ends after its last pass $passes; the final checks judge its route"
    }
    return $routed
}

# One pass; returns whether both checks passed, and the number of nets routed again
proc flow_clear_pass {label work rounds pass} {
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
    # without a closing line. The macro check takes four threads, the antenna check the rest.
    set antenna_threads [expr {max(1, $::threads - 4)}]
    set antenna [list $python scripts/check_gds_antenna.py --gds $work/probe.gds --top $::design --tlef $tlef \
        --def $work/probe.def --lef {*}$lefs --threads $antenna_threads]
    set macros [list $python scripts/check_gds_macros.py --gds $work/probe.gds --top $::design \
        --work [file normalize $work/macros] --threads 4]
    catch {exec sh -c "[join $antenna] > $work/antenna.log 2>&1 & [join $macros] > $work/macros.log 2>&1 & wait"}
    flow_clear_run $label $work/clear_nets.log $python scripts/clear_nets.py --def $work/probe.def --lef {*}$lefs \
        --tlef $tlef --antenna $work/antenna.log --macros $work/macros.log --out $work/list.txt
    set passed 0
    foreach log {antenna macros} {
        set channel [open $work/$log.log r]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(REPORT|PASS|FAIL) } $line]} {
                puts "$label: pass $pass: $line"
            }
            if {[regexp {^PASS } $line]} {
                incr passed
            }
        }
        close $channel
    }
    if {$passed == 2} {
        return [list 1 0]
    }

    # Diodes and nets
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set tech [[ord::get_db] getTech]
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
        set level [lsearch -exact {met1 met2 met3 met4 met5} $layer]
        if {$level < 0} {
            flow_fail "$label: unread layer in $work/list.txt: $line"
        }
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
            set diode [odb::dbInst_create $block $diode_master "ANTENNA_CLEAR_${label}_${pass}_$count"]
            [$diode findITerm DIODE] connect $net
            $diode setLocation $sink_x $sink_y
            $diode setPlacementStatus PLACED
            lappend diodes [list $diode $target [expr {min($level, 3)}]]
            incr count
        }
    }
    close $channel
    if {$unknown && ![dict size $nets]} {
        flow_fail "$label: none of the nets of $work/list.txt is in the database"
    }
    puts "$label: pass $pass: [dict size $nets] nets to route again, $count diodes"
    if {![dict size $nets]} {
        return [list 0 0]
    }

    # Legalization of this pass's diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && \
                ![string match "ANTENNA_CLEAR_${label}_${pass}_*" [$inst getName]]} {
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
    # Each net keeps the global route's guides; a diode gets a box to the pin it serves, on the guide layers up
    # to its piece's, and a guide at its pin.
    flow_guide_grid
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach entry $diodes {
        lassign $entry diode target top
        set cell [flow_pin_cell [$diode findITerm DIODE]]
        flow_guide_box [$target getNet] [list $cell [flow_pin_cell $target]] [lrange $::guide_layers 0 $top]
        flow_guide_pin [$target getNet] $cell
    }
    flow_detailed_route $label $work/drc.rpt $rounds
    global_connect
    return [list 0 [dict size $nets]]
}
