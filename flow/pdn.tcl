# Power grid

source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/2_1_floorplan.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring and grid
# TopMetal1 runs vertical and TopMetal2 horizontal. The ring takes the supply
# pads' core-side pins, so every pad feeds it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_strap_width \
    -pitch $grid_strap_pitch -offset $grid_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $grid_strap_width \
    -pitch $grid_strap_pitch -offset $grid_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Strap the SRAMs on Metal5
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and no core strap
# reaches them. Three pairs of straps cross all three pins in N and FS alike.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage 2_floorplan
