# are: extracted wires of the detailed route at one corner of the flow: EXTRACT_CORNER
source flow/are/settings.tcl
source flow/lib/flow.tcl

# The kit's extraction rules: the maximum set for the slow corner, the minimum set for the fast one. The
# extraction runs in a session of its own and the database is not saved, since the extractor rewrites the
# routed wires in memory into a form that the detailed router then refuses (DRT-1010, runs/route_05).
set rules_of {ss_100C_1v60 max ff_n40C_1v95 min}
set corner $::env(EXTRACT_CORNER)
if {![dict exists $rules_of $corner]} {
    flow_fail "extract: no extraction rules for $corner"
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_of $corner].calibre

flow_open route
set spef $build_dir/route_$corner.spef
file delete $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
if {![file exists $spef]} {
    flow_fail "extract: extraction at $corner gave no parasitics"
}
puts "extract: $spef"
