# Setup slack at every endpoint of a routed layout, at the slow corner, with the worst path's start and depth
# Inputs (environment): SLACK_DB layout database, SLACK_SPEF its slow-corner parasitics, SLACK_SDC the
# functional constraints, SLACK_OUT the table to write (endpoint, startpoint, slack in ns, cells on the path).
# Run from the repository root: openroad -no_init -exit scripts/endpoint_slack.tcl
foreach name {SLACK_DB SLACK_SPEF SLACK_SDC SLACK_OUT} {
  if {![info exists ::env($name)]} { error "endpoint_slack: $name is not set" }
}
# The platform's cell view, as the sign-off command reads it, and the kit's SRAM view
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
# Time the built tree, with early and late paths apart
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# One worst path to each endpoint, in every group
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set out [open $::env(SLACK_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ns\tcells"
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set slack [get_property $end slack]
  # Cells on the path: the points are pins, two a cell (input and output), and the start register's clock pin
  set cells [expr {[llength [get_property $end points]] / 2}]
  puts $out "$endpoint\t$startpoint\t[format %.4f $slack]\t$cells"
}
close $out
puts "endpoint_slack: [llength $ends] endpoints in $::env(SLACK_OUT)"
