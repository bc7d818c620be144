# Detailed placement and timing repair

# Read the stitched placement
read_db build/pnr/scan_stitch.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
set reports $pnr/reports
file mkdir $reports

# Take out buffers that placement put behind the west inputs
# Their registers must see the port buffer alone. remove_buffers with no names strips every buffer, so it
# runs only when some were found.
set block [ord::get_db_block]
source flow/ports.tcl
set input_buffers {}
foreach name [ports_matching $block {cin_* ein_* ret_*}] {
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
set constant_loads [dict create 0 {} 1 {}]
set constant_cells {}
foreach tie [$block getInsts] {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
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

# Buffer the ports
# test_mode and the resets get their buffers after the repairs below, and the scan enable gets a whole
# tree from repair_design.
buffer_ports -inputs -outputs

# Split the port buffers of wide inputs
# An input register must see at most one buffer from its pin, and the kit's fanout limit of 8 would have
# repair_design put a second level behind the port buffer of an input with many register copies. Such a
# port gets parallel buffers instead, each driving at most 8 of the loads nearest to one another.
set fanout_limit 8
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
# scan_en is held by case analysis, so its net is buffered only when asked.
estimate_parasitics -placement
repair_design -case_ports

# Share tie cells among neighbouring macro pins
# The repair gives every tied macro pin a tie cell of its own, which no limit asks for. Pins of one value
# within 25 um of one another share one tie cell, up to the fanout limit of 8, and dont_touch keeps the
# later repairs from parting them again, with a warning at each repair.
set dbu [$block getDbUnitsPerMicron]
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
foreach {inst bterm} [port_registers $block {cin_* ein_* ret_* cmb_* llr_*}] {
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
        if {[$pin xMin] < [$core xMin]} {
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
repair_design -case_ports

# Buffer the inputs that buffer_ports leaves out or that the repairs stripped
# Inputs under case analysis and the reset inputs carry no input delay, so buffer_ports skips some of them
# and timing repair removes the buffers of others. Each gets one buffer here, kept from later repairs.
foreach name {test_mode rst_n ring_rst_n} {
    set port_net [[$block findBTerm $name] getNet]
    set port_loads [$port_net getITerms]
    if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell sg13g2_buf_1 -net $name -buffer_name ${name}_buffer -net_name ${name}_buffered
    }
    set_dont_touch [get_cells [[[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst] getName]]
}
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
report_group candidate_lanes $group_file -to [get_cells -quiet {dm_cand.*}]
report_group minimum_trees $group_file -to [get_cells -quiet {dm_min.*}]

# Estimate congestion
# Routing capacity is cut as the router will have it: much on Metal2, half on Metal3, a little above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose
