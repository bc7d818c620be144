# Synthesis of one unit of t2_comb_demap on its own, for the cell and area count by unit
# Run from the repository root: gatesyn tools/synth_unit.tcl UNIT [file list] [output folder]
# The unit is built with the whole design's libraries, cell bars and register policy, against a 120 MHz
# clock on its clk port. Its count differs from its share of the whole design only where flat synthesis
# merges or moves logic across its ports.
set unit [lindex $argv 0]
set file_list [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl/files.f"}]
set out [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/units"}]
file mkdir $out
set_thread_count 4
set sram [expr {[info exists ::env(SYNTH_SRAM)] ? $::env(SYNTH_SRAM) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]

# Read the slow corner, the SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources named in the file list
set sources {}
set include_dirs {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend include_dirs $folder
    } else {
        lappend sources $line
    }
}
close $list_channel
set include_options {}
foreach folder $include_dirs { lappend include_options -include $folder }
read_rtl -top $unit {*}$include_options {*}$sources
link_design
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} { set_dont_touch $clock_gates }

# Clock the unit at 120 MHz, with a fifth of the period at its other ports
create_clock -name clk -period 8.333 [get_ports clk]
set data_inputs [lsearch -all -inline -not [get_ports -quiet *] [get_ports clk]]
set_input_delay 1.667 -clock clk [all_inputs]
set_output_delay 1.667 -clock clk [all_outputs]
# Build as the whole design is built (tools/synth.tcl)
synthesize -effort max -goal area
report_cell_usage -flat > $out/$unit.cells.txt
report_estimate > $out/$unit.estimate.txt
write_netlist -flat $out/$unit.v

# Count cells apart from buffers, ties and SRAMs, and their area
set counts [dict create total 0 sram 0 buffer 0 tie 0 logic 0 register 0]
set area [dict create logic 0.0 all 0.0]
set report [open $out/$unit.cells.txt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(sg13g2_\w+|RM_\w+)$} $line -> count cell_area cell]} continue
    dict incr counts total $count
    set area_all [expr {[dict get $area all] + $cell_area}]
    dict set area all $area_all
    if {[string match RM_* $cell]} {
        dict incr counts sram $count
    } elseif {[string match sg13g2_buf_* $cell]} {
        dict incr counts buffer $count
    } elseif {[string match sg13g2_tie* $cell]} {
        dict incr counts tie $count
    } else {
        dict incr counts logic $count
        dict set area logic [expr {[dict get $area logic] + $cell_area}]
        if {[string match sg13g2_df* $cell]} { dict incr counts register $count }
    }
}
close $report
set summary [open $out/$unit.counts.txt w]
puts $summary [format "%s %d %d %d %.0f %.0f" $unit [dict get $counts total] [dict get $counts logic] [dict get $counts register] [dict get $area logic] [dict get $area all]]
close $summary
