# Floorplan

# Read the views and the synthesized netlist
# Technology and cell views are the platform's, which sign-off reads too, so that the layout's via rules
# carry the names it knows. The SRAM view comes from the kit.
source flow/grade.tcl
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
source flow/kit.tcl
read_verilog $synth_dir/$top.v
link_design $top
read_sdc $func_sdc

# Sum the area of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"

# Size the core at 53 % utilisation, twice as wide as tall
# The specification sets 53 % of cells and macros over the core. With the margins and the row and site
# rounding below, the die stays inside the outline of 3,074,000 um2 reserved for the block while the cells of
# the synthesis take at most 840,425 um2 (specification, section Floorplan).
# The width never goes under 2,240 um, so that both SRAM tiers keep 70 um to the west and east core edges.
set utilisation 0.53
set least_width 2240.0
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [expr {max($least_width, sqrt(2.0 * $core_area))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
# A build whose settings give the core keeps it, and so the die, of the release that it stands in for
lassign [grade_setting core_size [list $core_width $core_height]] core_width core_height

# Leave a margin for the pins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Make the tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks
set_routing_layers -signal Metal1-Metal5

# Find the SRAMs by their master
# The pair store names its wrappers after the words they hold: estimates E0 to E2, pairs P0 and P1.
set sram_slots {E0 sram_e0 E1 sram_e1 E2 sram_e2 P0 sram_p0 P1 sram_p1}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
if {[llength $srams] != 5} { error "floorplan: found [llength $srams] instances of $sram_master, expected 5" }
set sram_of [dict create]
dict for {slot wrapper} $sram_slots {
    set found [lmap inst $srams { expr {[regexp "(^|\\.)$wrapper\\." [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} { error "floorplan: [llength $found] SRAMs stand in wrapper $wrapper" }
    dict set sram_of $slot [lindex $found 0]
    puts "floorplan: $slot is [[lindex $found 0] getName]"
}

# Place tier 1 against the south core edge
# The three estimate SRAMs stand side by side with a small gap, and the rest of the width is shared by the
# west and east strips that hold the port registers.
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_gap 10.0
set edge_keep 70.0
set core_x0 $margin_x
set core_y0 $margin_y
set side [expr {($core_width - 3 * $sram_width - 2 * $sram_gap) / 2}]
set side [expr {floor($side / $site_width) * $site_width}]
if {$side < $edge_keep} { error "floorplan: SRAMs stand [format %.2f $side] um from the side edges, less than $edge_keep" }
set tier1_y $core_y0
set tier1_x {}
for {set column 0} {$column < 3} {incr column} {
    lappend tier1_x [expr {$core_x0 + $side + $column * ($sram_width + $sram_gap)}]
}
foreach slot {E0 E1 E2} x $tier1_x {
    place_macro -macro_name [[dict get $sram_of $slot] getName] -location [list $x $tier1_y] -orientation MX
}

# Place tier 2 above the channel
# The channel holds the estimate SRAMs' capture and write registers; the middle above E1 stays open.
set channel 70.0
set tier2_y [expr {$tier1_y + $sram_height + $channel}]
set tier2_y [expr {$core_y0 + ceil(($tier2_y - $core_y0) / $row_height) * $row_height}]
place_macro -macro_name [[dict get $sram_of P0] getName] -location [list [lindex $tier1_x 0] $tier2_y] -orientation MX
place_macro -macro_name [[dict get $sram_of P1] getName] -location [list [lindex $tier1_x 2] $tier2_y] -orientation MX
foreach inst $srams { $inst setPlacementStatus FIRM }

# Keep cells off the SRAM edges
# Rows stop 5 um short of each SRAM, so the 10 um gaps between the tier 1 SRAMs hold no rows at all.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins by interface
source [grade_setting pin_script flow/pins.tcl]

# Save the floorplan
write_db $pnr/floorplan.odb
write_def $pnr/floorplan.def
