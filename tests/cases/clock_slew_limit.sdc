# Planted fault for scripts/clock_tree.tcl (check-clock-tree-fault): a clock-path slew limit that no tree meets
# expect: clock_slew

# Far below any clock buffer's output slew, so that every tree pin is over it
set_max_transition -clock_path 0.05 [get_clocks {clk pclk}]
