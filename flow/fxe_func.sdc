# CLOCKS
set core_period 889
set cfg_period 5000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN CONTROL
# The flow leaves scan_en and scan_mode free, so that repair sees the shift paths too.
# Sign-off reads this file with SIGNOFF_MODE set and holds scan off.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test clock-gate bypass off
    set_case_analysis 0 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both SRAM kinds have a typical view only, so they get 10% more on top of the 5% on their delays, and 10%
# on their setup and hold checks, which -cell_delay leaves alone
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# clk: frame stream
set frame_inputs [get_ports {frame_tdata* frame_tvalid frame_tlast frame_tuser*}]
set_input_delay {*}$core_arrival -max 445 $frame_inputs
set_input_delay {*}$core_arrival -min 0 $frame_inputs
set_output_delay {*}$core_arrival -max 445 [get_ports frame_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports frame_tready]

# clk: vector stream
set vector_inputs [get_ports {vec_tdata* vec_tvalid vec_tlast vec_tuser*}]
set_input_delay {*}$core_arrival -max 445 $vector_inputs
set_input_delay {*}$core_arrival -min 0 $vector_inputs
set_output_delay {*}$core_arrival -max 445 [get_ports vec_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports vec_tready]

# clk: pixel stream
set pixel_outputs [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser*}]
set_output_delay {*}$core_arrival -max 311 $pixel_outputs
set_output_delay {*}$core_arrival -min 0 $pixel_outputs
set_input_delay {*}$core_arrival -max 311 [get_ports pix_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports pix_tready]

# clk: scan chains 0 to 7
set core_scan_delay [expr {0.3 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs

# cfg_clk: register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_arrival -max 2500 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 2500 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# cfg_clk: scan chain 8
set cfg_scan_delay [expr {0.3 * $cfg_period}]
set_input_delay {*}$cfg_arrival -max $cfg_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_arrival -max $cfg_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[8]}]

# clk: scan enable and test mode
# They also reach the cfg_clk registers. Those paths count as a crossing from clk and get its bound.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max $core_scan_delay $scan_controls
set_input_delay {*}$core_arrival -min 0 $scan_controls
if {![info exists ::env(SIGNOFF_MODE)]} {
    # Flow only: scan_en and scan_mode have no setup check at 889 ps. In func, sign-off holds both
    # at 0 by case analysis, so no such path exists there; in shift they are held at 1 and the
    # scan paths are timed at 100 MHz by fxe_shift.sdc. They stay free here only so that hold
    # repair sees the shift paths, and their hold check stays.
    set_false_path -setup -from $scan_controls
}

# RESETS
# rst_n and cfg_rst_n come from outside without a clock and enter two-flop reset synchronizers,
# so they are bounded to one core period from the pin and have no hold check. The input delay of 0
# only starts the path for the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous. Only the configuration handshake, the status return and their
# synchronizers cross, so each direction is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
