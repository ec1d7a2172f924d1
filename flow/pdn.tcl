# supply connections, the SRAM array and periphery both on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The block's supply pins are its TopMetal1 stripes. TopMetal2 is left to the chip, which reaches the block there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 stripes run in the gap between two rails, on the Metal5 track grid, ten rows apart for each net. A stripe
# over a rail, or one that comes within the Metal5 spacing of a rail's TopVia1 landing, makes pdngen drop that
# rail's via stacks to TopMetal1, and the rails left without a stack stop it with PDN-0179. At 1.68 um above one
# rail and 2.1 um below the next, a 2 um stripe clears both landings by 0.37 um.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 1.68 -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4. Metal5 stripes at a 20 um pitch cross each of them (the shortest,
# VDD! of the single-port macro, is 38.8 um long) and rise to the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
