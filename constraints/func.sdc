# Functional mode constraints

# Clocks
# The core clock runs at 120 MHz. The 135 MHz speed grade's constraints set grade_core_period and then read
# this file, so that both grades share every other constraint.
set core_period [expr {[info exists grade_core_period] ? $grade_core_period : 8.333}]
set ring_period 50.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# West pair stream
set pair_inputs [get_ports {cin_* ein_*}]
set_input_delay {*}$core_outside -max 3.75 $pair_inputs
set_input_delay {*}$core_outside -min 0.0 $pair_inputs

# West return stream
set return_inputs [get_ports ret_*]
set_input_delay {*}$core_outside -max 4.5 $return_inputs
set_input_delay {*}$core_outside -min 0.0 $return_inputs

# East combined cells and LLRs
set east_outputs [get_ports {cmb_* llr_*}]
set_output_delay {*}$core_outside -max 3.3 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# North register ring
set ring_inputs [get_ports {ring_si ring_upd}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_so]

# North scan ports, chains 0 to 6 on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.75 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.3 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# North memory test ports on clk
# The start and the result are registered at their pins and take the budgets of the other clk ports.
set_input_delay {*}$core_outside -max 3.75 [get_ports mbist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$core_outside -max 3.3 [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail*}]

# North scan ports, chain 7 on ring_clk
set_input_delay {*}$ring_outside -max 3.75 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and ring_rst_n assert asynchronously and are released through their own two-flop synchronizers, so
# they have no clock. Their wires to the synchronizers are held to one core period instead.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers take any release time, so there is no hold requirement from these ports.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Configuration crosses to clk qualified by the synchronized update request
# while the chain holds, and each status bit crosses to ring_clk through its own synchronizer, so each wire
# is held to one core period to keep the settling time short against the two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The crossings are sampled by synchronizers or by a qualified load, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
