# PIN PLACEMENT
# Pins go on the tracks of M4 along vertical edges and of M5 along horizontal edges.
# The outline is an L, so the two inner edges of the notch run through the centre of the bounding box.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set middle_x [expr {$width / 2}]
set middle_y [expr {$height / 2}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 901 "No port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# Spreads pins evenly from one point to another along a die edge at line, in the order given,
# each on the nearest routing track of its layer. The edge names the side that the die lies beyond.
proc place_pin_row {names layer_name edge line from to} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {double([$layer getPitch]) / $dbu}]
    set offset [expr {double([$layer getOffset]) / $dbu}]
    set count [llength $names]
    set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
    if {$count > 1 && abs($step) < 2 * $pitch} {
        utl::error FLW 902 "[llength $names] pins do not fit between $from and $to on $layer_name"
    }
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {4 * $width}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west { set location [list [expr {$line + $length / 2}] $along]; set size [list $length $width] }
            east { set location [list [expr {$line - $length / 2}] $along]; set size [list $length $width] }
            south { set location [list $along [expr {$line + $length / 2}]]; set size [list $width $length] }
            north { set location [list $along [expr {$line - $length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# WEST EDGE
# Vectors low, next to the grid macros; frames above them, facing the fill logic of both arms
place_pin_row [port_names {vec_*}] M4 west 0 [expr {0.07 * $height}] [expr {0.21 * $height}]
place_pin_row [port_names {clk rst_n}] M4 west 0 [expr {0.22 * $height}] [expr {0.22 * $height + 1}]
place_pin_row [port_names {frame_*}] M4 west 0 [expr {0.24 * $height}] [expr {0.66 * $height}]

# NOTCH EDGES
# The pixel stream leaves from the elbow: lanes 0 to 3 and the handshake on the vertical edge,
# lanes 4 to 7 on the horizontal edge, each over 32 um from 4 um off the inner corner
set pixel_low {}
set pixel_high {}
foreach name [port_names {pix_tdata*}] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit < 128} { lappend pixel_low $name } else { lappend pixel_high $name }
}
set pixel_control [port_names {pix_tvalid pix_tready pix_tlast pix_tuser*}]
place_pin_row [concat $pixel_control $pixel_low] M4 east $middle_x [expr {$middle_y + 4}] [expr {$middle_y + 36}]
place_pin_row $pixel_high M5 north $middle_y [expr {$middle_x + 4}] [expr {$middle_x + 36}]

# SOUTH EDGE
# Scan inputs, the register port with its clock and reset, then scan outputs, all under the southwest quarter
place_pin_row [port_names {scan_in* scan_en scan_mode}] M5 south 0 10 24
place_pin_row [port_names {cfg_clk cfg_rst_n reg_*}] M5 south 0 30 100
place_pin_row [port_names {scan_out*}] M5 south 0 104 112
