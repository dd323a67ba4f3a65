# Planted fault for scripts/scan_shift.tcl (check-scan-fault): a flip-flop of chain 5 whose scan enable is tied low
# expect: chain_5

# The chain stays whole, so only the shift shows that this flip-flop takes its functional input.
set block [ord::get_db_block]
set net [[$block findBTerm scan_in\[5\]] getNet]
for {set step 0} {$step < 100} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set flop [$iterm getInst]
            set net [[$flop findITerm Q] getNet]
            break
        }
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm LO] connect $low
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
