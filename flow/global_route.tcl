# Global routing

# Load the clock tree database
source flow/grade.tcl
read_db $pnr/4_cts.odb
set ::clock_tree_built 1
source flow/kit.tcl
source flow/scenes.tcl
source flow/ports.tcl
file mkdir $pnr/reports

# Keep signals on Metal2 to Metal5
# Metal1 carries the rails and cell pins, and the layers above Metal5 belong to the power grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve room on the lower layers
# Crowded Metal2 and Metal3 slow detailed routing far more than the capacity taken away here costs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route
# Overflow that the router cannot remove stops the stage.
global_route -congestion_report_file $pnr/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slack global_route

# Repair timing on the global routes
# Setup repair runs only when a path fails, as after the clock tree. Hold repair may use the delay cells
# that the earlier stages left alone.
unset_dont_use [get_lib_cells sg13g2_dlygate*]
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < 0} { repair_timing -setup }
repair_timing -hold -hold_margin 0.1

# Take hold buffers off the port paths and delay the port buffers instead
# remove_buffers strips every buffer when it is given no name, so it runs only with a list.
set port_holds [port_hold_buffers [ord::get_db_block] {cin_* ein_* ret_* cmb_* llr_* mbist_*}]
puts "global_route: [llength $port_holds] hold buffers on port paths removed"
if {[llength $port_holds]} { remove_buffers {*}$port_holds }
set delayed [delay_port_buffers [ord::get_db_block] {cin_* ein_* ret_* cmb_* llr_* mbist_*} 0.1]
puts "global_route: [llength $delayed] port buffers made delay cells"
detailed_placement
global_route -end_incremental

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
puts "global_route: [check_antennas -report_file $pnr/reports/5_1_antennas.rpt] antenna violations left"

# Report
estimate_parasitics -global_routing
report_stage_slack global_route
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -scene func_slow

# Save
write_guides $pnr/5_1_grt.guide
write_db $pnr/5_1_grt.odb
write_def $pnr/5_1_grt.def
