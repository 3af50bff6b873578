source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan_swap

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails along the rows feed the cells, TopMetal1 straps across the strip are the block's supply pins, and
# Metal5 straps along the strip tie the TopMetal1 straps together. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs bring their supplies up on Metal4 straps. Metal5 straps across each macro join them to the TopMetal1
# straps above, at a pitch that puts straps over both the periphery supply near the pin edge and the array supply.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies 3_power_grid
check_macros 3_power_grid
check_constrained 3_power_grid
save_stage 3_power_grid
