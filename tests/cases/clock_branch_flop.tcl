read_db $::env(FXE_CHECK_ODB)
set block [ord::get_db_block]

# A flop of the sequencer's group counter, which no port reaches, lifted from its leaf net to the net
# above its leaf buffer: clocked one buffer level ahead of its neighbours, beside the tree's buffers
set flop NULL
foreach inst [$block getInsts] {
    if {[string match {u_seq.group_x*} [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    utl::error FLW 987 "No flop of u_seq.group_x in [file tail $::env(FXE_CHECK_ODB)]"
}
set clock_pin [$flop findITerm CLK]
set driver NULL
foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 988 "[$flop getName] is not below a buffer in [file tail $::env(FXE_CHECK_ODB)]"
}
set branch [[$driver findITerm A] getNet]
$clock_pin disconnect
$clock_pin connect $branch

write_db $::env(FXE_BAD_ODB)
puts "Lifted [$flop getName] onto [$branch getName] in [file tail $::env(FXE_BAD_ODB)]"
