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

# Core reset tree
# The core reset leaves rst_sync through its test bypass mux and clears every register with a reset in the
# clk domain. Repairs of that net as one long net chained dozens of buffers in series, so the tree is built
# here in one piece, sized for slew and kept from every later repair by dont_touch.
set fanout_limit 8
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {100 * $dbu}]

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

# Collect the reset pins behind the buffers that placement put on the net
set reset_pins {}
set old_buffers {}
set nets [list $reset_root]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            error "place_detail: inverter [$inst getName] on the core reset"
        } else {
            set box [$inst getBBox]
            lappend reset_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
}

# Take the old buffers out
foreach pin $reset_pins { [lindex $pin 2] disconnect }
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "place_detail: [llength $old_buffers] placement buffers taken off the core reset, [llength $reset_pins] pins behind them"

# Give the centroid of a list of loads
proc centroid {loads} {
    set count [llength $loads]
    list [expr {round([::tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 0 }]] / $count)}] \
        [expr {round([::tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 1 }]] / $count)}]
}

# Group the pins into leaves
# Each leaf starts from the pin farthest from the centroid of those left and takes the nearest of them, at
# most eight and none farther than 100 um, which a small buffer drives within the slew target. Sparse pins
# so form small leaves of their own instead of stretching a leaf net over the east half of the die.
set pins $reset_pins
set leaves {}
while {[llength $pins]} {
    lassign [centroid $pins] centre_x centre_y
    set seed [lindex [lsort -integer -decreasing -index 3 [lmap pin $pins {
        lassign $pin x y
        list {*}$pin [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    }]] 0]
    set pins [lsort -integer -index 3 [lmap pin $pins {
        lassign $pin x y
        list {*}[lrange $pin 0 2] [expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}]
    }]]
    set size 1
    while {$size < min($fanout_limit, [llength $pins]) && [lindex $pins $size 3] <= $leaf_reach} { incr size }
    set leaf [lmap pin [lrange $pins 0 [expr {$size - 1}]] { lrange $pin 0 2 }]
    lappend leaves [list {*}[centroid $leaf] $leaf]
    set pins [lmap pin [lrange $pins $size end] { lrange $pin 0 2 }]
}

# Split loads into groups of equal size by location
# Each cut goes across the longer side of the loads' bounding box, which keeps every group compact.
proc split_by_location {loads count} {
    if {$count == 1} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set first_count [expr {$count / 2}]
    set cut [expr {int(round(double([llength $loads]) * $first_count / $count))}]
    return [concat [split_by_location [lrange $loads 0 [expr {$cut - 1}]] $first_count] \
        [split_by_location [lrange $loads $cut end] [expr {$count - $first_count}]]]
}

# Add a buffer of the tree at a place, driving its loads
# A buffer that drives other buffers is the largest, sg13g2_buf_16. Its wires run up to 1.3 mm, and with a
# smaller driver the placement repair finds that switching neighbours could flip them. The leaves start at
# the smallest size and are sized for slew below.
proc add_reset_buffer {name loads x y levels} {
    global block reset_tree
    set master [[ord::get_db] findMaster [expr {$levels > 1 ? "sg13g2_buf_16" : "sg13g2_buf_1"}]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach load $loads { [lindex $load 2] connect $net }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict lappend reset_tree $levels $buffer
    return [list $x $y [$buffer findITerm A]]
}

# Build one buffer of the tree and the branches below it
# A buffer above the leaves splits its leaves by location into as few groups as the levels below can
# take, at most eight, and drives a buffer for each. Every buffer stands at the centroid of its loads.
proc build_reset_branch {leaves levels name} {
    global fanout_limit
    if {$levels == 1} {
        set loads [lindex $leaves 0 2]
    } else {
        set capacity [expr {$fanout_limit ** ($levels - 2)}]
        set count [expr {([llength $leaves] + $capacity - 1) / $capacity}]
        set index 0
        set loads [lmap group [split_by_location $leaves $count] {
            build_reset_branch $group [expr {$levels - 1}] ${name}_[incr index]
        }]
    }
    return [add_reset_buffer $name $loads {*}[centroid $loads] $levels]
}

# Build the tree with as few levels as the fanout limit allows
set reset_levels 1
while {$fanout_limit ** ($reset_levels - 1) < [llength $leaves]} { incr reset_levels }
set reset_tree [dict create]
set top [build_reset_branch $leaves $reset_levels core_reset]

# Drive the tree from a buffer beside the bypass mux
# The mux stands by the rst_n pin at the north edge, about 1 mm from the centroid of the reset pins. A wire
# that long behind the small mux could be flipped by switching neighbours, so a trunk buffer beside the mux
# drives it.
set trunk [add_reset_buffer core_reset_trunk [list $top] {*}[$bypass getLocation] [expr {$reset_levels + 1}]]
[lindex $trunk 2] connect $reset_root
set reset_buffers [concat {*}[dict values $reset_tree]]

# Route the wires between buffers on Metal4 and Metal5
# These wires run up to 1.3 mm. On the default layers the placement repair found four of them that switching
# neighbours could flip, and none with the large drivers on Metal4 and Metal5.
dict for {levels buffers} $reset_tree {
    if {$levels == 1} continue
    set_net_routing -layers Metal4-Metal5 [get_nets [lmap buffer $buffers { [[$buffer findITerm X] getNet] getName }]]
}

# Size the mux and the leaves for the slew at their loads
# Each round moves those whose loads see more than the target up by one size. Slew at the reset pins sets
# their recovery and removal times.
set larger {sg13g2_mux2_1 sg13g2_mux2_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set reset_slew_target 0.3
foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set resized 0
    foreach driver [list $bypass {*}[dict get $reset_tree 1]] {
        set slews [lmap pin [get_pins -of_objects [get_nets [[[$driver findITerm X] getNet] getName]] -filter "direction == input"] {
            get_property $pin slew_max
        }]
        set master [[$driver getMaster] getName]
        if {[tcl::mathfunc::max {*}$slews] > $reset_slew_target && [dict exists $larger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr resized
        }
    }
    if {!$resized} break
}

# Keep the mux and the tree from later repairs
$bypass setDoNotTouch 1
$reset_root setDoNotTouch 1
foreach buffer $reset_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
}

# Report the tree by level
estimate_parasitics -placement
foreach levels [lsort -integer -decreasing [dict keys $reset_tree]] {
    set buffers [dict get $reset_tree $levels]
    set fanouts [lmap buffer $buffers { expr {[llength [[[$buffer findITerm X] getNet] getITerms]] - 1} }]
    set slews [lmap buffer $buffers {
        tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets [[[$buffer findITerm X] getNet] getName]] -filter "direction == input"] {
            get_property $pin slew_max
        }]
    }]
    set masters [lsort -unique [lmap buffer $buffers { string map {sg13g2_ {}} [[$buffer getMaster] getName] }]]
    puts [format "place_detail: core reset level %d, %d buffers (%s) driving %d to %d loads, slew at the loads up to %.3f ns" \
        [expr {$reset_levels + 2 - $levels}] [llength $buffers] [join $masters {, }] [tcl::mathfunc::min {*}$fanouts] \
        [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$slews]]
}

# Buffer the ports
# test_mode and the resets get their buffers after the repairs below, and the scan enable gets a whole
# tree from repair_design.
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
# scan_en is held by case analysis, so its net is buffered only when asked.
estimate_parasitics -placement
repair_design -case_ports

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
report_group column_sets $group_file -to [get_cells -quiet {dm_sets.*}]
report_group bit_minima $group_file -to [get_cells -quiet {dm_bits.*}]

# Estimate congestion
# Routing capacity is cut as the router will have it: much on Metal2, half on Metal3, a little above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose
