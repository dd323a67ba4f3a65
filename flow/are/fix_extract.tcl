# are: parasitics of the clearing round's routed database, for the post-route repair stage
# The extraction runs in a session of its own and its database is never saved: the extractor orders the
# routed wires of every net in place, and the detailed router later reads such wires as non-orthogonal
# (DRT-1010 on 18 nets in the post-route repair stage's fourth run, runs/route_08). The repair session reads
# the SPEF that this session writes for each corner of the flow.
source flow/are/settings.tcl
source flow/lib/flow.tcl

# Each corner takes the kit's extraction rules of its own set, the maximum at the slow corner and the
# minimum at the fast one, as the hand-off views do.
set rules_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set ::clock_tree_built 1
flow_open clear
define_process_corner -ext_model_index 0 X
foreach corner $corners {
    if {![dict exists $rules_of $corner]} {
        flow_fail "fix_extract: no extraction rules for $corner"
    }
    set spef $build_dir/fix_$corner.spef
    file delete $spef
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_of $corner].calibre
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} {
        flow_fail "fix_extract: extraction at $corner gave no parasitics"
    }
    puts "fix_extract: $corner parasitics in $spef"
}
