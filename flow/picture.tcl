# Layout picture
# Run by the open tool with QT_QPA_PLATFORM=offscreen; PICTURE_DEF and PICTURE_PNG name the files.

# Read the kit and the layout
source flow/grade.tcl
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins
# The supply straps are left out, since the top metals would cover everything below them.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
