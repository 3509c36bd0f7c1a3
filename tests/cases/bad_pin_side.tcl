# Writes a copy of the placed database with one pixel pin moved from the notch to the west edge.
# check_floorplan must reject it (make test-check-floorplan).

read_db $::env(FXE_CHECK_ODB)
set block [ord::get_db_block]
set pin {pix_tdata[0]}
set bterm [$block findBTerm $pin]
set box [$bterm getBBox]
set length [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set dbu [$block getDbUnitsPerMicron]

# West edge, 10 um above the south-west corner, on M4 as the west pins are
set size [expr {max($length, $height) / double($dbu)}]
set width [expr {min($length, $height) / double($dbu)}]
place_pin -pin_name $pin -layer M4 -location [list [expr {$size / 2}] 10.044] -pin_size [list $size $width]

write_db $::env(FXE_BAD_ODB)
puts "Moved $pin to the west edge in [file tail $::env(FXE_BAD_ODB)]"
