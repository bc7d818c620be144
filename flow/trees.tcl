# Planned buffer trees

# Tree limits
# Leaves hold at most the kit's fanout limit of 8 pins within 100 um, which a small buffer drives within the
# slew target.
set fanout_limit 8
set leaf_reach [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set tree_slew_target 0.3

# Collect the pins behind the buffers that placement put on a net
# A pin behind an odd number of inverters stops the stage, since the tree keeps the polarity of its root.
proc collect_tree_pins {root label} {
    set pins {}
    set old_buffers {}
    set nets [list [list $root 0]]
    while {[llength $nets]} {
        lassign [lindex $nets end] net inverted
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend old_buffers $inst
                lappend nets [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend old_buffers $inst
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {$inverted} {
                error "[$inst getName] sees the $label inverted"
            } else {
                set box [$inst getBBox]
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
    }
    return [list $pins $old_buffers]
}

# Take the old buffers out and free their pins
proc remove_tree_buffers {pins old_buffers} {
    foreach pin $pins { [lindex $pin 2] disconnect }
    foreach inst $old_buffers {
        set output [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
        set net [[$inst findITerm $output] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Give the centroid of a list of loads
proc centroid {loads} {
    set count [llength $loads]
    list [expr {round([::tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 0 }]] / $count)}] \
        [expr {round([::tcl::mathop::+ 0.0 {*}[lmap load $loads { lindex $load 1 }]] / $count)}]
}

# Group the pins into leaves
# Each leaf starts from the pin farthest from the centroid of those left and takes the nearest of them, up
# to the leaf limits. Sparse pins so form small leaves of their own instead of stretching a leaf net over
# half of the die.
proc group_leaves {pins} {
    global fanout_limit leaf_reach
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
    return $leaves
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
proc add_tree_buffer {name loads x y levels} {
    global block tree_buffers
    set master [[ord::get_db] findMaster [expr {$levels > 1 ? "sg13g2_buf_16" : "sg13g2_buf_1"}]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach load $loads { [lindex $load 2] connect $net }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict lappend tree_buffers $levels $buffer
    return [list $x $y [$buffer findITerm A]]
}

# Build one buffer of the tree and the branches below it
# A buffer above the leaves splits its leaves by location into as few groups as the levels below can
# take, at most eight, and drives a buffer for each. Every buffer stands at the centroid of its loads.
proc build_tree_branch {leaves levels name} {
    global fanout_limit
    if {$levels == 1} {
        set loads [lindex $leaves 0 2]
    } else {
        set capacity [expr {$fanout_limit ** ($levels - 2)}]
        set count [expr {([llength $leaves] + $capacity - 1) / $capacity}]
        set index 0
        set loads [lmap group [split_by_location $leaves $count] {
            build_tree_branch $group [expr {$levels - 1}] ${name}_[incr index]
        }]
    }
    return [add_tree_buffer $name $loads {*}[centroid $loads] $levels]
}

# Build a tree over the pins on a root net, through a trunk buffer at a place if one is given
# The tree has as few levels as the fanout limit allows. The result lists the buffers by their number of
# levels down to the pins, the trunk's being the largest.
proc build_buffer_tree {name pins root {trunk_place {}}} {
    global fanout_limit tree_buffers
    set leaves [group_leaves $pins]
    set levels 1
    while {$fanout_limit ** ($levels - 1) < [llength $leaves]} { incr levels }
    set tree_buffers [dict create]
    set top [build_tree_branch $leaves $levels $name]
    if {[llength $trunk_place]} {
        set top [add_tree_buffer ${name}_trunk [list $top] {*}$trunk_place [expr {$levels + 1}]]
    }
    [lindex $top 2] connect $root

    # Route the wires between buffers on Metal4 and Metal5
    # These wires run up to 1.3 mm. On the default layers the placement repair found four of them that
    # switching neighbours could flip, and none with the large drivers on Metal4 and Metal5.
    dict for {levels buffers} $tree_buffers {
        if {$levels == 1} continue
        set_net_routing -layers Metal4-Metal5 [get_nets [lmap buffer $buffers { [[$buffer findITerm X] getNet] getName }]]
    }
    return $tree_buffers
}

# Give the worst slew at the input pins of a driver's net
proc load_slew {driver} {
    tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets [[[$driver findITerm X] getNet] getName]] -filter "direction == input"] {
        get_property $pin slew_max
    }]
}

# Size drivers for the slew at their loads
# Each round moves those whose loads see more than the target up by one size.
proc size_for_slew {drivers} {
    global tree_slew_target
    set larger {sg13g2_mux2_1 sg13g2_mux2_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
    foreach round {1 2 3 4} {
        estimate_parasitics -placement
        set resized 0
        foreach driver $drivers {
            set master [[$driver getMaster] getName]
            if {[load_slew $driver] > $tree_slew_target && [dict exists $larger $master]} {
                $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
                incr resized
            }
        }
        if {!$resized} break
    }
}

# Keep the tree's buffers and nets from later repairs
proc keep_tree {tree} {
    foreach buffer [concat {*}[dict values $tree]] {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
}

# Report a tree by level, from the trunk down
# A branch below another tree's trunk numbers its levels on from there.
proc report_tree {stage label tree {first_level 1}} {
    estimate_parasitics -placement
    set trunk_levels [tcl::mathfunc::max {*}[dict keys $tree]]
    foreach levels [lsort -integer -decreasing [dict keys $tree]] {
        set buffers [dict get $tree $levels]
        set fanouts [lmap buffer $buffers { expr {[llength [[[$buffer findITerm X] getNet] getITerms]] - 1} }]
        set slews [lmap buffer $buffers { load_slew $buffer }]
        set masters [lsort -unique [lmap buffer $buffers { string map {sg13g2_ {}} [[$buffer getMaster] getName] }]]
        puts [format "%s: %s level %d, %d buffers (%s) driving %d to %d loads, slew at the loads up to %.3f ns" \
            $stage $label [expr {$trunk_levels + $first_level - $levels}] [llength $buffers] [join $masters {, }] [tcl::mathfunc::min {*}$fanouts] \
            [tcl::mathfunc::max {*}$fanouts] [tcl::mathfunc::max {*}$slews]]
    }
}

# Tell whether an instance is a clock gate
proc is_clock_gate {inst} {
    string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}
