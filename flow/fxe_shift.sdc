# CLOCKS
set shift_period 10000
set crossing_bound 889

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN CONTROL
# The shift constants stay off the clock gates' SE pins. Held at 1 there, the kit's ICG passes no clock
# edge in OpenSTA, which leaves every register behind a gate without a clock. scan_en and scan_mode both
# reach SE through the test-enable OR, so the constant goes on each scan flop's SE pin and on scan_mode's
# other loads (the reset synchronizers' bypass), and the OR's inputs are timed as data.
# Spare flops have SE tied low and are left out.
set shift_enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] > 0 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    lappend shift_enables $pin
}
set_case_analysis 1 $shift_enables

# Gates that drive the ICGs' SE pins, through buffers
set gate_enable_cells {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
        continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    while {[regexp {^(BUF|HB)} [get_property $driver ref_name]]} {
        set input [get_pins -of_objects $driver -filter "direction == input"]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
    lappend gate_enable_cells [get_full_name $driver]
}

# Loads of scan_mode, through buffers, but the test-enable gates
set mode_loads {}
set mode_nets [list [get_nets scan_mode]]
while {[llength $mode_nets] > 0} {
    set mode_nets [lassign $mode_nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            lappend mode_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_full_name $cell] ni $gate_enable_cells} {
            lappend mode_loads $pin
        }
    }
}
set_case_analysis 1 $mode_loads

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
set port_delay [expr {0.3 * $shift_period}]

# clk: streams and scan chains 0 to 7
set core_inputs [get_ports {frame_tdata* frame_tvalid frame_tlast frame_tuser* vec_tdata* vec_tvalid vec_tlast vec_tuser* pix_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {frame_tready vec_tready pix_tdata* pix_tvalid pix_tlast pix_tuser*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max $port_delay $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $port_delay $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# cfg_clk: register port and scan chain 8
set cfg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$cfg_arrival -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# clk: scan enable and test mode, free in this mode
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max $port_delay $scan_controls
set_input_delay {*}$core_arrival -min 0 $scan_controls

# RESETS
# rst_n and cfg_rst_n come from outside without a clock and enter two-flop reset synchronizers,
# so they are bounded to the crossing bound from the pin and have no hold check. The input delay of 0
# only starts the path for the bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# clk and cfg_clk stay asynchronous in shift, and no chain mixes them. The functional crossings
# keep the bound they have in functional mode and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
