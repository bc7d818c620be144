# Register copies for the fanout limit

# Read the global placement
source flow/grade.tcl
read_db $pnr/place_global.odb
source flow/kit.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Limits
# A register output may drive 24 cell pins, counted through buffers and inverters, and its scan path takes one
# of them once the chains are stitched. So a register with more than 23 logic loads gets copies, and each copy
# and the register keep at most 23.
set load_limit 23

# Pins whose driver is a tree of its own
# A register that reaches a clock, reset or scan enable pin is left as it is; the layout builds a tree for it.
set tree_pins {CLK GATE RESET_B SCE}

# Buffers and inverters pass a signal on to the pins behind them
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# Output pin of a buffer or inverter
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "register_copies: [$inst getName] has no output"
}

# Count the loads behind one input pin, and note whether a tree pin lies among them
proc pin_loads {iterm} {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
        set net [[repeater_output $inst] getNet]
        if {$net eq "NULL"} { return [list 0 0] }
        return [net_loads $net ""]
    }
    set tree [expr {[lsearch -exact $::tree_pins [[$iterm getMTerm] getName]] >= 0}]
    return [list 1 $tree]
}

# Count the loads of a net: cell pins through buffers and inverters, and ports
proc net_loads {net driver} {
    set loads 0
    set tree 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [pin_loads $iterm] count reaches_tree
        incr loads $count
        set tree [expr {$tree || $reaches_tree}]
    }
    incr loads [llength [$net getBTerms]]
    return [list $loads $tree]
}

# Place of a pin's cell, in um
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# List the cell pins behind a net, through buffers and inverters, each with its polarity (1 behind an odd
# number of inverters) and its place
proc leaf_pins {net driver polarity} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [repeater_output $inst]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend leaves {*}[leaf_pins $next $output [expr {$polarity ^ $flip}]]
        } else {
            lassign [pin_place $iterm] x y
            lappend leaves [list $iterm $polarity $x $y]
        }
    }
    return $leaves
}

# Share the loads of one register out to the register and its copies
# The cell pins behind the register are sorted along the axis on which they spread most and cut into even
# runs, so that each copy serves one part of the area. The register keeps the first run and any ports.
proc share_out {q_net driver loads} {
    set leaves [leaf_pins $q_net $driver 0]
    set port_loads [expr {$loads - [llength $leaves]}]
    set xs [lmap leaf $leaves { lindex $leaf 2 }]
    set ys [lmap leaf $leaves { lindex $leaf 3 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 2 : 3}]
    set leaves [lsort -real -index $axis $leaves]

    # Cut into parts of even size; the first part also holds the ports
    set parts [expr {int(ceil(double($loads) / $::load_limit))}]
    set share [expr {int(ceil(double($loads) / $parts))}]
    set groups {}
    set first [expr {max(0, $share - $port_loads)}]
    lappend groups [lrange $leaves 0 [expr {$first - 1}]]
    for {set start $first} {$start < [llength $leaves]} {incr start $share} {
        lappend groups [lrange $leaves $start [expr {$start + $share - 1}]]
    }
    return $groups
}

# Take a pin off its net, and remove a buffer or inverter that is left without loads
proc take_off {iterm} {
    global block
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL"} {
        set loads 0
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads } elseif {[$other isOutputSignal]} { set driver $other }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} return
        set inst [$driver getInst]
        if {![is_repeater $inst]} return
        set input_net "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { set input_net [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Make one copy of a register for a group of cell pins
# Pins of polarity 1 read the copy through an inverter of its own beside them.
proc make_copy {inst q_net group index} {
    global block dbu
    set master [$inst getMaster]
    # The copy of r[3]$_DFF_P_ is r[3]_copy1$_DFF_P_, and its output net r[3]_copy1.
    set stem "[$inst getName]_copy$index"
    set name $stem
    if {[regexp {^(.*)(\$_[A-Z0-9_]+_)$} [$inst getName] -> register suffix]} {
        set stem "${register}_copy$index"
        set name "$stem$suffix"
    }
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    set net [odb::dbNet_create $block "[$q_net getName]_copy$index"]
    [$copy findITerm Q] connect $net

    # Connect the pins, those of polarity 1 through one inverter
    set inverted {}
    set sum_x 0.0
    set sum_y 0.0
    foreach leaf $group {
        lassign $leaf iterm polarity x y
        take_off $iterm
        if {$polarity} { lappend inverted $leaf } else { $iterm connect $net }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $inverted] > 0} {
        set inverter [odb::dbInst_create $block [$::db findMaster sg13g2_inv_1] "${stem}_inverter"]
        set inverted_net [odb::dbNet_create $block "[$q_net getName]_copy${index}_inverted"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        set inv_x 0.0
        set inv_y 0.0
        foreach leaf $inverted {
            lassign $leaf iterm polarity x y
            $iterm connect $inverted_net
            set inv_x [expr {$inv_x + $x}]
            set inv_y [expr {$inv_y + $y}]
        }
        $inverter setLocation [expr {int($inv_x / [llength $inverted] * $dbu)}] [expr {int($inv_y / [llength $inverted] * $dbu)}]
        $inverter setPlacementStatus PLACED
    }

    # A copy of a port register stands beside the register, so that both stay near the pin; others go to the
    # middle of their loads.
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL" && [llength [$d_net getBTerms]] > 0} {
        lassign [$inst getLocation] x y
    } else {
        set x [expr {int($sum_x / [llength $group] * $dbu) - [$master getWidth] / 2}]
        set y [expr {int($sum_y / [llength $group] * $dbu) - [$master getHeight] / 2}]
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

# Copy every register over the limit
set copied 0
set copies 0
set worst_before 0
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { lappend registers $inst }
}
foreach inst $registers {
    set q [$inst findITerm Q]
    set q_net [$q getNet]
    if {$q_net eq "NULL"} continue
    lassign [net_loads $q_net $q] loads tree
    if {$tree || $loads <= $load_limit} continue
    set worst_before [expr {max($worst_before, $loads)}]
    set groups [share_out $q_net $q $loads]
    set parts [list [expr {$loads - [llength [concat {*}[lrange $groups 1 end]]]}]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        make_copy $inst $q_net $group $index
        lappend parts [llength $group]
        incr copies
    }
    puts "register_copies: [$inst getName] with $loads loads, shared out as [join $parts { + }]"
    incr copied
}
puts "register_copies: $copied registers over $load_limit loads, $copies copies made, most loads before [expr {$copied ? $worst_before : {none over}}]"

# Check that no register is left over the limit
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set q [$inst findITerm Q]
    set q_net [$q getNet]
    if {$q_net eq "NULL"} continue
    lassign [net_loads $q_net $q] loads tree
    if {!$tree && $loads > $load_limit} { error "register_copies: [$inst getName] still drives $loads loads" }
}

# Save
write_db $pnr/register_copies.odb
write_def $pnr/register_copies.def
