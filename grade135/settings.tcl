# Settings of the 135 MHz speed grade, where they differ from the stage scripts' own
# Sourced by flow/grade.tcl when make builds with GRADE=135. Each entry names the stage that reads it; the
# reasons are in the specification, section "135 MHz speed grade".
set grade_settings [dict create]

# Floorplan: the 120 MHz block's core inside its die of 2462.40 x 1239.84 um, so that the grade is a drop-in
dict set grade_settings core_size {2443.20 1224.72}

# Floorplan and global placement: every signal pin where release 1.8's LEF abstract has it, as in the 120 MHz
# block
dict set grade_settings pin_script flow/pins_from_lef.tcl
dict set grade_settings pin_abstract views/release-1.8/t2_comb_demap.lef

# Clock tree: each SRAM hangs on the tree net that balances the setup slack of its read data against that
# of its inputs, among those that clock it at least 0.05 ns before its earliest read capture flop at both
# corners
dict set grade_settings sram_clock_balance 0.05
