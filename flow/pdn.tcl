# Power grid of csi_agg

source [file join [file dirname [info script]] lib.tcl]

load_stage 2_scan

# Connect the supply pins
add_global_connection -net $VDD_NET -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $VSS_NET -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $VDD_NET -ground $VSS_NET

# Pitch the straps for static drop
# The rail budget is 3% of 1.60 V at the slow corner, 48 mV. The load is 8 x 5 mW in the
# macros plus about 60 mW of logic, 100 mW or 62 mA over the 6.5 mm2 core, so the mean
# current density J is 9.7 nA/um2. The met5 straps dominate if the block is fed only at
# its east and west edges. A strap of width w and same-net pitch Q over the core width L
# of 3,000 um then drops J * Q * (Rs / w) * L^2 / 8, with Rs of met5 0.039 ohm/sq at the
# max RC corner. Q = 180 um and w = 3.2 um give 24 mV, half the budget, which leaves room
# for denser regions. The met4 straps (120 um pitch, 1.6 um, 0.070 ohm/sq) span 180 um
# between met5 straps and drop 0.2 mV, and the met1 rails between met4 straps drop under
# 0.1 mV. Each macro draws 3.1 mA into its met4 ring through the via4 arrays of two or
# three met5 straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH \
  -offset [expr {$PDN_MET4_PITCH / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $PDN_MET5_WIDTH -pitch $PDN_MET5_PITCH \
  -offset [expr {$PDN_MET5_PITCH / 2.0}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the met5 straps to the macros' met4 rings
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $MACRO_MASTER \
  -halo [list $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen

# Check the grid
foreach net [list $VDD_NET $VSS_NET] {
  check_power_grid -net $net
}

save_stage 3_pdn
