# Pins from a committed LEF abstract, shape for shape
# Sourced by the floorplan and again after the first global placement in place of flow/pins.tcl, where the
# build's settings name it. Each signal pin of the abstract that the setting pin_abstract names gets the same
# layer and rectangle, so that the block is a drop-in for the release whose abstract it is; the supply pins
# come from the power grid. A port that the abstract lacks, or a pin of the abstract that the design lacks,
# stops the stage.
set pin_abstract [grade_setting pin_abstract {}]
if {$pin_abstract eq ""} { error "pins: the build's settings name no pin_abstract" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Read the signal pins' layers and rectangles
set channel [open $pin_abstract]
set pin_shapes [dict create]
set pin {}
set use SIGNAL
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1]; set use SIGNAL; set layer {} }
        USE { if {$pin ne ""} { set use [string trimright [lindex $words 1] ";"] } }
        LAYER { if {$pin ne ""} { set layer [lindex $words 1] } }
        RECT {
            if {$pin ne "" && $use eq "SIGNAL"} {
                dict lappend pin_shapes $pin [list $layer {*}[lrange $words 1 4]]
            }
        }
        END { if {[lindex $words 1] eq $pin} { set pin {} } }
    }
}
close $channel

# Put each port's shape in place
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_shapes $name]} { error "pins: port $name has no pin in $pin_abstract" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $pin_shapes $name] {
        lassign $shape layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "pins: layer $layer_name of $name is not in the technology" }
        odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    $bpin setPlacementStatus FIRM
    dict unset pin_shapes $name
    incr placed
}
if {[dict size $pin_shapes]} { error "pins: $pin_abstract has pins that the design lacks: [dict keys $pin_shapes]" }
puts "pins: $placed signal pins placed as in $pin_abstract"
