# Settings of the 1024-pair derivative, where they differ from the stage scripts' own
# Sourced by flow/grade.tcl when make builds with GRADE=pb1024. Each entry names the stage that reads it; the
# reasons are in the specification, section "1024-pair derivative".
set grade_settings [dict create]

# Every stage: the derivative's top and its SRAM master
dict set grade_settings top t2_comb_demap_pb1024
dict set grade_settings sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist

# Floorplan: release 1.7's core inside its die of 2870.40 x 1443.96 um, and every signal pin where release
# 1.7's LEF abstract has it, so that the derivative stays a drop-in
dict set grade_settings core_size {2851.20 1428.84}
dict set grade_settings pin_script flow/pins_from_lef.tcl
dict set grade_settings pin_abstract views/release-1.7/t2_comb_demap_pb1024.lef

# Clock tree: each SRAM hangs on the tree net that balances the setup slack of its read data against that
# of its inputs, among those that clock it at least 0.05 ns before its earliest read capture flop at both
# corners
dict set grade_settings sram_clock_balance 0.05

# Clock tree: each SRAM's choice is made again once from the timing after repair
dict set grade_settings sram_clock_recheck 1

# Clock tree: the SRAM clock taps may also be tree nets reached through an even number of inverters
dict set grade_settings sram_tap_inverters 1
