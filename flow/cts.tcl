# Clock tree synthesis

# Load the placed design
source flow/grade.tcl
read_db $pnr/placed.odb
source flow/kit.tcl
source flow/scenes.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Find the SRAM clock pins on the core clock
set clock_port_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_port_net} { lappend sram_clock_pins $iterm }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins on clk"

# Find each SRAM's read capture flops
# They are the registers that its read data pins reach, through buffers and inverters if repairs put any there.
proc register_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found [$inst getName]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[register_loads [$output getNet]] }
      }
    }
  }
  return $found
}
set capture_flops [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend capture_flops [$inst getName] {*}[register_loads [$iterm getNet]]
    }
  }
}
dict for {sram flops} $capture_flops {
  puts "cts: $sram has [llength [lsort -unique $flops]] read capture flops"
}

# Take the SRAMs off the register tree
# The tree builder would put them on a macro tree of its own with an unrelated latency, so they get a
# branch of their own once the register trees stand.
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# Build the register trees
# The library's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks.
# The tree may use inverters as well as buffers. Left to itself on release 1.2's placement, the builder kept
# to buffers alone, and a buffer takes over three times the internal energy of an inverter of the same
# drive for each toggle: that tree drew 2.07 mW more on the workload than one with inverters (run r16).
set clock_tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -buf_list $clock_tree_cells
report_cts

# Give the rising clock arrival at a pin, midway between early and late
proc clock_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}
estimate_parasitics -placement

# Tell whether a tree net reaches the clock pin in phase
# The net must reach the pin through buffers alone, or, where the build asks for it, through buffers and an
# even number of inverters, since a tree built mostly of inverters leaves few nets behind buffers alone.
proc reaches_port_in_phase {net} {
  set inverted 0
  set through_inverters [grade_setting sram_tap_inverters 0]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0 && !$inverted}] }
    set master [[[$driver getInst] getMaster] getName]
    if {$through_inverters && [string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# List the ungated tree nets with their arrival and driver place
# A tree net can take one more load while it drives fewer than the fanout limit of 8. Nets behind a clock
# gate are left out, since the SRAMs run on the free clock.
set tree_nets {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [llength [$net getITerms]] > 8} continue
  if {![reaches_port_in_phase $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set arrival [clock_arrival func_slow [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$arrival eq ""} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lappend tree_nets [list $net $arrival [expr {$driver_x / $micron}] [expr {$driver_y / $micron}]]
}

# Hang each SRAM on the nearest tree net that is early enough
# The SRAM's own buffer and its wire must leave it clocking no later than its earliest capture flop; 0.25 ns
# is kept for them at the slow corner. A speed grade may ask instead for the tree net that balances the
# SRAM's read data against its inputs: a clock that reaches the SRAM earlier gives its read data more of the
# period and its inputs less. The nearest tree nets that clock the SRAM at least the given lead before its
# earliest capture flop at both corners are all timed, and the one whose worse setup slack of the two sides
# is the best stays.
set sram_margin 0.25
set sram_balance [grade_setting sram_clock_balance {}]
if {$sram_balance ne ""} {
  set least_lead $sram_balance
  set sram_margin [expr {$sram_margin + $least_lead}]
}

# Worst setup slack of an SRAM's read data and of its inputs
proc sram_sides {sram} {
  set pins [get_pins -of_objects [get_cells $sram]]
  set outputs [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] */B_DOUT*]
  set inputs [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
  set slacks {}
  foreach side [list [list -through $outputs] [list -to $inputs]] {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$side]
    if {![llength $ends]} { error "cts: no setup path $side of $sram" }
    lappend slacks [get_property [lindex $ends 0] slack]
  }
  return $slacks
}

# Hang an SRAM's clock buffer on the nearest candidate net that leaves the SRAM clocking first at both corners
# A long wire adds more delay at the fast corner than the margin foresees, so each try is timed at both,
# and the try that misses least stays if none meets. The buffer's input is left on the chosen net.
proc hang_sram_buffer {sram leaf_name leaf_buffer pins candidates} {
  global micron capture_flops sram_balance least_lead
  set best ""
  foreach candidate $candidates {
    lassign $candidate net reach arrival
    [$leaf_buffer findITerm A] connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    place_inst -name $leaf_name -location [list [expr {$driver_x / double($micron)}] [expr {$driver_y / double($micron)}]]
    estimate_parasitics -placement
    set lateness [tcl::mathfunc::max {*}[lmap scene {func_slow func_fast} {
      expr {[tcl::mathfunc::max {*}[lmap iterm $pins {clock_arrival $scene $sram/[[$iterm getMTerm] getName]}]]
        - [tcl::mathfunc::min {*}[lmap flop [lsort -unique [dict get $capture_flops $sram]] {clock_arrival $scene $flop/CLK}]]}}]]
    if {$sram_balance eq ""} {
      if {$best eq "" || $lateness < [lindex $best 3]} { set best [list $net $reach $arrival $lateness] }
      if {$lateness <= 0} break
    } else {
      # A try that gives the least lead at both corners ranks by the worse of its two setup slacks; one
      # that does not ranks behind, by its lateness.
      lassign [sram_sides $sram] read_slack input_slack
      set rank [expr {$lateness <= -$least_lead ? -min($read_slack, $input_slack) : 1000.0 + $lateness}]
      if {$best eq "" || $rank < [lindex $best 4]} {
        set best [list $net $reach $arrival $lateness $rank $read_slack $input_slack]
      }
    }
    [$leaf_buffer findITerm A] disconnect
  }
  lassign $best net reach arrival lateness
  if {[[$leaf_buffer findITerm A] getNet] ne $net} {
    [$leaf_buffer findITerm A] disconnect
    [$leaf_buffer findITerm A] connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    place_inst -name $leaf_name -location [list [expr {$driver_x / double($micron)}] [expr {$driver_y / double($micron)}]]
  }
  return $best
}

# Make each SRAM's buffer and hang it
set sram_taps [dict create]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach sram [lsort -unique [lmap iterm $sram_clock_pins {[$iterm getInst] getName}]] {

  # Find the earliest capture flop
  set earliest [tcl::mathfunc::min {*}[lmap flop [lsort -unique [dict get $capture_flops $sram]] {
    clock_arrival func_slow $flop/CLK}]]

  # Find the middle of its clock pins
  set pins {}
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $sram_clock_pins {
    if {[[$iterm getInst] getName] ne $sram} continue
    lappend pins $iterm
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
    set pin_y [expr {max($pin_y, [$pin_box yMax] / double($micron))}]
  }
  set pin_x [expr {$pin_x / [llength $pins]}]

  # List the early tree nets, nearest first
  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net arrival driver_x driver_y
    if {$arrival > $earliest - $sram_margin} continue
    lappend candidates [list $net [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}] $arrival]
  }
  if {![llength $candidates]} { error "cts: no tree net clocks early enough for $sram" }
  set candidates [lrange [lsort -real -index 1 $candidates] 0 19]

  # Make the SRAM's buffer and its net
  # The buffer stands beside the tree net's driver and drives the long wire to the SRAM, which keeps the
  # edge at its input sharp.
  set leaf_name clk_sram_[string map {/ _ . _} $sram]
  set leaf_buffer [odb::dbInst_create $block $buffer_master $leaf_name]
  set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_net setSigType CLOCK
  [$leaf_buffer findITerm X] connect $leaf_net
  foreach iterm $pins {
    $iterm connect $leaf_net
  }

  # Hang the buffer on the nearest net that leaves the SRAM clocking first at both corners
  set best [hang_sram_buffer $sram $leaf_name $leaf_buffer $pins $candidates]
  lassign $best net reach arrival lateness
  dict set sram_taps $sram [list $leaf_name $leaf_buffer $pins $candidates]
  set tree_nets [lsearch -all -inline -not -index 0 $tree_nets $net]
  puts [format "cts: %s clocked from %s, %.0f um away, arriving at %.3f ns against %.3f ns at its earliest capture flop, %.3f ns before it at the later corner" \
    $sram [$net getName] $reach $arrival $earliest [expr {-$lateness}]]
  if {$sram_balance ne ""} {
    puts [format "cts: %s setup slack of the read data %.3f ns, of the inputs %.3f ns, by the placement estimate" \
      $sram [lindex $best 5] [lindex $best 6]]
  }
}
global_connect

# Build the clock gates' branch of the scan enable tree again
# The tree builder has moved the clock gates by up to 0.9 mm from the branch that detailed placement built
# for their test enables, so the branch is taken out and built anew from where they stand. Its top hangs
# from the trunk's net as before.
source flow/trees.tcl
set trunk_net [[[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm X] getNet]
set gate_pins {}
set branch_buffers {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set pin [$inst findITerm SCE]
  set box [$inst getBBox]
  lappend gate_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  set net [$pin getNet]
  while {$net ne $trunk_net} {
    set driver [[$net getFirstOutput] getInst]
    if {$driver ni $branch_buffers} { lappend branch_buffers $driver }
    set net [[$driver findITerm A] getNet]
  }
}

# Free the branch and the trunk's net from dont_touch, and build the branch anew
$trunk_net setDoNotTouch 0
foreach buffer $branch_buffers {
  $buffer setDoNotTouch 0
  [[$buffer findITerm X] getNet] setDoNotTouch 0
}
remove_tree_buffers $gate_pins $branch_buffers
set gate_branch [build_buffer_tree scan_enable_gates $gate_pins $trunk_net]
$trunk_net setDoNotTouch 1
puts "cts: [llength $branch_buffers] buffers of the clock gate branch replaced by [llength [concat {*}[dict values $gate_branch]]]"

# Size its leaves, keep it and report
# Both modes hold scan_en by case analysis, which leaves the net without slew, so the case is lifted in
# each while the leaves are sized and put back as the constraints set it.
set command_mode [sta::cmd_mode_name]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
size_for_slew [dict get $gate_branch 1]
keep_tree $gate_branch
report_tree cts "scan enable clock gate branch" $gate_branch 2
foreach mode {func shift} value {0 1} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode $command_mode

# Legalize and keep the SRAM buffers as built
detailed_placement
set_dont_touch [get_nets clk_sram_*]
set_dont_touch [get_cells clk_sram_*]

# Time against the built tree
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift constraints/shift.sdc
estimate_parasitics -placement
report_stage_slack cts
report_clock_skew

# Compare each SRAM's clock with its capture flops
foreach scene {func_slow func_fast} {
  dict for {sram flops} $capture_flops {
    set sram_arrivals [lmap pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {clock_arrival $scene $sram/$pin}]
    set flop_arrivals [lmap flop [lsort -unique $flops] {clock_arrival $scene $flop/CLK}]
    puts [format "cts: %s %s clock %.3f ns, capture flops %.3f to %.3f ns" $scene $sram \
      [tcl::mathfunc::max {*}$sram_arrivals] [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
  }
}

# Repair the nets over their limits
repair_design

# Repair setup where a path fails, then hold
# The setup repair also resizes and buffers cells on paths that meet, and took out fanout buffers that the
# global-route stage then put back, so it runs only when a path fails. Hold repair may use the delay cells
# that the earlier stages left alone. Hold into the SRAM inputs needs 0.1 ns in hand at this stage to pass
# at sign-off.
unset_dont_use [get_lib_cells sg13g2_dlygate*]
if {[sta::worst_slack -max] < 0} { repair_timing -setup }
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Choose each SRAM's clock again from the timing after repair
# The choice above weighs the SRAM's inputs before the repairs, which change them most. Where the build asks
# for it, the candidates of each SRAM are timed again on the repaired design, without the nets that clock
# another SRAM, and the repairs run again once if any SRAM moves.
if {$sram_balance ne "" && [grade_setting sram_clock_recheck 0]} {
  unset_dont_touch [get_nets clk_sram_*]
  unset_dont_touch [get_cells clk_sram_*]
  set moved 0
  dict for {sram tap} $sram_taps {
    lassign $tap leaf_name leaf_buffer pins candidates
    set before [[$leaf_buffer findITerm A] getNet]
    lassign [sram_sides $sram] read_before input_before
    set taken {}
    dict for {other other_tap} $sram_taps {
      if {$other ne $sram} { lappend taken [[[lindex $other_tap 1] findITerm A] getNet] }
    }
    set candidates [lmap candidate $candidates { expr {[lindex $candidate 0] in $taken ? [continue] : $candidate} }]
    [$leaf_buffer findITerm A] disconnect
    set best [hang_sram_buffer $sram $leaf_name $leaf_buffer $pins $candidates]
    if {[lindex $best 0] ne $before} { incr moved }
    puts [format "cts: after repair %s on %s: read data %.3f ns, inputs %.3f ns; chosen again %s: read data %.3f ns, inputs %.3f ns" \
      $sram [$before getName] $read_before $input_before [[lindex $best 0] getName] [lindex $best 5] [lindex $best 6]]
  }
  puts "cts: $moved SRAM clocks moved after repair"
  detailed_placement
  set_dont_touch [get_nets clk_sram_*]
  set_dont_touch [get_cells clk_sram_*]
  if {$moved} {
    estimate_parasitics -placement
    if {[sta::worst_slack -max] < 0} { repair_timing -setup }
    repair_timing -hold -hold_margin 0.1
    detailed_placement
  }
  check_placement
}

# Report
estimate_parasitics -placement
report_stage_slack cts
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max

# Save
write_db $pnr/4_cts.odb
write_def $pnr/4_cts.def
write_verilog $pnr/4_cts.v
