# Functional mode constraints of the 135 MHz speed grade
# The core clock runs at 135 MHz (7.407 ns). Every other constraint, the port budgets in nanoseconds among
# them, is the 120 MHz grade's, read from the functional constraints of that grade.
set grade_core_period 7.407
source constraints/func.sdc
unset grade_core_period
