# Partition masters of the second arrangement, the same as the first's
include flow/arrangements/first.mk

# Arrangement after the netlist drop (make drop)
DROP_ARR = second_drop
