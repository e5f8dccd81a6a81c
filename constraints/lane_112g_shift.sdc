# scan shift is the same in both grades
source constraints/lane_shift.sdc
