# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# SCAN CONTROL
# As in the block's shift SDC, the constants go on each scan flop's SE pin and on scan_mode's loads other
# than the clock gates' test-enable gates, and scan_en and scan_mode are timed as data. Held at 1 on the
# ports, either one reaches every clock gate's SE, and OpenSTA passes no clock edge through a gate held so.
# Only the flat netlist has these pins, since the model carries the constants inside, so a flat run that
# finds none must stop. Spare flops have SE tied low and are left out.
if {[get_property [get_cells u_fxe] is_hierarchical]} {
    set shift_enables {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] > 0 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        lappend shift_enables $pin
    }

    # Gates that drive the clock gates' SE pins, through buffers
    set gate_enable_cells {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        while {[regexp {^(BUF|HB)} [get_property $driver ref_name]]} {
            set input [get_pins -of_objects $driver -filter "direction == input"]
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        }
        lappend gate_enable_cells [get_full_name $driver]
    }

    # Loads of scan_mode, through buffers, but the test-enable gates
    set mode_loads {}
    set mode_nets [list [get_nets u_fxe/scan_mode]]
    while {[llength $mode_nets] > 0} {
        set mode_nets [lassign $mode_nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                lappend mode_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_full_name $cell] ni $gate_enable_cells} {
                lappend mode_loads $pin
            }
        }
    }

    if {[llength $shift_enables] == 0 || [llength $gate_enable_cells] == 0 || [llength $mode_loads] == 0} {
        error "[llength $shift_enables] scan flop SE pins, [llength $gate_enable_cells] test-enable gates and\
            [llength $mode_loads] scan_mode loads in the flat netlist"
    }
    set_case_analysis 1 $shift_enables
    set_case_analysis 1 $mode_loads
}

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
