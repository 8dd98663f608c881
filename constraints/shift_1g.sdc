# 1.0 GHz grade, scan shift mode: both clocks at 10 ns as at A0 and B0, so the grade's shift mode is
# B0's, with its hold uncertainty and data transition limit
source [file dirname [info script]]/shift_b0.sdc
