# Scan flop swap

# Read the floorplan
source flow/grade.tcl
read_db $pnr/floorplan.odb
source flow/kit.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with its scan twin
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Tie the scan data low until the chains are stitched
set tie_net [odb::dbNet_create $block scan_data_low]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_data_tie]
[$tie findITerm L_LO] connect $tie_net
set scan_enable [$block findNet scan_en]

# Swap every flop
# The twin has two pins more, so each flop is made anew under its own name with its nets.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $master_name ne "sg13g2_slgcp_1"} { lappend left "[$inst getName] ($master_name)" }
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $tie_net
    incr swapped
}
if {[llength $left]} { error "scan_swap: flops without a scan twin: [join $left {, }]" }
puts "scan_swap: $swapped flops now scan flops"

# Save
write_db $pnr/scan_swap.odb
write_def $pnr/scan_swap.def
