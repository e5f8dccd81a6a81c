# scan shift is the same in both grades
source constraints/txffe_shift.sdc
