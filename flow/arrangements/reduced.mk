# Partition masters of the reduced arrangement (reduced RTL parameters)

# router_tile: two 64x21 reorder buffers on the east side, pins facing the logic
PART_router_tile_VERILOG      = $(RTL_ROUTER_FILES)
PART_router_tile_PARAMS       = $(RTL_ROUTER_PARAMS_reduced)
PART_router_tile_SRAM_MASTERS = fakeram7_64x21
PART_router_tile_SRAM_SLOTS   = 24.0 4.0 R0 24.0 20.0 R0
PART_router_tile_DIE          = 0 0 36.0 36.0
PART_router_tile_CORE         = 1.08 1.08 34.92 34.92
PART_router_tile_DENSITY      = 0.55
PART_router_tile_CLOCK_PINS   = clk 2.0 18.0
PART_router_tile_PIN_SIDES    = north n_* south s_* east e_* west w_*

# spm_tile: four 64x21 banks in the south-east quarter, mesh port on the north side
PART_spm_tile_VERILOG      = $(RTL_SPM_FILES)
PART_spm_tile_PARAMS       = $(RTL_SPM_PARAMS_reduced)
PART_spm_tile_SRAM_MASTERS = fakeram7_64x21
PART_spm_tile_SRAM_SLOTS   = 16.5 2.0 R0 26.0 2.0 R0 16.5 17.0 R0 26.0 17.0 R0
PART_spm_tile_DIE          = 0 0 36.0 36.0
PART_spm_tile_CORE         = 1.08 1.08 34.92 34.92
PART_spm_tile_DENSITY      = 0.55
PART_spm_tile_CLOCK_PINS   = clk_net 3.0 31.0 clk_core 10.0 31.0
PART_spm_tile_PIN_SIDES    = north {rx_* tx_*}

# Arrangement after the netlist drop (make drop)
DROP_ARR = reduced_drop
