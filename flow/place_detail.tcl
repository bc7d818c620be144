# Detailed placement and timing repair

# Read the stitched placement with its spare cells
source flow/grade.tcl
read_db $pnr/spares.odb
source flow/kit.tcl
read_sdc $func_sdc
set reports $pnr/reports
file mkdir $reports

# Take out buffers that placement put behind the west inputs and the memory test start
# Their registers must see the port buffer alone. remove_buffers with no names strips every buffer, so it
# runs only when some were found.
set block [ord::get_db_block]
source flow/ports.tcl
set input_buffers {}
foreach name [ports_matching $block {cin_* ein_* ret_* mbist_start}] {
    set nets [list [[$block findBTerm $name] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                lappend input_buffers [$inst getName]
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
}
if {[llength $input_buffers]} { remove_buffers {*}$input_buffers }

# Join every constant pin to one tie cell of its value
# Timing-driven placement buffers the nets of tie cells as it does signal nets, which gives the reset pins
# of the registers without reset a tree of buffers and inverters. A constant needs no tree, so its loads are
# joined to one tie cell of each value, and the repair below splits these to the library's fanout limit.
# The spare cells keep their own ties, which an ECO takes their inputs from.
set constant_loads [dict create 0 {} 1 {}]
set constant_cells {}
foreach tie [$block getInsts] {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]] || [string match spare_* [$tie getName]]} continue
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
    lappend constant_cells $tie
    set front [list [list [$output getNet] [string match sg13g2_tiehi* [[$tie getMaster] getName]]]]
    while {[llength $front]} {
        lassign [lindex $front end] net value
        set front [lrange $front 0 end-1]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            set inverts [string match sg13g2_inv_* $master]
            set next [$inst findITerm [expr {$inverts ? "Y" : "X"}]]
            if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch] && [$next getNet] ne "NULL"
                && ![llength [[$next getNet] getBTerms]]} {
                lappend constant_cells $inst
                lappend front [list [$next getNet] [expr {$inverts ? !$value : $value}]]
            } else {
                dict lappend constant_loads $value $load
            }
        }
    }
}
foreach value {0 1} master {sg13g2_tielo sg13g2_tiehi} pin {L_LO L_HI} {
    set loads [dict get $constant_loads $value]
    if {![llength $loads]} continue
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] constant_tie_$value]
    set net [odb::dbNet_create $block constant_$value]
    [$tie findITerm $pin] connect $net
    $tie setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $tie setPlacementStatus PLACED
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    puts "place_detail: [llength $loads] pins tied to $value"
}
foreach inst $constant_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}
puts "place_detail: [llength $constant_cells] tie cells, buffers and inverters of constants replaced"

# Planned buffer trees
# The core reset and the scan enable reach hundreds and thousands of pins across the die. Repairs of such a
# net as one long net chained dozens of buffers in series, so each is built here as one tree, sized for slew
# and kept from every later repair by dont_touch.
source flow/trees.tcl
set dbu [$block getDbUnitsPerMicron]

# Core reset tree
# The core reset leaves rst_sync through its test bypass mux and clears every register with a reset in the
# clk domain.

# Find the synchronizer's output and the bypass mux behind it
set synchronizer [lsearch -inline -glob [lmap inst [$block getInsts] { $inst getName }] core_reset_sync.stage2*]
if {$synchronizer eq ""} { error "place_detail: no second stage of core_reset_sync" }
set synchronizer [$block findInst $synchronizer]
set bypass ""
foreach iterm [[[$synchronizer findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} { set bypass [$iterm getInst] }
}
if {$bypass eq ""} { error "place_detail: no bypass mux behind [$synchronizer getName]" }
set reset_root [[$bypass findITerm X] getNet]

# Replace the placement buffers with the tree
# The mux stands by the rst_n pin at the north edge, about 1 mm from the centroid of the reset pins. A wire
# that long behind the small mux could be flipped by switching neighbours, so a trunk buffer beside the mux
# drives it.
lassign [collect_tree_pins $reset_root "core reset"] reset_pins old_buffers
remove_tree_buffers $reset_pins $old_buffers
puts "place_detail: [llength $old_buffers] placement buffers taken off the core reset, [llength $reset_pins] pins behind them"
set reset_tree [build_buffer_tree core_reset $reset_pins $reset_root [$bypass getLocation]]

# Size the mux and the leaves, keep them and report
# Slew at the reset pins sets their recovery and removal times.
size_for_slew [list $bypass {*}[dict get $reset_tree 1]]
$bypass setDoNotTouch 1
$reset_root setDoNotTouch 1
keep_tree $reset_tree
report_tree place_detail "core reset" $reset_tree

# Scan enable tree
# scan_en reaches the scan enable pin of every scan flop and the test enable of every clock gate.
set scan_enable_root [[$block findBTerm scan_en] getNet]
lassign [collect_tree_pins $scan_enable_root "scan enable"] scan_enable_pins old_buffers
remove_tree_buffers $scan_enable_pins $old_buffers
puts "place_detail: [llength $old_buffers] placement buffers taken off the scan enable, [llength $scan_enable_pins] pins behind them"

# Build the flops' tree behind a trunk buffer at the port
# The port stands on the north edge, and the trunk buffer inside the core beside it is the port's only load.
set gate_pins [lmap pin $scan_enable_pins { expr {[is_clock_gate [[lindex $pin 2] getInst]] ? $pin : [continue]} }]
set flop_pins [lmap pin $scan_enable_pins { expr {[is_clock_gate [[lindex $pin 2] getInst]] ? [continue] : $pin} }]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set trunk_height [[[ord::get_db] findMaster sg13g2_buf_16] getHeight]
set trunk_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set trunk_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - $trunk_height)}]
set scan_enable_tree [build_buffer_tree scan_enable $flop_pins $scan_enable_root [list $trunk_x $trunk_y]]

# Hang the clock gates on a branch of their own from the trunk
# The clock tree builder moves the clock gates by up to 0.9 mm, and the clock tree stage builds this branch
# again from where they end up.
set trunk_net [[[[lindex [$scan_enable_root getITerms] 0] getInst] findITerm X] getNet]
set gate_branch [build_buffer_tree scan_enable_gates $gate_pins $trunk_net]

# Size the leaves, keep both trees and report
# Case analysis holds scan_en at 0, and the timer gives the constant net no slew, so the case is lifted
# while the leaves are sized and reported.
unset_case_analysis [get_ports scan_en]
size_for_slew [concat [dict get $scan_enable_tree 1] [dict get $gate_branch 1]]
$scan_enable_root setDoNotTouch 1
keep_tree $scan_enable_tree
keep_tree $gate_branch
report_tree place_detail "scan enable" $scan_enable_tree
report_tree place_detail "scan enable clock gate branch" $gate_branch 2
set_case_analysis 0 [get_ports scan_en]

# Buffer the ports
# test_mode and the resets get their buffers after the repairs below, and the scan enable has its tree.
buffer_ports -inputs -outputs

# Split the port buffers of wide inputs
# An input register must see at most one buffer from its pin, and the kit's fanout limit of 8 would have
# repair_design put a second level behind the port buffer of an input with many register copies. Such a
# port gets parallel buffers instead, each driving at most 8 of the loads nearest to one another.
foreach name [ports_matching $block {cin_* ein_* ret_*}] {
    set port_net [[$block findBTerm $name] getNet]
    if {[llength [$port_net getITerms]] != 1} continue
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} continue
    set buffered_net [[$port_buffer findITerm X] getNet]
    set loads [lmap iterm [$buffered_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $fanout_limit} continue
    set loads [lsort -command {apply {{a b} { expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]} }}} $loads]
    set part 0
    for {set first $fanout_limit} {$first < [llength $loads]} {incr first $fanout_limit} {
        incr part
        set buffer [odb::dbInst_create $block [$port_buffer getMaster] "[$port_buffer getName]_part$part"]
        set net [odb::dbNet_create $block "[$buffered_net getName]_part$part"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $net
        foreach load [lrange $loads $first [expr {$first + $fanout_limit - 1}]] {
            $load disconnect
            $load connect $net
        }
        $buffer setLocation {*}[$port_buffer getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "place_detail: $name drives [expr {$part + 1}] port buffers"
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Share tie cells among neighbouring macro pins
# The repair gives every tied macro pin a tie cell of its own, which no limit asks for. Pins of one value
# within 25 um of one another share one tie cell, up to the fanout limit of 8, and dont_touch keeps the
# later repairs from parting them again, with a warning at each repair.
set tie_span [expr {25 * $dbu}]
set ties_removed 0
set shared_nets {}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        dict lappend tied [[[$driver getInst] getMaster] getName] \
            [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    dict for {master pins} $tied {
        set group_net ""
        foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
            lassign $pin x y iterm
            if {$group_net eq "" || $group_count == $fanout_limit || abs($x - $group_x) + abs($y - $group_y) > $tie_span} {
                set group_net [$iterm getNet]
                lappend shared_nets $group_net
                set group_x $x
                set group_y $y
                set group_count 1
                continue
            }
            set net [$iterm getNet]
            set tie [[$net getFirstOutput] getInst]
            $iterm disconnect
            $iterm connect $group_net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr group_count
            incr ties_removed
        }
    }
}
foreach net $shared_nets {
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
puts "place_detail: $ties_removed tie cells of macro pins removed, [llength $shared_nets] left"
detailed_placement

# Hold the port registers where legalization put them
# Annealing and repair would otherwise drift them along the edge, away from their pins.
set port_registers {}
foreach group [$block getGroups] {
    if {[string match *_ports [$group getName]]} { lappend port_registers {*}[$group getInsts] }
}

# Bring back a port register that legalization left far from its pin
# Many copies of one input crowd the edge beside their pin, and legalization can push one of them past
# 50 um. Such a register is set on its pin's row at the core edge again and legalized alone: it takes the
# nearest free site there, while the other port registers stay where they are. The distance is measured as the
# port-flop check measures it, from the pin's centre to the register's centre along x and y.
set core [$block getCoreArea]
set pull_limit [expr {int(40.0 * $dbu)}]
set far_pairs {}
foreach {inst bterm} [port_registers $block {cin_* ein_* ret_* cmb_* llr_* mbist_*}] {
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$length > $pull_limit && [lsearch -exact $far_pairs $inst] < 0} { lappend far_pairs $inst $bterm }
}
if {[llength $far_pairs]} {
    foreach inst $port_registers { $inst setPlacementStatus FIRM }
    foreach {inst bterm} $far_pairs {
        set pin [$bterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
        if {[$pin yMin] >= [$core yMax]} {
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
            set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
        } elseif {[$pin xMin] < [$core xMin]} {
            set x [$core xMin]
        } else {
            set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
    }
    detailed_placement
}
puts "place_detail: [expr {[llength $far_pairs] / 2}] port registers brought back beside their pins"
foreach inst $port_registers { $inst setPlacementStatus FIRM }

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
improve_placement

# Repair limits that timing repair and annealing left, then legalize
repair_design

# Buffer the inputs that buffer_ports leaves out or that the repairs stripped
# Inputs under case analysis and the reset inputs carry no input delay, so buffer_ports skips some of them
# and timing repair removes the buffers of others. ring_upd selects between shift and hold in each of the
# ring's 141 flops, and timing repair may rebuild that tree from the pin on (a first layout of run r17 had
# ring_upd meet a multiplexer). Each gets one buffer here, kept from later repairs.
foreach name {test_mode rst_n ring_rst_n ring_upd} {
    set port_net [[$block findBTerm $name] getNet]
    set port_loads [$port_net getITerms]
    if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell sg13g2_buf_1 -net $name -buffer_name ${name}_buffer -net_name ${name}_buffered
    }
    set_dont_touch [get_cells [[[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst] getName]]
}

# Memory test gate tree
# The gate that holds the SRAMs' BIST enables at 0 in scan and test mode drives an AND gate beside each SRAM,
# up to 1.3 mm apart. Both modes hold scan_en and test_mode constant, so the repairs see no slew on its net.
# It gets a planned tree like the scan enable's, sized with the constants lifted. The gate's net is found from
# the SRAMs' enable pins: back through buffers to the AND gate, and from there to its input that no
# register drives.
proc driver_behind_buffers {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[$driver getInst] findITerm A] getNet]
        set driver [$driver getFirstOutput]
    }
    return $driver
}
set gate_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {A_BIST_EN B_BIST_EN} {
        set and_output [driver_behind_buffers [[$inst findITerm $pin_name] getNet]]
        if {$and_output eq "NULL"} { error "place_detail: [$inst getName]/$pin_name has no driver" }
        foreach iterm [[$and_output getInst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set source [driver_behind_buffers [$iterm getNet]]
            if {$source eq "NULL" || [[$source getInst] findITerm CLK] ne "NULL"} continue
            lappend gate_roots [$source getNet]
        }
    }
}
set gate_roots [lsort -unique $gate_roots]
if {[llength $gate_roots] != 1} { error "place_detail: [llength $gate_roots] memory test gate nets, expected 1" }
set gate_root [lindex $gate_roots 0]
lassign [collect_tree_pins $gate_root "memory test gate"] gate_pins old_buffers
remove_tree_buffers $gate_pins $old_buffers
set bist_gate_tree [build_buffer_tree bist_gate $gate_pins $gate_root]
unset_case_analysis [get_ports {scan_en test_mode}]
size_for_slew [dict get $bist_gate_tree 1]
keep_tree $bist_gate_tree
report_tree place_detail "memory test gate" $bist_gate_tree
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Keep the port registers where they stand
# The later stages legalize around them, so that none drifts past 50 um from its pin.
check_placement -verbose

# Join the new cells to the supplies and check
global_connect
source flow/checks.tcl
check_constrained place_detail
check_macros place_detail
check_supplies place_detail

# Save
write_db $pnr/placed.odb
write_def $pnr/placed.def
write_verilog $pnr/placed.v

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/placed_wns.txt
report_tns -max -digits 3 >> $reports/placed_wns.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/placed_paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/placed_electrical.txt
check_setup -verbose > $reports/placed_check_setup.txt
report_design_area > $reports/placed_area.txt
report_cell_usage > $reports/placed_cells.txt

# Report the worst path of each group
# Groups follow the data flow: SRAM reads and SRAM inputs, west inputs, east outputs and the datapath units
# by instance name.
proc report_group {name file args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { error "place_detail: no path in group $name" }
    set slack [get_property [lindex $ends 0] slack]
    puts "place_detail: group $name worst slack [format %.3f $slack] ns"
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 {*}$args >> $file
}
set group_file $reports/placed_groups.txt
file delete $group_file
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [get_cells [$inst getName]] }
}
report_group sram_read $group_file -from $srams
report_group sram_inputs $group_file -to $srams
report_group west_inputs $group_file -from [get_ports {cin_* ein_* ret_*}]
report_group east_outputs $group_file -to [get_ports {cmb_* llr_*}]
report_group combiner_products $group_file -to [get_cells -quiet {cmb_datapath.*}]
report_group column_sets $group_file -to [get_cells -quiet {dm_sets.*}]
report_group bit_minima $group_file -to [get_cells -quiet {dm_bits.*}]

# Estimate congestion
# Routing capacity is cut as the router will have it: much on Metal2, half on Metal3, a little above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose
