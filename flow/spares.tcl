# Spare cells for metal-only fixes

# Read the stitched placement
source flow/grade.tcl
read_db $pnr/scan_stitch.odb
source flow/kit.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# Each cluster holds the gates of a small logic fix and one register. Every input is tied, the register's
# clock and reset low, so that it is no clock sink and stays in reset. Each tie cell drives at most the
# Liberty fanout limit of 8.
set cluster_cells {
    flop   sg13g2_sdfrbpq_1 {CLK lo0 RESET_B lo0 D lo0 SCD lo0 SCE lo0}
    mux2   sg13g2_mux2_1    {A0 lo1 A1 lo1 S lo1}
    xor2   sg13g2_xor2_1    {A lo1 B lo1}
    buf    sg13g2_buf_2     {A lo0}
    inv0   sg13g2_inv_1     {A lo0}
    inv1   sg13g2_inv_1     {A lo0}
    nor2   sg13g2_nor2_1    {A lo1 B lo1}
    a21oi  sg13g2_a21oi_1   {A1 hi0 A2 hi0 B1 lo1}
    o21ai  sg13g2_o21ai_1   {A1 hi0 A2 hi0 B1 hi0}
    nand2  sg13g2_nand2_1   {A hi0 B hi0}
    tielo0 sg13g2_tielo     {}
    tielo1 sg13g2_tielo     {}
    tiehi0 sg13g2_tiehi     {}
}
set tie_of {lo0 {tielo0 L_LO} lo1 {tielo1 L_LO} hi0 {tiehi0 L_HI}}

# Grid of cluster points
# Every point of the row area must lie within 150 um of a cluster's centre on the routed layout. The grid
# aims at 135 um, which leaves 15 um for legalization and the spread of a cluster's cells. Tiles of at most
# 190 um a side, with a cluster at each tile's centre, put every point within half a tile's diagonal.
set reach 135.0
set largest_pitch 190.0
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $largest_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $largest_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
puts [format "spares: grid of %d columns by %d rows, pitch %.1f x %.1f um, corner reach %.1f um" \
    $columns $grid_rows $pitch_x $pitch_y [expr {hypot($pitch_x, $pitch_y) / 2}]]

# Keep clusters off the macros
# A macro's box grows by the rows' halo of 5 um and by 12 um of room for the cluster's own cells.
set keep_out {}
set margin 17.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box yMin]) / $dbu - $margin}] \
        [expr {double([$box xMax]) / $dbu + $margin}] [expr {double([$box yMax]) / $dbu + $margin}]]
}
set room 12.0
set free_x0 [expr {$core_x0 + $room}]
set free_y0 [expr {$core_y0 + $room}]
set free_x1 [expr {$core_x1 - $room}]
set free_y1 [expr {$core_y1 - $room}]

proc is_free {x y} {
    global keep_out free_x0 free_y0 free_x1 free_y1
    if {$x < $free_x0 || $x > $free_x1 || $y < $free_y0 || $y > $free_y1} { return 0 }
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# Move a point to the nearest free place
# A point on a macro goes to the nearest edge of its keep-out box that is free, a point near the core edge
# inside the core.
proc free_point {x y} {
    global keep_out free_x0 free_y0 free_x1 free_y1
    set x [expr {min(max($x, $free_x0), $free_x1)}]
    set y [expr {min(max($y, $free_y0), $free_y1)}]
    if {[is_free $x $y]} { return [list $x $y] }
    set best {}
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {!($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} continue
        foreach candidate [list [list [expr {$x0 - 0.01}] $y] [list [expr {$x1 + 0.01}] $y] \
                [list $x [expr {$y0 - 0.01}]] [list $x [expr {$y1 + 0.01}]]] {
            lassign $candidate cx cy
            if {![is_free $cx $cy]} continue
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
        }
    }
    if {![llength $best]} { error "spares: no free place near [format {%.1f %.1f} $x $y]" }
    return [lrange $best 1 2]
}

# Place the grid points
# Free points come first. A point on a macro then moves to the nearest free place, and is dropped where a
# cluster stands within half a pitch already.
set points {}
set blocked {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        if {[is_free $x $y]} {
            lappend points [list ${row}_$column $x $y]
        } else {
            lappend blocked [list ${row}_$column $x $y]
        }
    }
}
set moved 0
foreach point $blocked {
    lassign $point tag x y
    lassign [free_point $x $y] x y
    set near 0
    foreach other $points {
        if {hypot([lindex $other 1] - $x, [lindex $other 2] - $y) < min($pitch_x, $pitch_y) / 2} { set near 1 }
    }
    if {$near} continue
    lappend points [list $tag $x $y]
    incr moved
}
puts "spares: [llength $points] grid points, [llength $blocked] on the macros, of which $moved moved and [expr {[llength $blocked] - $moved}] dropped"

# Sample the row area
# One sample every 10 um along every third row stands for the whole row area.
set samples {}
set row_index 0
foreach row [$block getRows] {
    if {[incr row_index] % 3} continue
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    for {set x [expr {double([$box xMin]) / $dbu}]} {$x <= $x1} {set x [expr {$x + 10.0}]} {
        lappend samples [list $x $y]
    }
}

# Find the sample farthest from its nearest cluster
proc farthest_sample {} {
    global samples points
    set worst {-1 0 0}
    foreach sample $samples {
        lassign $sample x y
        set nearest 1e9
        foreach point $points {
            set distance [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
    return $worst
}

# Add a cluster at each gap
# The gap's farthest sample gets a cluster of its own, named after the grid tile it lies in.
set added 0
while {1} {
    lassign [farthest_sample] distance x y
    if {$distance <= $reach} break
    if {[incr added] > 40} { error "spares: gaps remain after 40 added clusters" }
    lassign [free_point $x $y] x y
    set row [expr {min(int(($y - $core_y0) / $pitch_y), $grid_rows - 1)}]
    set column [expr {min(int(($x - $core_x0) / $pitch_x), $columns - 1)}]
    set suffix a
    while {[lsearch -index 0 $points ${row}_${column}$suffix] >= 0} {
        set suffix [format %c [expr {[scan $suffix %c] + 1}]]
    }
    lappend points [list ${row}_${column}$suffix $x $y]
    puts [format "spares: gap of %.1f um at %.1f %.1f, cluster %s added" $distance $x $y ${row}_${column}$suffix]
}
puts [format "spares: %d clusters, %d added at gaps, farthest row sample %.1f um from a cluster" \
    [llength $points] $added [lindex [farthest_sample] 0]]

# Build the clusters
# The cells stand in rows of at most 20 um around the point, and detailed placement legalizes them.
set row_height [expr {double([[$db findMaster sg13g2_tielo] getHeight]) / $dbu}]
set site_width 0.48
set cells 0
set area 0.0
foreach point $points {
    lassign $point tag x y
    set prefix spare_$tag

    # Make the tie nets
    set nets [dict create]
    foreach value [dict keys $tie_of] {
        dict set nets $value [odb::dbNet_create $block ${prefix}_$value]
    }

    # Make and place each cell
    set line_x 0.0
    set line 0
    set placed {}
    foreach {suffix master_name pins} $cluster_cells {
        set master [$db findMaster $master_name]
        set width [expr {double([$master getWidth]) / $dbu}]
        if {$line_x + $width > 20.0} {
            incr line
            set line_x 0.0
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        lappend placed [list $inst $line_x $line]
        set line_x [expr {$line_x + $width}]
        foreach {pin value} $pins { [$inst findITerm $pin] connect [dict get $nets $value] }
        if {[string match sg13g2_tie* $master_name]} {
            set value [lindex [dict filter $tie_of value "$suffix *"] 0]
            [$inst findITerm [lindex [dict get $tie_of $value] 1]] connect [dict get $nets $value]
        }

        # Keep every cell but the register from the optimizers
        # A register under dont_touch stops the clock tree builder, so it is left free; no later stage
        # removes a register.
        if {$suffix ne "flop"} { $inst setDoNotTouch 1 }
        incr cells
        set area [expr {$area + $width * [$master getHeight] / $dbu}]
    }
    dict for {value net} $nets { $net setDoNotTouch 1 }
    set lines [expr {$line + 1}]
    set top_y [expr {$core_y0 + round(($y - $core_y0) / $row_height + ($lines - 1) / 2.0) * $row_height}]
    foreach entry $placed {
        lassign $entry inst offset line
        set cell_x [expr {$core_x0 + round(($x - 10.0 + $offset - $core_x0) / $site_width) * $site_width}]
        set cell_y [expr {$top_y - $line * $row_height}]
        $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
}
puts [format "spares: %d cells in %d clusters, %.0f um2" $cells [llength $points] $area]

# Join the supplies and save
global_connect
write_db $pnr/spares.odb
write_def $pnr/spares.def
