# Synthesis of t2_comb_demap
# Run from the repository root: gatesyn tools/synth.tcl [file list] [output folder]
# A derivative names its top in SYNTH_TOP and its SRAM in SYNTH_SRAM.
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "t2_comb_demap"}]
set sram [expr {[info exists ::env(SYNTH_SRAM)] ? $::env(SYNTH_SRAM) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
set file_list [expr {[llength $argv] > 0 ? [lindex $argv 0] : "rtl/files.f"}]
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
file mkdir $out
# Take the thread count from the make call, eight by default
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Read the slow corner, the SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Bar scan cells, pads, delay cells and the kit's gates
# Scan flops come in after the floorplan and hold buffers after the clock tree. Clock gates stay where the
# source instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
# The pad cells live in a library that this run does not read, so the pattern may match nothing.
set_dont_use -quiet {sg13g2_IOPad*}

# Keep every register as written
# Duplicated broadcast registers carry (* keep *) and must not merge, and stored values keep their polarity
# so that equivalence and scan see the source's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register fanout
# The layout's limit is 24 loads, counted through buffers and inverters, and the scan path adds one to every
# register. The mapping below does not hold a register to a load count: its multipliers read some operand
# bits from 24 to 30 pins, depending on how each product is built, and the synthesizer can't copy those
# registers, which have no reset and load from gated clocks. The layout stage flow/register_copies.tcl copies
# each register over 23 logic loads instead.

# Read the sources named in the file list
# Paths in the list count from the repository root; comment lines start with # or //.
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
read_rtl -top $top {*}$include_options {*}$sources
link_design

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} { set_dont_touch $clock_gates }

# Constrain for the functional mode
# The speed grade passes its own constraints in SYNTH_SDC; the 120 MHz grade's are the default.
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# Build and write, for the least area that meets the clock
# The outline reserved for the block leaves room for 840,425 um2 of synthesized cells at 53 % utilisation
# (specification, section Floorplan). The default effort met the clock by the estimate with 0.16 ns to spare
# and release 1.3's layout with 0.50 ns, so most paths had time that the mapping did not turn into area. The
# highest effort tries more ways to build each sum and product and keeps the smallest build that meets the
# clock: 828,377 um2 of cells against 848,455 (run r17), nearly all of it in the logic between registers.
# The speed grade may pass another goal in SYNTH_GOAL; area is the default.
synthesize -effort max -goal [expr {[info exists ::env(SYNTH_GOAL)] ? $::env(SYNTH_GOAL) : "area"}]
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_cell_usage -flat > $out/$top.cells.txt
report_results > $out/$top.results.txt
report_estimate > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt

# Count logic cells apart from buffers, ties and SRAMs
set counts [dict create total 0 sram 0 buffer 0 tie 0 logic 0 register 0]
set report [open $out/$top.cells.txt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(sg13g2_\w+|RM_\w+)$} $line -> count cell]} continue
    dict incr counts total $count
    if {[string match RM_* $cell]} {
        dict incr counts sram $count
    } elseif {[string match sg13g2_buf_* $cell]} {
        dict incr counts buffer $count
    } elseif {[string match sg13g2_tie* $cell]} {
        dict incr counts tie $count
    } else {
        dict incr counts logic $count
        if {[string match sg13g2_df* $cell]} { dict incr counts register $count }
    }
}
close $report
set summary [open $out/$top.counts.txt w]
puts $summary "synthesis cells: [dict get $counts total] in all, [dict get $counts logic] logic cells without buffers and ties ([dict get $counts register] flops), [dict get $counts buffer] buffers, [dict get $counts tie] ties, [dict get $counts sram] SRAMs"
close $summary
