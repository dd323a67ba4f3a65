# Checks of a finished database: legal placement, supplies in one piece, every signal net routed

proc flow_final_failures {} {
    set failures {}
    if {[catch {check_placement} message]} {
        lappend failures "placement: $message"
    }
    foreach net [list $::supply_net $::ground_net] {
        if {![check_power_grid -net $net]} {
            lappend failures "$net is not in one piece"
        }
    }
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && \
                [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    if {$unrouted} {
        lappend failures "$unrouted nets without wires"
    }
    return $failures
}
