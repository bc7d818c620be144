# Register copies for the fanout limit

# Read the global placement
read_db build/pnr/place_global.odb
source flow/kit.tcl
set block [ord::get_db_block]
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

# Share the loads of one register out to the register and its copies
# The direct loads are sorted along the axis on which they spread most and cut into runs of at most the
# limit, so that each copy serves one part of the area. Ports stay with the register.
proc share_out {inst q_net loads} {
    set driver [$inst findITerm Q]
    set entries {}
    set port_loads [llength [$q_net getBTerms]]
    foreach iterm [$q_net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [pin_loads $iterm] count tree
        if {$count > $::load_limit} {
            error "register_copies: [$iterm getInst] behind [$inst getName] alone drives $count loads"
        }
        lassign [pin_place $iterm] x y
        lappend entries [list $iterm $count $x $y]
    }
    set xs [lmap entry $entries { lindex $entry 2 }]
    set ys [lmap entry $entries { lindex $entry 3 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 2 : 3}]
    set entries [lsort -real -index $axis $entries]

    # Cut into parts of even size, none over the limit
    set parts [expr {int(ceil(double($loads) / $::load_limit))}]
    set share [expr {int(ceil(double($loads) / $parts))}]
    set groups {}
    set group {}
    set group_loads $port_loads
    foreach entry $entries {
        set count [lindex $entry 1]
        if {$group ne {} && $group_loads + $count > $share && [llength $groups] < $parts - 1} {
            lappend groups [list $group $group_loads]
            set group {}
            set group_loads 0
        }
        lappend group $entry
        incr group_loads $count
    }
    lappend groups [list $group $group_loads]
    return $groups
}

# Make one copy of a register for a group of loads
proc make_copy {inst q_net group index} {
    global block dbu
    set master [$inst getMaster]
    # The copy of r[3]$_DFF_P_ is r[3]_copy1$_DFF_P_, and its output net r[3]_copy1.
    set name "[$inst getName]_copy$index"
    regexp {^(.*)(\$_[A-Z0-9_]+_)$} [$inst getName] -> stem suffix
    if {[info exists stem]} { set name "${stem}_copy$index$suffix" }
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    set net [odb::dbNet_create $block "[$q_net getName]_copy$index"]
    [$copy findITerm Q] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
        lassign $entry iterm count x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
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
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set q [$inst findITerm Q]
    set q_net [$q getNet]
    if {$q_net eq "NULL"} continue
    lassign [net_loads $q_net $q] loads tree
    if {$tree || $loads <= $load_limit} continue
    set worst_before [expr {max($worst_before, $loads)}]
    set groups [share_out $inst $q_net $loads]
    set parts {}
    set index 0
    foreach group_entry [lrange $groups 1 end] {
        lassign $group_entry group group_loads
        incr index
        make_copy $inst $q_net $group $index
        lappend parts $group_loads
        incr copies
    }
    set parts [linsert $parts 0 [lindex $groups 0 1]]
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
