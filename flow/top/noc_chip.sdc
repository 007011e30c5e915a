# noc_chip top constraints (ps, fF)

set sdc_mode [expr {[info exists ::env(DOME_MODE)] ? $::env(DOME_MODE) : "func"}]
if {$sdc_mode ni {func sync}} {
  error "noc_chip.sdc: DOME_MODE must be func or sync, not '$sdc_mode'"
}

# clocks
create_clock -name clk_noc -period 1000 [get_ports clk_noc]
create_clock -name clk_spm -period 1000 [get_ports clk_spm]
set_clock_groups -asynchronous -group clk_noc -group clk_spm
set_input_transition 20 [get_ports {clk_noc clk_spm}]

# mode
# func runs the scratchpad cores on clk_spm, sync runs them on clk_noc through
# u_clkmux, so every partition clock pin is then on one clock.
set_case_analysis [expr {$sdc_mode eq "sync"}] [get_ports clk_sel]

# trunk slew limit, both corners
set_max_transition 60 -clock_path [all_clocks]

# inputs
# Each reset and enable input meets a synchronizer inside the tiles, so their
# paths into the partitions are not timed.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_sel rst_noc_n rst_spm_n enable}]
set_input_delay 200 -clock clk_noc [get_ports {rst_noc_n enable}]
set_input_delay 200 -clock clk_spm [get_ports rst_spm_n]
set_false_path -from [get_ports {rst_noc_n rst_spm_n enable}]

# outputs
# done and error are the tiles' flags, combined at the top without a register,
# that the tester reads once a run is over, so their paths are not timed either.
set_output_delay 200 -clock clk_noc [all_outputs]
set_load 4 [all_outputs]
set_false_path -to [get_ports {done error}]
