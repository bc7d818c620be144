# Hand-off views

# Pick the corner of this session
# Each corner is written in a session of its own, because with several corners loaded every timing view
# takes the slow corner's clock to output, which hides hold misses at the next level.
set corner $::env(VIEW_CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
set top t2_comb_demap
set views build/views
file mkdir $views

# Load the final design with this corner's libraries
read_db build/pnr/6_final.odb
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get $libraries $corner] cell_library sram_library
read_liberty $kit/sg13g2_stdcell/lib/$cell_library.lib
read_liberty $kit/sg13g2_sram/lib/$sram_library.lib

# Drop the port drivers from the functional constraints
# A timing model would count the driving cell into every arc from an input port.
set source [open constraints/func.sdc]
set sdc_text [read $source]
close $source
set kept {}
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { lappend kept $line }
}
set model_sdc $views/func_without_drivers_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink

# Time against the built tree
set ::clock_tree_built 1
read_sdc $model_sdc

# Extract the wires
# The kit's extraction rules for OpenROAD hold one model, so every corner's SPEF comes from the same rules.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
puts "views: $corner parasitics in $views/${top}_$corner.spef"

# Write the timing model at the slow and fast corners
if {$corner ne "typ"} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
  puts "views: $corner timing model in $views/${top}_$corner.lib"
}

# Write the views that no corner changes
# The typical session writes them, so that each view comes from exactly one session.
if {$corner eq "typ"} {
  write_verilog $views/$top.v
  write_abstract_lef $views/$top.lef
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $views/${top}_$mode.sdc
  }
  puts "views: netlist, LEF abstract and constraints of both modes in $views"
}
