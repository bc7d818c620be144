# Functional constraints with a clock path slew limit that no tree meets
source constraints/func.sdc
set_max_transition 0.02 -clock_path [all_clocks]
