read_db $::env(FXE_CHECK_ODB)
set block [ord::get_db_block]

# The flop behind pix_tvalid, through buffers
set net [[$block findBTerm pix_tvalid] getNet]
set flop NULL
for {set depth 0} {$depth < 16 && $flop eq "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
        set flop $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$flop eq "NULL"} {
    utl::error FLW 952 "No flop drives pix_tvalid in [file tail $::env(FXE_CHECK_ODB)]"
}

# Twelve buffers ahead of its clock pin, well over 100 ps at SS
set clock_pin [$flop findITerm CLK]
set input [$clock_pin getNet]
lassign [$flop getLocation] x y
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
for {set index 1} {$index <= 12} {incr index} {
    set buffer [odb::dbInst_create $block $master "late_port_$index"]
    set output [odb::dbNet_create $block "late_port_${index}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
}
$clock_pin disconnect
$clock_pin connect $input

write_db $::env(FXE_BAD_ODB)
puts "Put twelve buffers ahead of [$flop getName] in [file tail $::env(FXE_BAD_ODB)]"
