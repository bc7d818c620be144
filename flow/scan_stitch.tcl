# Scan chain stitching by location

# Read the first global placement, with the register copies
source flow/grade.tcl
read_db $pnr/register_copies.odb
source flow/kit.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Clock gates pass on their CLK input, buffers and inverters their A input.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# Order flops along rows of a band, turning at each row
# Rows run west to east and east to west in turn; the band is walked downwards or upwards.
proc walk_band {flops direction} {
    set row_pitch 15.0
    set rows [dict create]
    foreach flop $flops {
        lassign $flop name x y
        dict lappend rows [expr {int(floor($y / $row_pitch))}] $flop
    }
    set order {}
    set turn 0
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {$turn} { set row [lreverse $row] }
        lappend order {*}$row
        set turn [expr {!$turn}]
    }
    return $order
}

# Collect the scan flops by clock
set flops_of [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_of $port]} { error "scan_stitch: [$inst getName] is clocked from '$port'" }
    lassign [$inst getLocation] x y
    dict lappend flops_of $port [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "scan_stitch: [llength [dict get $flops_of clk]] flops on clk, [llength [dict get $flops_of ring_clk]] on ring_clk"

# Cut the core clock's flops into seven strips west to east
# Each chain runs south through the west half of its strip and back north through the east half, so that it
# starts and ends near its pins on the north edge.
set core_flops [lsort -real -index 1 [dict get $flops_of clk]]
set core_chains 7
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    set strip [lrange $core_flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    lappend chains [concat [walk_band [lrange $strip 0 [expr {$middle - 1}]] down] [walk_band [lrange $strip $middle end] up]]
}

# Chain 7 holds the ring clock's flops
lappend chains [walk_band [dict get $flops_of ring_clk] down]

# Keep synchronizer first stages off the chain ends
# The scan output would read such a flop beside its second stage, which the crossing rules forbid.
set first_stage {(^|\.)stage1(\$|$)}
set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    set swap $end
    while {$swap > 0 && [regexp $first_stage [lindex $chain $swap 0]]} { incr swap -1 }
    if {$swap != $end} {
        set kept [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap]
        lappend chain $kept
    }
    lappend ordered $chain
}

# Free the scan outputs from their tie cells
# Each scan output port gets a net of its own.
foreach chain_index {0 1 2 3 4 5 6 7} {
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set tied_net [$port getNet]
    $port disconnect
    if {[$tied_net getName] eq [$port getName]} { $tied_net rename "scan_out_tied_$chain_index" }
    $port connect [odb::dbNet_create $block [$port getName]]
}

# Stitch each chain from scan_in to scan_out
# The last flop drives its scan output through a buffer placed beside it.
foreach chain $ordered chain_index {0 1 2 3 4 5 6 7} {
    set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    foreach flop $chain {
        set inst [$block findInst [lindex $flop 0]]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[llength $chain]_$chain_index\_[lindex $flop 0]"]
            $q connect $previous
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
    $buffer setLocation [expr {round([lindex $flop 1] * $dbu)}] [expr {round([lindex $flop 2] * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $chain_index has [llength $chain] flops, [lindex $chain 0 0] to [lindex $chain end 0]"
}

# Remove ties, buffers and inverters that drive nothing now
# The temporary scan data tie goes too, with the buffers and inverters that placement put behind it.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        foreach iterm [$inst getITerms] { $iterm disconnect }
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
        set removed 1
    }
}
if {[$block findInst scan_data_tie] ne "NULL"} { error "scan_stitch: scan inputs are still tied low" }

# Save
write_db $pnr/scan_stitch.odb
write_def $pnr/scan_stitch.def
