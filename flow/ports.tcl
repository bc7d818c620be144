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

# Find hold buffers on the paths between data ports and their registers
# An input or output register may have only one buffer between it and its pin, so hold buffers that the
# repair puts beside a port buffer are taken out again. On an input, they are the hold buffers among the
# loads of the port net and of its port buffers, whose only other loads are input registers. On an
# output, they are the hold buffers that drive the port net or the port buffer's input, and never other
# loads of the register, such as the next scan flop.
proc port_hold_buffers {block patterns} {
    set holds {}
    foreach name [ports_matching $block $patterns] {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            set nets [list $net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm X] getNet] }
            }
            foreach path_net $nets {
                foreach iterm [$path_net getITerms] {
                    if {[string match hold* [[$iterm getInst] getName]] && [$iterm isInputSignal]} { lappend holds [[$iterm getInst] getName] }
                }
            }
        } else {
            while {1} {
                set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
                if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
                if {[string match hold* [$driver getName]]} { lappend holds [$driver getName] }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return [lsort -unique $holds]
}
