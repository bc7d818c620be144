# Detailed routing

# Load the globally routed database
source flow/grade.tcl
read_db $pnr/5_1_grt.odb
set ::clock_tree_built 1
source flow/kit.tcl
source flow/scenes.tcl
read_guides $pnr/5_1_grt.guide
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill the rows
# Decap cells break the Metal1 spacing rule M1.b next to some cells, so only plain fill is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route
detailed_route -output_drc $pnr/reports/5_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1

# Check
puts "route: [check_antennas -report_file $pnr/reports/5_route_antennas.rpt] antenna violations"
with_output_to_variable drc_text {drt::check_drc -output_file $pnr/reports/5_route_drc_check.rpt}
puts $drc_text
regexp {check_drc: (\d+) violations} $drc_text -> drc_count
puts "route: $drc_count routing rule violations"

# Save
# The database is written before extraction, which drops the router's patches.
write_db $pnr/5_route.odb
write_def $pnr/5_route.def
write_verilog $pnr/5_route.v

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
report_stage_slack route
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
