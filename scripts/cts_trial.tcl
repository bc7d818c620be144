# Clock tree trial on a placed database: which cells the tree builder picks
#
# Runs the clock-tree stage's first steps (flow/cts.tcl up to report_cts: the SRAM clock pins taken off
# the core clock, then clock_tree_synthesis with the stage's options and any further options given) on a
# placed database, prints the cells of the tree and the tree builder's own lines, and writes nothing.
# It tells whether a tree of buffers alone or of buffers and inverters comes out of a given placement and
# given options, without routing it.
#
# Inputs, as environment variables:
#   CT_ODB   placed database (build/pnr/placed.odb of a layout run)
#   CT_ARGS  further options of clock_tree_synthesis, such as -no_inverters or -buf_list {...}; may be empty
#   CT_SKEW  the -max_skew limit in ns; the stage's 0.15 if not set
#
# Run from the project's root (it reads flow/kit.tcl, flow/scenes.tcl and constraints/):
#   make cts-trial CT_ODB=... CT_ARGS=...

read_db $::env(CT_ODB)
source flow/kit.tcl
source flow/scenes.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Take the SRAM clock pins off the core clock, as the clock-tree stage does
set clock_port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_port_net} { $iterm disconnect }
  }
}

# Build the register trees with the stage's options
set extra [expr {[info exists ::env(CT_ARGS)] ? $::env(CT_ARGS) : ""}]
set skew [expr {[info exists ::env(CT_SKEW)] ? $::env(CT_SKEW) : 0.15}]
puts "cts_trial: clock_tree_synthesis -sink_clustering_size 8 -max_skew $skew $extra"
clock_tree_synthesis -sink_clustering_size 8 -max_skew $skew {*}$extra
report_cts

# Count the tree's cells by master
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^clkbuf_|^clkload|^clkinv} [$inst getName]]} continue
  dict incr counts $master
}
dict for {master count} $counts { puts "cts_trial: $master $count" }
