# Clock tree measurements

# Pick the mode and corner of this session
# One corner is loaded at a time, so that every latency belongs to exactly one corner.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
# The speed grade of the views (FLOW_GRADE) gives the functional constraints and the default views folder.
source flow/grade.tcl
set sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
set views [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : "$build/views"}]
if {[info exists ::env(CLOCK_SDC)]} { set sdc $::env(CLOCK_SDC) }
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
  typ [list sg13g2_stdcell_typ_1p20V_25C ${sram_master}_typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]
puts "clock_report: mode $mode, corner $corner, constraints $sdc"

# Read the final netlist, its wires and the constraints
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get $libraries $corner] cell_library sram_library
read_liberty $kit/sg13g2_stdcell/lib/$cell_library.lib
read_liberty $kit/sg13g2_sram/lib/$sram_library.lib
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc

# Find the clock path slew limit that the constraints set
# The speed grade's constraints read the 120 MHz grade's with source, so a sourced file is read too.
set slew_limit ""
proc find_slew_limit {path} {
  global slew_limit
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} { set slew_limit $value }
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> sourced]} { find_slew_limit $sourced }
  }
  close $source
}
find_slew_limit $sdc

# Give the rising latency of a pin, midway between early and late
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Measure insertion delay and skew at the register clock pins of each clock
# Latches, clock gates and SRAMs are no registers of the tree and are left out.
set failed 0
set extremes {}
puts [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner pins min_ns max_ns mean_ns skew_ns]
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set latencies {}
  set ranked {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    lappend latencies [latency $pin]
    lappend ranked [list [lindex $latencies end] [get_full_name $pin]]
  }
  if {![llength $latencies]} {
    puts "clock_report: FAIL, clock $clock_name reaches no register"
    set failed 1
    continue
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "%-10s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock_name $corner [llength $latencies] \
    $least $most $mean [expr {$most - $least}]]
  set ranked [lsort -real -index 0 $ranked]
  lappend extremes {*}[lmap entry [concat [lrange $ranked 0 1] [lrange $ranked end-1 end]] {
    format "  %s %.3f ns %s" $clock_name {*}$entry}]
}
puts "earliest and latest registers:"
puts [join $extremes \n]

# Find the registers that a net reaches through buffers and inverters
proc register_clock_pins {net} {
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} { lappend found {*}[register_clock_pins $next] }
      }
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} { lappend found $pin }
    }
  }
  return $found
}

# Compare each SRAM's clock with its read capture flops
# The capture flops must clock no earlier than their SRAM, or the read path loses its margin.
set srams [get_cells -filter "is_memory == 1 || is_macro == 1" *]
if {![llength $srams]} {
  puts "clock_report: FAIL, no SRAM found"
  set failed 1
}
foreach sram $srams {
  set sram_latencies {}
  set capture_latencies {}
  foreach pin [get_pins -of_objects $sram] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [sta::is_clock $pin]} { lappend sram_latencies [latency $pin] }
    if {$direction ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach clock_pin [register_clock_pins $net] { lappend capture_latencies [latency $clock_pin] }
  }
  if {![llength $sram_latencies] || ![llength $capture_latencies]} {
    puts "clock_report: FAIL, [get_full_name $sram] has [llength $sram_latencies] clock pins and [llength $capture_latencies] capture flops"
    set failed 1
    continue
  }
  set sram_latest [tcl::mathfunc::max {*}$sram_latencies]
  set capture_earliest [tcl::mathfunc::min {*}$capture_latencies]
  set verdict [expr {$capture_earliest >= $sram_latest ? "pass" : "FAIL"}]
  puts [format "%s clock %.3f ns; %d read capture flops, earliest %.3f ns: %s" [get_full_name $sram] \
    $sram_latest [llength $capture_latencies] $capture_earliest $verdict]
  if {$verdict eq "FAIL"} { set failed 1 }
}

# Measure the spread of each SRAM's clock pins and the window of its BIST enables
# The test's read is timed from B_CLK although B_BIST_CLK clocks it, so the pins of one macro must arrive
# together. The enables select the macro's clock and have no timing arc: each must change after the latest
# rise of the macro's clock pins and well before their earliest fall, so that the selection makes no pulse.
# Scan and test modes hold the enables at 0, so the window is measured in the functional mode only.
set spread_limit 0.020
set after_rise 0.1
set before_fall 1.0
foreach sram $srams {
  set rises {}
  set falls {}
  set early_rises {}
  set late_rises {}
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    lappend early_rises [get_property $pin arrival_min_rise]
    lappend late_rises [get_property $pin arrival_max_rise]
    lappend rises [lindex $early_rises end] [lindex $late_rises end]
    lappend falls [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]
  }
  if {[llength $rises] != 8} {
    puts "clock_report: FAIL, [get_full_name $sram] has [expr {[llength $rises] / 2}] clock pins, expected 4"
    set failed 1
    continue
  }
  # The spread compares like with like: early arrivals with early ones and late with late, since the
  # derates set the early and late arrivals of one pin apart.
  set spread [expr {max([tcl::mathfunc::max {*}$early_rises] - [tcl::mathfunc::min {*}$early_rises],
    [tcl::mathfunc::max {*}$late_rises] - [tcl::mathfunc::min {*}$late_rises])}]
  set verdict [expr {$spread <= $spread_limit ? "pass" : "FAIL"}]
  puts [format "%s clock pins spread %.3f ns (limit %.3f): %s" [get_full_name $sram] $spread $spread_limit $verdict]
  if {$verdict eq "FAIL"} { set failed 1 }
  if {$mode ne "func"} continue
  set latest_rise [tcl::mathfunc::max {*}$rises]
  set earliest_fall [tcl::mathfunc::min {*}$falls]
  foreach name {A_BIST_EN B_BIST_EN} {
    set pin [get_pins [get_full_name $sram]/$name]
    set arrivals [lmap property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      get_property $pin $property }]
    set known [lmap value $arrivals { expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : [continue]} }]
    if {[llength $known] != 4} {
      puts "clock_report: FAIL, [get_full_name $pin] has no arrival ($arrivals)"
      set failed 1
      continue
    }
    set first [tcl::mathfunc::min {*}$known]
    set last [tcl::mathfunc::max {*}$known]
    set early_margin [expr {$first - $latest_rise}]
    set late_margin [expr {$earliest_fall - $last}]
    set verdict [expr {$early_margin >= $after_rise && $late_margin >= $before_fall ? "pass" : "FAIL"}]
    puts [format "%s arrives %.3f to %.3f ns; clock pins rise by %.3f and fall from %.3f ns; %.3f after the rise (limit %.1f), %.3f before the fall (limit %.1f): %s" \
      [get_full_name $pin] $first $last $latest_rise $earliest_fall $early_margin $after_rise $late_margin $before_fall $verdict]
    if {$verdict eq "FAIL"} { set failed 1 }
  }
}

# Read the slew at every pin of the clock tree
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend slews [list [get_property $pin slew_max] [get_full_name $pin]] }
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst_slew worst_pin
puts [format "clock tree pins %d, worst slew %.3f ns at %s" [llength $slews] $worst_slew $worst_pin]
if {$slew_limit eq ""} {
  puts "$sdc sets no clock path slew limit"
} else {
  set over [lmap entry $slews { expr {[lindex $entry 0] > $slew_limit ? $entry : [continue]} }]
  puts [format "clock path slew limit %.3f ns: %d pins over" $slew_limit [llength $over]]
  foreach entry [lrange $over 0 9] { puts [format "  %.3f ns %s" {*}$entry] }
  if {[llength $over]} { set failed 1 }
}

# Report the verdict
if {$failed} {
  puts "clock_report: FAIL ($mode, $corner)"
  exit 1
}
puts "clock_report: pass ($mode, $corner)"
