# are: flip-flops to their scan twins
source flow/are/settings.tcl
source flow/lib/flow.tcl

flow_open pdn

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable_port] getNet]

# Swap
# Each scan twin keeps the flip-flop's name, connections and region. Its enable goes to the scan enable now
# and its scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $kit_scan_twins $plain]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $kit_scan_twins $plain]] ${name}.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $twin rename $name
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $kit_scan_twins [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    flow_fail "scan_replace: $left flip-flops have no scan twin"
}
puts "scan_replace: $swapped flip-flops replaced"

flow_save scan_replace
