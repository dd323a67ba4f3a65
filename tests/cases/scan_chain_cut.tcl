# Planted fault for scripts/scan_shift.tcl (check-scan-fault): chain 3 cut after its tenth flip-flop
# expect: chain_3

set block [ord::get_db_block]
set net [[$block findBTerm scan_in\[3\]] getNet]
for {set step 0} {$step < 10} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set net [[[$iterm getInst] findITerm Q] getNet]
            break
        }
    }
}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}
