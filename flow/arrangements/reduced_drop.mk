# Partition masters of the reduced arrangement after the netlist drop

# The scratchpad and the router's footprint stay as in the reduced arrangement.
include flow/arrangements/reduced.mk
DROP_ARR =

# router_tile version 2, reduced: the reorder buffers moved west to the
# middle of the die, the clock pin in the topmost gap between M6 strap pairs
# that the core leaves, and every data pin held where the top budgets it.
# The input buffers stay one flit deep, because the scratchpad's credit
# counter for a one-flit buffer has a single bit, which the two credits of a
# two-flit router would wrap to zero.
PART_router_tile_SRAM_SLOTS  = 15.0 4.0 R0 15.0 20.0 R0
PART_router_tile_CLOCK_PINS  = clk 2.0 31.5
PART_router_tile_PIN_BUDGET  = flow/partition/router_tile_reduced_pins.tcl
PART_router_tile_PIN_SIDES   =

# The clock tree of the second router version
PART_router_tile_CTS_BUF_LIST         = BUFx12f_ASAP7_75t_R
PART_router_tile_CTS_CLUSTER_DIAMETER = 20

# drop-pins: version 2 against the reduced arrangement's abstract
PART_DROP_FROM    = reduced
PART_DROP_MASTERS = router_tile
PART_DROP_MOVE    = 15
