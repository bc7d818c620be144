# Port timing of the routed block or of its timing model, for the comparison of the two
# Run by scripts/compare_views.py in OpenSTA, one corner and one side a session.
#   VIEW_SIDE    routed: the final netlist with its parasitics and the kit's libraries
#                model: the block's timing model, instantiated once in a top of the same ports
#   VIEW_CORNER  slow or fast
#   VIEW_LIB     the timing model (model side)
#   VIEW_TOP     the top around the model (model side), written by compare_views.py
#   VIEW_PORTS   the ports to report, separated by spaces
#   VIEW_DIR     the folder of the routed netlist and its parasitics (routed side)
# Both sides get the same constraints: ideal clocks at the clock ports, inputs launched at 0 ns and outputs
# captured at 0 ns against their own clock, one input transition and one output load, no uncertainty.
# Both sides propagate their clocks, through the built tree or through the model's clock tree arcs, and
# both take the functional constraints' derates, as a chip's constraints would: the model's setup and
# hold constraints already hold the block's derates, which derates on a cell's delays leave unchanged,
# while its clock to output arcs hold none and take the chip's.
# Each line printed is "view_timing: PORT KIND NS": for an input its setup and hold time at the port, for
# an output its latest and earliest clock to output.

set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set ports $::env(VIEW_PORTS)
source flow/grade.tcl
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]]
set core_period 8.333
set ring_period 50.0
set transition_ns 0.174
set load_pf 0.010
set ring_ports {ring_si ring_upd ring_so scan_in[7] scan_out[7]}

# Read one side
if {$side eq "routed"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  lassign [dict get $libraries $corner] cell_library sram_library
  read_liberty $kit/sg13g2_stdcell/lib/$cell_library.lib
  read_liberty $kit/sg13g2_sram/lib/$sram_library.lib
  read_verilog $::env(VIEW_DIR)/$top.v
  link_design $top
  read_spef $::env(VIEW_DIR)/${top}_$corner.spef
} elseif {$side eq "model"} {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_TOP)
  link_design view_top
} else {
  error "view_timing: unknown side $side"
}

# The same constraints on both sides
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_transition $transition_ns [all_inputs]
set_load $load_pf [all_outputs]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk scan_en test_mode rst_n ring_rst_n}} continue
  set clock clk
  if {$name in $ring_ports} { set clock ring_clk }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $port
  } else {
    set_output_delay 0.0 -clock $clock $port
  }
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Worst slack of the paths from or to a port
proc worst_slack {direction port delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $paths]} { error "view_timing: no $delay path at $port" }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Report each port
# Input: setup time = period - setup slack, hold time = - hold slack. Output: latest clock to output =
# period - setup slack, earliest = hold slack.
foreach name $ports {
  set port [get_ports $name]
  if {![llength $port]} { error "view_timing: no port $name" }
  set period $core_period
  if {$name in $ring_ports} { set period $ring_period }
  set setup [worst_slack [get_property $port direction] $port max]
  set hold [worst_slack [get_property $port direction] $port min]
  if {[get_property $port direction] eq "input"} {
    puts [format "view_timing: %s setup %.4f" $name [expr {$period - $setup}]]
    puts [format "view_timing: %s hold %.4f" $name [expr {-$hold}]]
  } else {
    puts [format "view_timing: %s clock_to_output_max %.4f" $name [expr {$period - $setup}]]
    puts [format "view_timing: %s clock_to_output_min %.4f" $name $hold]
  }
}
