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

# Swap port buffers for delay cells where hold is short
# A port path may hold one buffer only, so the hold buffers beside it are taken out and the port buffer
# itself becomes a delay cell, the shortest that meets the hold margin while setup is still met.
proc delay_port_buffers {block patterns margin} {
    set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set swapped {}
    foreach name [ports_matching $block $patterns] {
        set bterm [$block findBTerm $name]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [[$bterm getNet] getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set buffer [$iterm getInst]
            set step [lsearch $delay_cells [[$buffer getMaster] getName]]
            if {$step < 0 || [$buffer isDoNotTouch]} continue
            set output [get_pins [$buffer getName]/X]
            while {[get_property $output slack_min] < $margin && $step < [llength $delay_cells] - 1} {
                set previous [$buffer getMaster]
                $buffer swapMaster [[ord::get_db] findMaster [lindex $delay_cells [incr step]]]
                if {[get_property $output slack_max] < 0} {
                    $buffer swapMaster $previous
                    break
                }
                lappend swapped [$buffer getName]
            }
        }
    }
    return [lsort -unique $swapped]
}
