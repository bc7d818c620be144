# Build of this run: build folder, functional constraints and the build's own settings
# make passes FLOW_GRADE. Grade 120, the default, is the 120 MHz block: it builds in build/ with the 120 MHz
# constraints and the stage scripts' own settings, but for the core and the signal pins, which are those of
# release 1.8's abstract (the outline and pins of releases 1.4 to 1.8), so that the block stays a drop-in.
# Grade 135 builds the 135 MHz speed grade in
# build/g135 with its own constraints, and grade135/settings.tcl gives the settings in which it differs.
# pb1024 builds the 1024-pair derivative in build/pb1024 with the 120 MHz constraints and the settings of
# pb1024/settings.tcl, which also name its top and its SRAM.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : 120}]
switch -- $grade {
  120 {
    set build build
    set func_sdc constraints/func.sdc
    set grade_settings [dict create]
    dict set grade_settings core_size {2443.20 1224.72}
    dict set grade_settings pin_script flow/pins_from_lef.tcl
    dict set grade_settings pin_abstract views/release-1.8/t2_comb_demap.lef
  }
  135 {
    set build build/g135
    set func_sdc constraints/func_135.sdc
    source grade135/settings.tcl
  }
  pb1024 {
    set build build/pb1024
    set func_sdc constraints/func.sdc
    source pb1024/settings.tcl
  }
  default { error "grade: FLOW_GRADE is $grade, not 120, 135 or pb1024" }
}
set pnr $build/pnr
set synth_dir $build/synth

# A stage's setting: the grade's value where it gives one, else the stage's own
proc grade_setting {name default} {
  global grade_settings
  if {[dict exists $grade_settings $name]} { return [dict get $grade_settings $name] }
  return $default
}

# Names of the top and of the SRAM master
set top [grade_setting top t2_comb_demap]
set sram_master [grade_setting sram_master RM_IHPSG13_2P_512x32_c2_bm_bist]
