# are: synthesis for the slow corner
yosys -import
source flow/are/settings.tcl
source flow/lib/kit.tcl

set cell_lib [kit_cell_lib $synth_corner]
set dont_use {}
foreach cell [concat $kit_dont_use $synth_dont_use] {
    lappend dont_use -dont_use $cell
}

# Libraries
read_liberty -lib $cell_lib
foreach master $sram_masters {
    read_liberty -lib [kit_sram_lib $master]
}

# Sources
if {![llength $rtl_files]} {
    error "synth: no RTL files"
}
read_verilog -sv {*}$rtl_files

hierarchy -check -top $design

# Assertions are for simulation only
chformal -remove

# Kept units, with their parameterized copies
proc modules_named {name} {
    set found {}
    foreach pattern [list $name "\$paramod\\$name\\*"] {
        foreach module [split [string trim [tee -q -s result.string select -list-mod $pattern]] \n] {
            if {$module ne "" && ![string match Warning:* $module]} {
                lappend found $module
            }
        }
    }
    return $found
}
foreach name $synth_keep_modules {
    foreach module [modules_named $name] {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# Generic synthesis
# Adders stay generic for ABC, with a parallel prefix carry, since the kit's full-adder cells are slow at ss.
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Mapping
dfflibmap -liberty $cell_lib {*}$dont_use
opt
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel
abc -liberty $cell_lib -D $synth_period_ps -script flow/are/abc.script -constr $constraints {*}$dont_use
opt_clean -purge
setundef -zero
hilomap -singleton -hicell $kit_tie_master HI -locell $kit_tie_master LO
splitnets
opt_clean -purge

# A kept unit with one parameter set takes its plain name in the netlist
foreach name $synth_keep_modules {
    set copies [modules_named $name]
    if {[llength $copies] == 1 && [lindex $copies 0] ne $name} {
        chtype -map [lindex $copies 0] $name
        yosys rename [lindex $copies 0] $name
    }
}

# Checks and reports
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap master $sram_masters {list -liberty [kit_sram_lib $master]}]]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
