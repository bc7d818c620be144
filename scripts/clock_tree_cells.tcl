# Cells and arrivals of the clock trees of a layout, by part of the tree
# Every buffer and inverter reached from the clk and ring_clk pins through buffers, inverters and clock gates
# counts in one part: the clk tree up to the gates and registers (the free part), each clock gate's tree,
# the SRAMs' own branch (cells named clk_sram_*) and the ring_clk tree. The clock arrival at the slow corner
# (placement parasitics, as the clock tree stage times it) is given for the free registers and for each
# gate's registers, with the arrival at the gate's clock pin.
# Inputs (environment): TREE_DB the layout database, TREE_OUT the table of cells to write. Run in the layout
# tool from the repository root with the grade of the layout in FLOW_GRADE (make clock-tree-cells).
foreach name {TREE_DB TREE_OUT} {
  if {![info exists ::env($name)]} { error "clock_tree_cells: $name is not set" }
}
source flow/grade.tcl
read_db $::env(TREE_DB)
source flow/kit.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Arrival of the edge that the registers take, midway between early and late, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} { return "" }
  if {[string is double -strict $rise_early]} { return [expr {($rise_early + $rise_late) / 2.0}] }
  if {[string is double -strict $fall_early]} { return [expr {($fall_early + $fall_late) / 2.0}] }
  return ""
}
proc mean {values} {
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Walk each tree from its pin
set table [open $::env(TREE_OUT) w]
puts $table "cell\tmaster\tpart"
set cells [dict create]
set sink_arrivals [dict create]
set gate_arrivals [dict create]
foreach port {clk ring_clk} {
  set work [list [list [[$block findBTerm $port] getNet] $port]]
  while {[llength $work]} {
    lassign [lindex $work 0] net part
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set cell_part [expr {[string match clk_sram_* [$inst getName]] ? "sram branch" : $part}]
        puts $table "[$inst getName]\t$master\t$cell_part"
        dict incr cells [list $cell_part $master]
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} { lappend work [list [$output getNet] $cell_part] }
      } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gate [$inst getName]
        dict set gate_arrivals $gate [clock_arrival $gate/CLK]
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend work [list $output "gate $gate"] }
      }
      if {$port eq "clk" && [$inst findITerm CLK] eq $iterm && ![string match sg13g2_*lgcp_* $master]} {
        set arrival [clock_arrival [$inst getName]/CLK]
        if {$arrival ne ""} { dict lappend sink_arrivals $part $arrival }
      }
    }
  }
}
close $table

# Count by part and master
set free_parts {clk ring_clk {sram branch}}
set total 0
foreach part [concat $free_parts [list gates]] {
  set by_master [dict create]
  dict for {key count} $cells {
    lassign $key cell_part master
    if {($part eq "gates" && [string match "gate *" $cell_part]) || $cell_part eq $part} { dict incr by_master $master $count }
  }
  set sum [expr {[dict size $by_master] ? [tcl::mathop::+ {*}[dict values $by_master]] : 0}]
  incr total $sum
  puts "clock_tree_cells: $part: $sum cells ([join [lmap {master count} [lsort -stride 2 -index 0 $by_master] {string cat "$count " [string map {sg13g2_ {}} $master]}] {, }])"
}
puts "clock_tree_cells: all trees: $total cells, [llength [dict keys $gate_arrivals]] clock gates"

# Arrivals of the free registers and of the largest gates' registers
set free_arrivals [expr {[dict exists $sink_arrivals clk] ? [dict get $sink_arrivals clk] : {}}]
puts [format "clock_tree_cells: free registers: %d, clock arrival %.3f ns mean, %.3f to %.3f ns" [llength $free_arrivals] \
  [mean $free_arrivals] [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals]]
set sizes {}
dict for {gate arrival} $gate_arrivals {
  set key "gate $gate"
  set arrivals [expr {[dict exists $sink_arrivals $key] ? [dict get $sink_arrivals $key] : {}}]
  lappend sizes [list $gate [llength $arrivals] $arrival [mean $arrivals]]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $sizes] 0 4] {
  lassign $entry gate count arrival registers
  puts [format "clock_tree_cells: gate %s: %d registers, clock pin at %.3f ns, registers %.3f ns mean" $gate $count $arrival $registers]
}
