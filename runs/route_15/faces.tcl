# Logic that serves only one SRAM's face registers, for the record in this folder. Run from a checkout:
#   DB=<database> openroad -exit runs/route_15/faces.tcl
# For each SRAM: its face registers (flow/are/face_registers.tcl), and the cells whose every load is a face
# register of that SRAM or such a cell (fan-in), or whose every input is driven by one (fan-out), up to six
# rounds, leaving out flip-flops, macros and cells on ports. Prints the cells and their area.
source flow/are/face_registers.tcl
read_db $::env(DB)
set block [ord::get_db_block]
proc is_seq {inst} { return [regexp {__s?e?df|__dl} [[$inst getMaster] getName]] }
proc is_clocknet {net} { return [expr {[$net getSigType] eq "CLOCK"}] }
set total 0
set totalf 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set F [dict create]
  foreach it [$macro getITerms] {
    if {[$it getNet] eq "NULL"} continue
    if {[[$it getMTerm] getSigType] ni {SIGNAL}} continue
    foreach r [face_registers $it] { dict set F [$r getName] $r }
  }
  set C [dict create]
  # fan-in: cells whose every load is in F or C
  for {set pass 0} {$pass < 6} {incr pass} {
    set added 0
    foreach name [dict keys [dict merge $F $C]] {
      set inst [$block findInst $name]
      foreach it [$inst getITerms] {
        if {![$it isInputSignal]} continue
        set net [$it getNet]
        if {$net eq "NULL" || [is_clocknet $net]} continue
        foreach src [$net getITerms] {
          if {![$src isOutputSignal]} continue
          set d [$src getInst]
          set dn [$d getName]
          if {[dict exists $F $dn] || [dict exists $C $dn] || [is_seq $d] || [[$d getMaster] isBlock]} continue
          set ok 1
          foreach o [$d getITerms] {
            if {![$o isOutputSignal] || [$o getNet] eq "NULL"} continue
            if {[llength [[$o getNet] getBTerms]] > 0} {set ok 0}
            foreach l [[$o getNet] getITerms] {
              if {[$l isOutputSignal]} continue
              set ln [[$l getInst] getName]
              if {![dict exists $F $ln] && ![dict exists $C $ln]} {set ok 0; break}
            }
          }
          if {$ok} {dict set C $dn $d; incr added}
        }
      }
      # fan-out: cells whose every input driver is in F or C
      foreach it [$inst getITerms] {
        if {![$it isOutputSignal]} continue
        set net [$it getNet]
        if {$net eq "NULL"} continue
        foreach l [$net getITerms] {
          if {[$l isOutputSignal]} continue
          set d [$l getInst]; set dn [$d getName]
          if {[dict exists $F $dn] || [dict exists $C $dn] || [is_seq $d] || [[$d getMaster] isBlock]} continue
          set ok 1
          foreach i [$d getITerms] {
            if {![$i isInputSignal] || [$i getNet] eq "NULL"} continue
            if {[is_clocknet [$i getNet]]} continue
            set hasdrv 0
            foreach s [[$i getNet] getITerms] {
              if {![$s isOutputSignal]} continue
              set hasdrv 1
              set sn [[$s getInst] getName]
              if {![dict exists $F $sn] && ![dict exists $C $sn]} {set ok 0}
            }
            if {[llength [[$i getNet] getBTerms]] > 0} {set ok 0}
          }
          if {$ok} {dict set C $dn $d; incr added}
        }
      }
    }
    if {$added == 0} break
  }
  set a 0; set af 0
  dict for {n i} $C { set m [$i getMaster]; set a [expr {$a + [$m getWidth]*[$m getHeight]/1e6}] }
  dict for {n i} $F { set m [$i getMaster]; set af [expr {$af + [$m getWidth]*[$m getHeight]/1e6}] }
  puts [format "%-40s face %4d cells %8.0f um2, cone %5d cells %8.0f um2" [$macro getName] [dict size $F] $af [dict size $C] $a]
  set total [expr {$total+$a}]; set totalf [expr {$totalf+$af}]
}
puts [format "total face %.0f cone %.0f" $totalf $total]
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
puts [format "standard cells %.0f um2, face logic %.1f%% of it" $cells [expr {100.0 * $total / $cells}]]
