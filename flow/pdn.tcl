# Power grid

source [file join [file dirname [info script]] lib.tcl]

load_stage 2_scan

# Connect the supply pins
add_global_connection -net $VDD_NET -pin_pattern $PDN_POWER_PINS -power
add_global_connection -net $VSS_NET -pin_pattern $PDN_GROUND_PINS -ground
global_connect
set_voltage_domain -name CORE -power $VDD_NET -ground $VSS_NET

# Lay the rails and straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins $PDN_UPPER_STRAP_LAYER
add_pdn_stripe -grid core_grid -layer $PDN_RAIL_LAYER -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer $PDN_LOWER_STRAP_LAYER -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH \
  -offset [expr {$PDN_MET4_PITCH / 2.0}]
add_pdn_stripe -grid core_grid -layer $PDN_UPPER_STRAP_LAYER -width $PDN_MET5_WIDTH -pitch $PDN_MET5_PITCH \
  -offset [expr {$PDN_MET5_PITCH / 2.0}]
add_pdn_connect -grid core_grid -layers [list $PDN_RAIL_LAYER $PDN_LOWER_STRAP_LAYER]
add_pdn_connect -grid core_grid -layers [list $PDN_LOWER_STRAP_LAYER $PDN_UPPER_STRAP_LAYER]

# Join the upper straps to the macros' rings
# The macros' rings lie on the lower strap layer.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $MACRO_MASTER \
  -halo [list $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers [list $PDN_LOWER_STRAP_LAYER $PDN_UPPER_STRAP_LAYER]

pdngen

# Check the grid
foreach net [list $VDD_NET $VSS_NET] {
  check_power_grid -net $net
}

save_stage 3_pdn
