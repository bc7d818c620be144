# Cell list of one layout database

# Read the database named by the caller
# CELL_LIST_DB is the database and CELL_LIST_OUT the list to write, one cell a line.
read_db $::env(CELL_LIST_DB)
set block [ord::get_db_block]

# Tell the cell or port that drives a net, looking through buffers and inverters
# A buffer tree on a constant ends at a tie cell, a port's tree at the port.
proc tree_root {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 100} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
            return [list none -]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            return [list [$master getName] [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none -]
}

# Count the loads of an output and how many of them are pins of macros
proc load_counts {inst} {
    set loads 0
    set macro_loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            incr loads
            if {[[[$load getInst] getMaster] isBlock]} { incr macro_loads }
        }
        incr loads [llength [$net getBTerms]]
    }
    return [list $loads $macro_loads]
}

# Write name, master, and for buffers, inverters and ties their root and loads
# Macros are left out, so that the list holds standard cells alone.
set out [open $::env(CELL_LIST_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set root {- -}
    set loads {- -}
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set root [tree_root [[$inst findITerm A] getNet]]
        set loads [load_counts $inst]
    } elseif {[string match sg13g2_tie* $master]} {
        set loads [load_counts $inst]
    }
    puts $out [join [list [$inst getName] $master {*}$root {*}$loads] "\t"]
    incr count
}
close $out
puts "cell_list: $count standard cells of $::env(CELL_LIST_DB) written to $::env(CELL_LIST_OUT)"
