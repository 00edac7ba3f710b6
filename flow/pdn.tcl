# Power grid of sk_flagger

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins; the chip reaches them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the core
# They run parallel to the rails, so they take a grid of their own: in the rails' grid pdngen
# would look for them above each rail and stop with PDN-0179. Each strap lies over a rail of its
# own net, the VSS strap on a VSS rail and the VDD strap nine rows above it, because pdngen does
# not see this grid when it stacks vias from the rails to TopMetal1: with the VSS strap on a VDD
# rail one stack shorted VDD to VSS on Metal5.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 75.6 -spacing 32.02 -offset 22.68
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grid
# VDD! and VSS! run upright on Metal4, VDD! partly only over the periphery (38.8 um from the
# pin edge), and VDDARRAY! only over the array (73.3 um tall on the 256x64 macros). Straps of
# each net every 34 um, 1.8 um wide, land a VDD and a VSS strap inside any window taller than
# 35.8 um, in either orientation, so every stripe of the three pins gets a via.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo {2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 34.0 -spacing 15.2 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
