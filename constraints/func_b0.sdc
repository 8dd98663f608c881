# B0 functional mode: the A0 constraints with the B0 hold uncertainty and data transition limit
source [file dirname [info script]]/func.sdc

# A0 silicon correlation raised the hold uncertainty from 5 to 10 ps and tightened the limit on data
# transitions from 160 to 120 ps. The 80 ps limit on clock paths stays as it was.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
