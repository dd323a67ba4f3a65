# are: power grid
source flow/are/settings.tcl
source flow/lib/flow.tcl

flow_open floorplan

# Supplies
# Cells and SRAMs share one supply, VDD and VSS, on their VPWR/VGND and vccd1/vssd1 pins.
add_global_connection -net $supply_net -pin_pattern {^VPWR$} -power
add_global_connection -net $supply_net -pin_pattern {^VPB$}
add_global_connection -net $supply_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $supply_net -ground $ground_net

# Core grid
# The met5 straps run from the west edge to the east edge, and their ends are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn_met4_width -pitch $pdn_met4_pitch -offset $pdn_met4_offset
add_pdn_stripe -grid core -layer met5 -width $pdn_met5_width -pitch $pdn_met5_pitch -offset $pdn_met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The met5 straps cross every SRAM and drop onto the vertical met4 segments of its supply ring.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters -halo $floorplan_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net [list $supply_net $ground_net] {
    if {![check_power_grid -net $net]} {
        flow_fail "pdn: $net is not in one piece"
    }
}

flow_save pdn
