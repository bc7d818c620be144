# Hold fixes on the routed design

# Repair hold on the extracted wires
# Detailed routing leaves a few SRAM data inputs short of hold at the fast corner, which sign-off reads
# with 12 % less wire capacitance than nominal. The repair reads the routed wires' own parasitics and
# keeps a margin for that difference.
source flow/ports.tcl
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
repair_timing -hold -hold_margin 0.06

# Take hold buffers off the port paths again and delay the port buffers instead, on the same ports as the
# global route stage
# remove_buffers strips every buffer when it is given no name, so it runs only with a list.
set port_holds [port_hold_buffers $block {cin_* ein_* ret_* cmb_* llr_* mbist_*}]
puts "eco: [llength $port_holds] hold buffers on port paths removed"
if {[llength $port_holds]} { remove_buffers {*}$port_holds }
set delayed [delay_port_buffers $block {cin_* ein_* ret_* cmb_* llr_* mbist_*} 0.06]
puts "eco: [llength $delayed] port buffers made delay cells"
