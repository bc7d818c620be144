# Settings of the 135 MHz speed grade, where they differ from the stage scripts' own
# Sourced by flow/grade.tcl when make builds with GRADE=135. Each entry names the stage that reads it; the
# reasons are in the specification, section "135 MHz speed grade".
set grade_settings [dict create]

# Floorplan: release 1.5's core inside its die of 2462.40 x 1239.84 um, so that the grade is a drop-in
dict set grade_settings core_size {2443.20 1224.72}

# Floorplan and global placement: every signal pin where release 1.5's LEF abstract has it
dict set grade_settings pin_script grade135/pins.tcl

# Clock tree: each SRAM's clock leads its earliest read capture flop by at least 0.15 ns at both corners,
# aimed at 0.25 ns at the slow corner, for the read data's clock to output of about 6.6 ns
dict set grade_settings sram_clock_lead {0.15 0.25}
