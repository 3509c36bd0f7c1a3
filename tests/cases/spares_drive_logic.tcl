read_db $::env(FXE_CHECK_ODB)
set block [ord::get_db_block]

# First spare gate
set spare NULL
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_m* [$inst getName]] && ![$master isSequential] && ![string match TIE* [$master getName]]} {
        set spare $inst
        break
    }
}
if {$spare eq "NULL"} {
    utl::error FLW 957 "[file tail $::env(FXE_CHECK_ODB)] has no spare gate"
}
set output [$spare getFirstOutput]
set box [$spare getBBox]
set spare_x [expr {([$box xMin] + [$box xMax]) / 2}]
set spare_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Nearest data input of a functional cell
set reader NULL
set nearest Inf
foreach inst [$block getInsts] {
    if {[string match spare_m* [$inst getName]] || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $spare_x) + abs(([$box yMin] + [$box yMax]) / 2 - $spare_y)}]
    if {$distance >= $nearest} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
            && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set reader $iterm
            set nearest $distance
            break
        }
    }
}
if {$reader eq "NULL"} {
    utl::error FLW 958 "[file tail $::env(FXE_CHECK_ODB)] has no functional cell input to move"
}

# A dont_touch instance refuses a new connection, so the spare drops the flag while its output gets a net
set net [$output getNet]
if {$net eq "NULL"} {
    set held [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    set net [odb::dbNet_create $block [$spare getName]_drive]
    $output connect $net
    $spare setDoNotTouch $held
}
set from [[$reader getNet] getName]
$reader disconnect
$reader connect $net

write_db $::env(FXE_BAD_ODB)
puts "[[$reader getInst] getName]/[[$reader getMTerm] getName] moved from $from to the output of [$spare getName] in [file tail $::env(FXE_BAD_ODB)]"
