# Metal-only ECO of release 1.5: the SRAMs' functional A_WEN and B_REN follow the port enables
#
# Release 1.4 ties A_WEN and B_REN of every SRAM to 1, and each port's A_MEN or B_MEN gates the access. This
# stage takes each of the ten pins off its tie net and puts it on the net that drives the same port's
# enable pin, A_WEN beside A_MEN and B_REN beside B_MEN, so that an idle port has MEN, WEN and REN all 0.
# No cell is added, removed, moved or resized: the tie cells keep driving A_DLY and B_DLY, and only the
# changed nets are routed again. The stage fails if any cell differs from release 1.4's routed layout.

# Load release 1.4's routed design
read_db build/pnr/6_final.odb
set ::clock_tree_built 1
source flow/kit.tcl
source flow/scenes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set out build/eco/pnr
file mkdir $out
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The pins to move, each with the enable pin of its port
set moves {A_WEN A_MEN B_REN B_MEN}

# Find the SRAMs
set srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]}
}]]
if {[llength $srams] != 5} { error "sram_enables: [llength $srams] SRAMs found, 5 expected" }

# Time release 1.4's layout
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_slack sram_enables_before

# Note each cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The driver of a net, as instance and pin
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [list [[$driver getInst] getName] [[$driver getInst] getMaster] [[$driver getMTerm] getName]]
}

# Move the pins between incremental global routes
# Each pin must sit on a net that a tie-high cell drives, and the enable pin on a signal net of its own
# driver. A net that is held against changes is freed for the edit and held again after it.
global_route -start_incremental
set touched [dict create]
foreach name $srams {
  set inst [$block findInst $name]
  foreach {pin enable_pin} $moves {
    set iterm [$inst findITerm $pin]
    set enable_iterm [$inst findITerm $enable_pin]
    set tie_net [$iterm getNet]
    set enable_net [$enable_iterm getNet]
    if {$tie_net eq "NULL" || $enable_net eq "NULL"} { error "sram_enables: $name/$pin or $name/$enable_pin is on no net" }
    lassign [net_driver $tie_net] tie_inst tie_master tie_pin
    if {$tie_inst eq "" || ![string match sg13g2_tiehi* [$tie_master getName]]} {
      error "sram_enables: $name/$pin is on [$tie_net getName], which no tie-high cell drives"
    }
    lassign [net_driver $enable_net] enable_driver enable_master enable_driver_pin
    if {$enable_driver eq "" || [$enable_net getSigType] ne "SIGNAL"} {
      error "sram_enables: $name/$enable_pin is on [$enable_net getName], which is no driven signal net"
    }
    set held [list]
    foreach net [list $tie_net $enable_net] {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
    $iterm disconnect
    $iterm connect $enable_net
    foreach net $held { $net setDoNotTouch 1 }
    dict set touched [$tie_net getName] $tie_net
    dict set touched [$enable_net getName] $enable_net
    puts [format "sram_enables: %s/%s from %s (%s/%s) to %s (%s/%s, with %s)" $name $pin [$tie_net getName] \
      $tie_inst $tie_pin [$enable_net getName] $enable_driver $enable_driver_pin $enable_pin]
  }
}

# Take the wires off the changed nets
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "sram_enables: [dict size $touched] nets routed again: [join [dict keys $touched] {, }]"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $out/6_eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
puts "sram_enables: [check_antennas -report_file $out/6_eco_antennas.rpt] antenna violations"
with_output_to_variable drc_text {drt::check_drc -output_file $out/6_eco_drc_check.rpt}
puts $drc_text
if {![regexp {check_drc: (\d+) violations} $drc_text -> drc_count]} { error "sram_enables: no count from check_drc" }
puts "sram_enables: $drc_count routing rule violations"

# Fail on any cell that changed master, place or orientation, or was added or removed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $name }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  error "sram_enables: base layers changed: [llength $changed] cells moved, resized or added, such as [lrange $changed 0 4]"
}
puts "sram_enables: [dict size $before] cells, none added, removed, moved or resized"

# Fail on a pin that is not on its enable's net
foreach name $srams {
  set inst [$block findInst $name]
  foreach {pin enable_pin} $moves {
    if {[[$inst findITerm $pin] getNet] ne [[$inst findITerm $enable_pin] getNet]} {
      error "sram_enables: $name/$pin is not on the net of $name/$enable_pin"
    }
  }
}

# Save
# The database is written before extraction, which drops the router's patches.
write_db $out/6_eco.odb
write_def $out/6_eco.def
write_verilog $out/6_eco.v

# Time the changed design, and each path that ends at a moved pin or at its enable
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_slack sram_enables_after
foreach name $srams {
  foreach {pin enable_pin} $moves {
    foreach end [list $pin $enable_pin] {
      set end_pin [get_pins $name/$end]
      puts [format "sram_enables: slack at %s/%s: setup %.3f ns, hold %.3f ns" $name $end \
        [get_property $end_pin slack_max] [get_property $end_pin slack_min]]
    }
  }
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
