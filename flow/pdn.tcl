# Power grid

# Read the scan netlist on the floorplan
source flow/grade.tcl
read_db $pnr/scan_swap.odb
source flow/kit.tcl

# Join the supply pins of cells and SRAMs
# The SRAM array supply VDDARRAY! runs on the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# TopMetal2 carries the block's supply pins. Its straps are 8 um wide at a 100 um pitch per pair, so lines
# of the two nets stay 42 um apart, well over the 5 um that wide TopMetal2 needs beside another line.
define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.0 -offset 20.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 100.0 -offset 30.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAM supply pins run upright on Metal4, so horizontal Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Build and check
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save
write_db $pnr/pdn.odb
write_def $pnr/pdn.def
