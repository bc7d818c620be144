# Metal-only ECO of release 1.8: every LLR within [-31, 31]
#
# Release 1.5 clamps each LLR to [-32, 31]. This stage gives an LLR of -32 (6'b100000) as -31 (6'b100001) at
# the inputs of the llr_data output registers, with spare cells that the base layers already hold. For each
# LLR field, with b0 to b5 its six register inputs as release 1.5 drives them, one spare cluster makes
#
#   b0' = b0 | (b5 & ~(b4 | b3 | b2 | b1))
#
# from six of its gates, and b0' drives the field's bit-0 register in place of b0:
#
#   nor2   A = b4, B = b3                    Y = n43 = ~(b4 | b3)
#   a21oi  A1 = b2, B1 = b1, A2 tied high    Y = n21 = ~(b2 | b1)
#   nand2  A = n43, B = n21                  Y = any = b4 | b3 | b2 | b1
#   inv    A = b5                            Y = nb5
#   inv    A = b0                            Y = nb0
#   o21ai  A1 = any, A2 = nb5, B1 = nb0      Y = b0' = ~((any | nb5) & nb0)
#
# The a21oi's A2 keeps the cluster's tie-high net, the constant that makes it a two-input NOR; every other
# input that the fix uses is taken off its tie net. Bits 1 to 5 are unchanged, and a field of 0 (the bits
# above the constellation's) stays 0.
#
# Everything is found by query: the registers behind the llr_data ports, their D nets, and the free spare
# cells, which are the cells whose every input is on a net that a tie cell drives and whose output drives
# nothing. Cells that share a tie cell, or stand together, form a cluster. Each field takes a cluster with the
# six gates free, so that the longest distance is as short as it can be, nearest pairs first within it; the
# distance is from the mean of the field's six register centres to the mean of the cluster's cell centres
# (specification, section Spare cells).
#
# The pins are moved between incremental global routes, the wires of every changed net are removed, and the
# changed nets are routed again. No cell is added, removed, moved or resized; the stage fails if one is, if a
# query finds other than eight fields of six registers, or if a field finds no cluster.
#
# Paths: ECO_LLR_START (routed database to start from) and ECO_LLR_OUT (output folder); by default release
# 1.5's ECO layout and build/eco_llr/pnr. The speed grade and the derivative name their own.

set start [expr {[info exists ::env(ECO_LLR_START)] ? $::env(ECO_LLR_START) : "build/eco/pnr/6_eco.odb"}]
set out [expr {[info exists ::env(ECO_LLR_OUT)] ? $::env(ECO_LLR_OUT) : "build/eco_llr/pnr"}]

# Load the routed design
read_db $start
set ::clock_tree_built 1
source flow/kit.tcl
source flow/scenes.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Time the layout as it starts
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_slack llr_clamp_before

# Note each cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Centre of a cell in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Instance that drives a net, or "" for none
proc driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc is_tie {inst} {
  return [expr {$inst ne "" && [string match sg13g2_tie* [[$inst getMaster] getName]]}]
}

# The registers behind the llr_data ports
# Each port's net is traced back through buffers to the register that drives it.
set registers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^llr_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set inst [driver_inst [$bterm getNet]]
  while {$inst ne "" && ![[$inst getMaster] isSequential]} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "llr_clamp: port llr_data\[$bit\] is driven through [$inst getName] ([[$inst getMaster] getName]), which is no buffer"
    }
    set inst [driver_inst [[lindex $inputs 0] getNet]]
  }
  if {$inst eq "" || [$inst findITerm D] eq "NULL"} { error "llr_clamp: no register with a D pin drives port llr_data\[$bit\]" }
  dict set registers $bit $inst
}
if {[dict size $registers] != 48} { error "llr_clamp: [dict size $registers] llr_data registers found, 48 expected" }

# The fields: six registers each, their D nets, and the mean of their centres
set fields {}
for {set field 0} {$field < 8} {incr field} {
  set nets {}
  set points {}
  for {set k 0} {$k < 6} {incr k} {
    set inst [dict get $registers [expr {6 * $field + $k}]]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [driver_inst $net] eq "" || [is_tie [driver_inst $net]]} {
      error "llr_clamp: register [$inst getName] has no driven signal on D"
    }
    if {[string match spare_* [[driver_inst $net] getName]]} {
      error "llr_clamp: register [$inst getName] is driven by the spare cell [[driver_inst $net] getName]: the fix is there already"
    }
    lappend nets $net
    lappend points [centre $inst]
  }
  lappend fields [list $field $nets [mean_point $points]]
}

# The free spare cells, grouped into clusters by the tie cells that they share
set gate_masters {sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_nand2_1 sg13g2_inv_1 sg13g2_o21ai_1}
set parent [dict create]
proc find_root {name} {
  global parent
  while {[dict get $parent $name] ne $name} { set name [dict get $parent $name] }
  return $name
}
set free_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set ties {}
  set other 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set tie [driver_inst [$iterm getNet]]
      if {[is_tie $tie]} { lappend ties [$tie getName] } else { set other 1 }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set other 1
    }
  }
  if {$other || !$inputs} continue
  # A free gate is held against changes, as section Spare cells gives every spare cell but the flop
  if {![$master isSequential] && ![$inst isDoNotTouch]} {
    error "llr_clamp: [$inst getName] has every input tied and its output open, but is not held against changes as a spare gate is"
  }
  lappend free_cells [list $inst [lsort -unique $ties]]
  foreach tie $ties { if {![dict exists $parent $tie]} { dict set parent $tie $tie } }
  set first [find_root [lindex $ties 0]]
  foreach tie [lrange $ties 1 end] { dict set parent [find_root $tie] $first }
}
set groups [dict create]
foreach cell $free_cells {
  lassign $cell inst ties
  dict lappend groups [find_root [lindex $ties 0]] $inst
}

# A cluster's tie-low cell for the inverters, the buffer and the flop drives no other gate of the cluster, so
# the tie cells split a cluster into two groups. Groups whose centres lie within 40 um are one cluster: a
# cluster's cells take about 45 um of one row, and clusters stand a grid pitch of over 170 um apart.
set group_centre [dict create]
dict for {root insts} $groups {
  dict set group_centre $root [mean_point [lmap inst $insts {centre $inst}]]
}
set roots [dict keys $groups]
foreach a $roots {
  foreach b $roots {
    if {$a ne $b && [distance [dict get $group_centre $a] [dict get $group_centre $b]] < 40.0} {
      dict set parent [find_root $b] [find_root $a]
    }
  }
}
set clusters [dict create]
dict for {root insts} $groups {
  dict lappend clusters [find_root $root] {*}$insts
}

# Each cluster's centre is the mean of the centres of its cells, its free cells and its tie cells alike
set cluster_centre [dict create]
set cluster_gates [dict create]
dict for {root insts} $clusters {
  set points [lmap inst $insts {centre $inst}]
  set tie_points [dict create]
  set gates [dict create]
  foreach inst $insts {
    dict lappend gates [[$inst getMaster] getName] $inst
    foreach iterm [$inst getITerms] {
      set tie [driver_inst [$iterm getNet]]
      if {[is_tie $tie]} { dict set tie_points [$tie getName] [centre $tie] }
    }
  }
  foreach {name point} $tie_points { lappend points $point }
  dict set cluster_centre $root [mean_point $points]
  dict set cluster_gates $root $gates
}
puts "llr_clamp: [llength $free_cells] free spare cells in [dict size $clusters] clusters"

# Clusters with the six gates of a fix free
set usable {}
dict for {root gates} $cluster_gates {
  set ok 1
  foreach {master count} {sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 1 sg13g2_inv_1 2 sg13g2_o21ai_1 1} {
    if {![dict exists $gates $master] || [llength [dict get $gates $master]] < $count} { set ok 0 }
  }
  if {$ok} { lappend usable $root }
}

# Choose a cluster for each field
# The assignment makes the longest field-to-cluster distance as short as it can be, since only a few clusters
# stand near the column of output registers; within that bound the nearest pairs are taken first, each only
# while the other fields can still be given clusters within the bound.
set candidates [dict create]
set distances {}
foreach entry $fields {
  lassign $entry field nets point
  set list {}
  foreach root $usable {
    set reach [distance $point [dict get $cluster_centre $root]]
    lappend list [list $reach $root]
    lappend distances $reach
  }
  dict set candidates $field [lsort -real -index 0 $list]
}

# A field takes a cluster within the bound, moving the field that holds it to another if that one can move
proc place_field {field bound} {
  global candidates owner visited fixed
  foreach pair [dict get $candidates $field] {
    lassign $pair reach root
    if {$reach > $bound} { return 0 }
    if {[dict exists $visited $root] || [dict exists $fixed $root]} continue
    dict set visited $root 1
    if {![dict exists $owner $root] || [place_field [dict get $owner $root] $bound]} {
      dict set owner $root $field
      return 1
    }
  }
  return 0
}

# Whether every field that is not fixed yet can have a cluster within the bound
proc all_placed {open_fields bound} {
  global owner visited
  set owner [dict create]
  foreach field $open_fields {
    set visited [dict create]
    if {![place_field $field $bound]} { return 0 }
  }
  return 1
}

set fixed [dict create]
set all_fields [lmap entry $fields {lindex $entry 0}]
set bound ""
foreach reach [lsort -real -unique $distances] {
  if {[all_placed $all_fields $reach]} {
    set bound $reach
    break
  }
}
if {$bound eq ""} { error "llr_clamp: the eight fields find no eight clusters with six free gates" }
set pairs {}
dict for {field list} $candidates {
  foreach pair $list { lappend pairs [list {*}$pair $field] }
}
set chosen [dict create]
set open_fields $all_fields
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair reach root field
  if {$reach > $bound} break
  if {[dict exists $chosen $field] || [dict exists $fixed $root]} continue
  set rest [lsearch -all -inline -not -exact $open_fields $field]
  dict set fixed $root $field
  if {[all_placed $rest $bound]} {
    dict set chosen $field [list $root $reach]
    set open_fields $rest
  } else {
    dict unset fixed $root
  }
}
if {[dict size $chosen] != 8} { error "llr_clamp: only [dict size $chosen] of 8 fields found a cluster" }
puts [format "llr_clamp: longest field-to-cluster distance %.1f um" $bound]

# Connect an input pin to a net; a net that is held against changes is freed for the edit and held again
set touched [dict create]
proc take_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach other $held { $other setDoNotTouch 1 }
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched $name $net
  return $net
}

# The fix's nets must not exist yet
foreach net [$block getNets] {
  if {[string match eco_llr_* [$net getName]]} { error "llr_clamp: net [$net getName] exists already: the layout holds a fix of this stage" }
}

# Make the fix of each field between incremental global routes
global_route -start_incremental
set used {}
set held_insts {}
set roles [dict create]
foreach entry $fields {
  lassign $entry field nets point
  lassign [dict get $chosen $field] root reach
  set gates [dict get $cluster_gates $root]
  set nor2 [lindex [dict get $gates sg13g2_nor2_1] 0]
  set a21oi [lindex [dict get $gates sg13g2_a21oi_1] 0]
  set nand2 [lindex [dict get $gates sg13g2_nand2_1] 0]
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $gates sg13g2_inv_1]] inv_b5 inv_b0
  set o21ai [lindex [dict get $gates sg13g2_o21ai_1] 0]
  set insts [list $nor2 $a21oi $nand2 $inv_b5 $inv_b0 $o21ai]
  foreach inst $insts {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_insts $inst
    }
  }
  # The a21oi's A2 must sit on a tie-high net, the constant of the NOR
  set a2_tie [driver_inst [[$a21oi findITerm A2] getNet]]
  if {![is_tie $a2_tie] || ![string match sg13g2_tiehi* [[$a2_tie getMaster] getName]]} {
    error "llr_clamp: [$a21oi getName]/A2 is not on a tie-high net"
  }
  lassign $nets b0 b1 b2 b3 b4 b5
  foreach role {b0 b1 b2 b3 b4 b5} net $nets { dict set roles [$net getName] "field $field $role" }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set tie [driver_inst [$iterm getNet]]
      if {[is_tie $tie]} { dict set roles [[$iterm getNet] getName] "field $field tie" }
    }
  }
  set prefix eco_llr_field${field}
  foreach role {n43 n21 any nb5 nb0 b0'} { dict set roles ${prefix}_[string trimright $role '] "field $field $role" }
  set n43 [new_net ${prefix}_n43]
  set n21 [new_net ${prefix}_n21]
  set any [new_net ${prefix}_any]
  set nb5 [new_net ${prefix}_nb5]
  set nb0 [new_net ${prefix}_nb0]
  set clamped [new_net ${prefix}_b0]
  take_pin $nor2 A $b4
  take_pin $nor2 B $b3
  [$nor2 findITerm Y] connect $n43
  take_pin $a21oi A1 $b2
  take_pin $a21oi B1 $b1
  [$a21oi findITerm Y] connect $n21
  take_pin $nand2 A $n43
  take_pin $nand2 B $n21
  [$nand2 findITerm Y] connect $any
  take_pin $inv_b5 A $b5
  [$inv_b5 findITerm Y] connect $nb5
  take_pin $inv_b0 A $b0
  [$inv_b0 findITerm Y] connect $nb0
  take_pin $o21ai A1 $any
  take_pin $o21ai A2 $nb5
  take_pin $o21ai B1 $nb0
  [$o21ai findITerm Y] connect $clamped
  set register [dict get $registers [expr {6 * $field}]]
  take_pin $register D $clamped
  foreach inst $insts {
    lappend used [list $field $root $reach [$inst getName] [[$inst getMaster] getName]]
  }
  puts [format "llr_clamp: field %d (llr_data\[%d:%d\]) on the cluster of %s, %.1f um from its registers" \
    $field [expr {6 * $field + 5}] [expr {6 * $field}] $root $reach]
}
foreach inst $held_insts { $inst setDoNotTouch 1 }

# Take the wires off the changed nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "llr_clamp: [dict size $touched] nets routed again"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $out/6_eco_llr_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
# A metal-only change can add no diode: an antenna violation or a routing rule violation fails the stage,
# and only the router's choice of layers can repair it
set antenna_count [check_antennas -report_file $out/6_eco_llr_antennas.rpt]
puts "llr_clamp: $antenna_count antenna violations"
with_output_to_variable drc_text {drt::check_drc -output_file $out/6_eco_llr_drc_check.rpt}
puts $drc_text
if {![regexp {check_drc: (\d+) violations} $drc_text -> drc_count]} { error "llr_clamp: no count from check_drc" }
puts "llr_clamp: $drc_count routing rule violations"
if {$antenna_count != 0 || $drc_count != 0} { error "llr_clamp: $antenna_count antenna and $drc_count routing rule violations after routing" }

# Fail on any cell that changed master, place or orientation, or was added or removed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $name }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  error "llr_clamp: base layers changed: [llength $changed] cells moved, resized or added, such as [lrange $changed 0 4]"
}
puts "llr_clamp: [dict size $before] cells, none added, removed, moved or resized"

# Report every spare cell used, and the routed length of every net that the fix made or changed
puts "llr_clamp: spare cells used (field, cluster, distance, cell, master)"
foreach row $used {
  lassign $row field root reach name master
  puts [format "llr_clamp: used field %d cluster %s %.1f um %s %s" $field $root $reach $name $master]
}
puts "llr_clamp: [llength $used] spare cells used, [expr {[llength $free_cells] - [llength $used]}] free cells left"
set total 0.0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "llr_clamp: net $name has no wire after routing" }
  set length [expr {double([$wire getLength]) / $dbu}]
  set total [expr {$total + $length}]
  puts [format "llr_clamp: wire %s %s %.1f um, %d pins" [dict get $roles $name] $name $length [llength [$net getITerms]]]
}
puts [format "llr_clamp: %.1f um of wire on %d nets" $total [dict size $touched]]

# Save
# The database is written before extraction, which drops the router's patches.
write_db $out/6_eco_llr.odb
write_def $out/6_eco_llr.def
write_verilog $out/6_eco_llr.v

# Time the changed design at every register input of the fields
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_slack llr_clamp_after
foreach entry $fields {
  lassign $entry field nets point
  for {set k 0} {$k < 6} {incr k} {
    set end_pin [get_pins "[[dict get $registers [expr {6 * $field + $k}]] getName]/D"]
    puts [format "llr_clamp: slack at field %d bit %d D: setup %.3f ns, hold %.3f ns" $field $k \
      [get_property $end_pin slack_max] [get_property $end_pin slack_min]]
  }
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
