# Global placement

# Read the grid
source flow/grade.tcl
read_db $pnr/pdn.odb
source flow/kit.tcl
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/ports.tcl

# Drop the synthesis buffers
# Buffer trees are built again from the placement by repair_design.
remove_buffers

# Measure the room that the rows leave
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Spread the cells a little denser than the rows' mean
# The core holds 54 % cells and macros, which leaves the rows less than half full (42.8 % in run r16). Ten
# points above that keep related logic together and leave room for buffers and repairs.
set density [expr {min(0.75, $cell_area / $row_area + 0.10)}]
puts "place_global: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]] % of the rows, density [format %.2f $density]"

# Hold the port registers in strips along their edges
# The input registers of the west streams and the output registers of the east streams stay in a strip
# of each edge half. The memory test registers stay in a stretch of the north edge around their pins, which
# the pin plan puts 48 to 68 um east of the centre.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strip_width [expr {int(34.0 * $dbu)}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set strips [list \
    west_lower {cin_* ein_*} [$core xMin] [$core yMin] [expr {[$core xMin] + $strip_width}] $middle \
    west_upper {ret_*} [$core xMin] $middle [expr {[$core xMin] + $strip_width}] [$core yMax] \
    east_lower {cmb_*} [expr {[$core xMax] - $strip_width}] [$core yMin] [$core xMax] $middle \
    east_upper {llr_*} [expr {[$core xMax] - $strip_width}] $middle [$core xMax] [$core yMax] \
    north_test {mbist_*} [expr {$die_centre + int(18.0 * $dbu)}] [expr {[$core yMax] - $strip_width}] \
        [expr {$die_centre + int(98.0 * $dbu)}] [$core yMax]]
set port_pairs {}
foreach {strip patterns x0 y0 x1 y1} $strips {
    set region [odb::dbRegion_create $block ${strip}_ports]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ${strip}_ports]
    set pairs [port_registers $block $patterns]
    foreach {inst bterm} $pairs { $group addInst $inst }
    lappend port_pairs {*}$pairs
    puts "place_global: [expr {[llength $pairs] / 2}] port registers in the $strip strip"
}

# Place with timing weights
global_placement -timing_driven -density $density

# Move the pins to face their cells
source [grade_setting pin_script flow/pins.tcl]

# Set each port register beside its pin, and place the rest again around them
# A register must stand within 50 um of its pin, and several copies of one input share a pin, so the
# placer alone leaves some far along the edge. They are held while the others move, then freed for
# legalization. A register of a north pin goes below the pin in the top row.
foreach {inst bterm} $port_pairs {
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
    if {[$pin yMin] >= [$core yMax]} {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
        set pin_y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
    } elseif {[$pin xMin] < [$core xMin]} {
        set x [$core xMin]
    } else {
        set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $pin_y
    $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -density $density
foreach {inst bterm} $port_pairs { $inst setPlacementStatus PLACED }

# Check constraints, macros and supplies
source flow/checks.tcl
check_constrained place_global
check_macros place_global
check_supplies place_global

# Save
write_db $pnr/place_global.odb
write_def $pnr/place_global.def
