# ============================================================================
# pdn.tcl : rails, straps, ring and SRAM grids
# ============================================================================

# ---- global connections -------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid ------------------------------------------------------------------
# TopMetal2 belongs to the chip.  The block's supply pins are its TopMetal1
# straps, and the ring stays within the die margin.  The rails climb straight
# to TopMetal1, since a Metal5 strap across the rows would cut the via stacks
# of the other net's rails beside it.  Each supply has a TopMetal1 strap every
# 37.8 um, so that the 80 um gaps between SRAMs hold one of each.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring    -grid core_grid -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 2.2  -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ---- SRAM grid --------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4.  Metal5 straps cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
