# Writes a copy of the placed database with one pixel pin moved from the notch to the west edge and one
# scan chain broken. check_floorplan must report both (make test-check-floorplan).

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

# A scan flop in the middle of a chain also takes its scan input from scan_in[0]
set scan_port_net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_m* [$inst getName]]} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net ne "NULL" && ![llength [$scan_net getBTerms]]} {
        set victim $inst
        break
    }
}
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect $scan_port_net

write_db $::env(FXE_BAD_ODB)
puts "Moved $pin to the west edge and broke a chain at [$victim getName] in [file tail $::env(FXE_BAD_ODB)]"
