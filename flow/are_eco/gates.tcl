# are_eco: the bright-target gates mapped to the kit's cells for the ECO script
yosys -import
source flow/are/settings.tcl
source flow/lib/kit.tcl

set eco_dir [expr {[info exists ::env(ARE_ECO_DIR)] ? $::env(ARE_ECO_DIR) : "build/are_eco"}]
set cell_lib [kit_cell_lib $synth_corner]
set dont_use {}
foreach cell [concat $kit_dont_use $synth_dont_use] {
    lappend dont_use -dont_use $cell
}

read_liberty -lib $cell_lib
read_verilog eco/bright_gates.v
synth -top are_bright_gates -flatten
# Mapped for delay like the base, since the line test joins the accumulate enable's path to the banks
set constraints $eco_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel
abc -liberty $cell_lib -D 2000 -script flow/are/abc.script -constr $constraints {*}$dont_use
opt_clean -purge
check -assert -mapped
tee -o $eco_dir/gates_stat.txt stat -liberty $cell_lib
write_json $eco_dir/gates.json
write_verilog -noattr $eco_dir/gates.v
