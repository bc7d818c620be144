# Synthesis with its inner stages
# Run from the repository root: gatesyn tools/synth_stages.tcl [file list] [output folder] [stage folder]

# Run the flow's synthesis script, with synthesize also writing its stages
# The stages guide the equivalence proof and change nothing in the netlist, so the run must repeat the flow's
# netlist byte for byte.
set stage_folder [lindex $argv 2]
rename synthesize synthesize_without_stages
proc synthesize {args} { synthesize_without_stages -stages $::stage_folder {*}$args }
source tools/synth.tcl
