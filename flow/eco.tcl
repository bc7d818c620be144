# Engineering change orders on the routed design

# Load the routed design
source flow/grade.tcl
read_db $pnr/5_route.odb
set ::clock_tree_built 1
source flow/kit.tcl
source flow/scenes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Apply the listed fixes
# The fixes are OpenROAD commands in eco/fixes.tcl, such as size_cell or insert_buffer. Without the file
# the routed design passes through unchanged.
set fixes_file eco/fixes.tcl
if {[file exists $fixes_file]} {
  puts "eco: applying $fixes_file"

  # Note each cell's master and place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Edit between incremental global routes
  remove_fillers
  global_route -start_incremental
  source $fixes_file
  detailed_placement

  # Take the wires off every net of a new, resized or moved cell
  set touched_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
    }
  }
  puts "eco: [dict size $touched_nets] nets routed again"
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  # Route the changed nets and fill again
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $pnr/reports/6_final_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
  puts "eco: [check_antennas -report_file $pnr/reports/6_final_antennas.rpt] antenna violations"
} else {
  puts "eco: no $fixes_file, the routed design passes unchanged"
}

# Save
# The database is written before extraction, which drops the router's patches.
write_db $pnr/6_final.odb
write_def $pnr/6_final.def
write_verilog $pnr/6_final.v

# Report
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
report_stage_slack eco
