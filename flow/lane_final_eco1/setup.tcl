source flow/lane/setup.tcl

# the four spare groups between the memories, next to the coefficient logic
set eco_groups {24 25 26 27}
