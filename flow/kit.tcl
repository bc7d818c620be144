# Kit views for every stage

# Names and places
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/grade.tcl
file mkdir $pnr

# Read the slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

# Set the wire values of the platform
source $platform/setRC.tcl

# Keep repairs to plain logic cells
# Clock gates stay as the source places them, and delay cells are left for hold repair after the clock tree.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}
