# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# SCAN CONTROL
# Held at the launch registers' outputs, which both the model and the flat netlist have
set_case_analysis 1 [get_pins -of_objects [get_nets {scan_en scan_mode}] -filter "direction == output"]

# DERATES
# The block's own, for the whole design in flat timing. The model's arcs carry them already.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeregfile_128x64]

# RESETS
# The launch registers make each reset a synchronous path, so it keeps its setup check. As in the block,
# the two-flop synchronizer behind it has no hold check.
set_false_path -hold -through [get_pins -of_objects [get_nets {rst_n cfg_rst_n}] -filter "direction == output"]

# CLOCK CROSSINGS
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
