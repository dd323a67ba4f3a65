# Planted fault for scripts/clock_tree.tcl (check-clock-tree-fault): an SRAM clock pin on the unbuffered root
# expect: skew

# The far cross-spectrum bank's read clock taken straight from the clk port, across the die
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set pin [[$block findInst u_xs1.u_ram] findITerm clk1]
$pin disconnect
$pin connect $root
