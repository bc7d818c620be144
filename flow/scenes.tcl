# Timing scenes for the stages after placement

# Read the fast corner beside the slow one
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib

# Read both modes
# The shift mode is loaded beside the functional one so that repairs also see the scan paths, which the
# functional mode holds off by case analysis on scan_en.
read_sdc -mode func $func_sdc
read_sdc -mode shift constraints/shift.sdc

# Time each mode at both corners
set slow_libraries [list sg13g2_stdcell_slow_1p08V_125C ${sram_master}_slow_1p08V_125C]
set fast_libraries [list sg13g2_stdcell_fast_1p32V_m40C ${sram_master}_fast_1p32V_m55C]
define_scene func_slow -mode func -liberty $slow_libraries
define_scene func_fast -mode func -liberty $fast_libraries
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries

# Print a stage's slack over all scenes
proc report_stage_slack {stage} {
  puts [format "%s: setup slack %.3f ns, setup TNS %.3f ns, hold slack %.3f ns" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
