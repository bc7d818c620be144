# Ports and their registers

# Find the ports of an interface
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    if {![llength $names]} { error "ports: no port matches $patterns" }
    return $names
}

# Find the registers behind each west and east port
# Each pair is a register and the port that reaches its D pin or leaves its Q pin, through inverters and
# buffers at most.
proc port_registers {block patterns} {
    set pairs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {$net eq "NULL" || $net in $seen} continue
            lappend seen $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && ![$master isBlock]} {
                    lappend pairs $inst $bterm
                } elseif {[regexp {^sg13g2_(inv|buf)_} [$master getName]]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} { lappend nets [$other getNet] }
                    }
                }
            }
        }
    }
    return $pairs
}

# Find hold buffers on the paths between ports and their registers
# An input or output register may have only one buffer between it and its pin, so hold buffers that the
# repair puts beside a port buffer are taken out again.
proc port_hold_buffers {block} {
    set holds {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
            }
        }
        foreach path_net $nets {
            foreach iterm [$path_net getITerms] {
                set inst [$iterm getInst]
                if {[string match hold* [$inst getName]]} { lappend holds [$inst getName] }
            }
        }
    }
    return [lsort -unique $holds]
}
