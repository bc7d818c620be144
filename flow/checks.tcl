# Checks after placement steps

# Fail on an endpoint that no constraint times
proc check_constrained {stage} {
    with_output_to_variable found { check_setup -unconstrained_endpoints -verbose }
    if {[string trim $found] ne ""} { error "$stage: unconstrained endpoints\n$found" }
    puts "$stage: every endpoint is constrained"
}

# Fail on a macro that is unplaced, outside the core or on another macro
proc check_macros {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![$inst isPlaced]} { error "$stage: macro [$inst getName] is not placed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$stage: macro [$inst getName] lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "$stage: macros [$inst getName] and $other overlap"
            }
        }
        lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "$stage: [expr {[llength $boxes] / 2}] macros placed inside the core, none overlapping"
}

# Fail on a supply pin that no supply net reaches
proc check_supplies {stage} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "$stage: [llength $open] supply pins are open, such as [lrange $open 0 4]" }
    puts "$stage: every supply pin is connected"
}
