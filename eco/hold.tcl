# HELD WIRES
# The detailed router rips up and reroutes the wires of nets that the change did not touch, across the
# whole die: a plain incremental route of two spare gates took 40 GB and a quarter of an hour per
# iteration, and still had 66 violations in its second. So every other net is held while the changed
# nets are routed: its wires are copied into special wires, which the router keeps as they are and reads
# as obstacles of that net, and the net is marked special. The router destroys the wire of every net
# before it writes its own, so the held wires are detached from their nets meanwhile.
# The shapes follow the router's own reading of a wire: each segment has the layer's width (its
# wrong-way width across the preferred direction) and ends half a width beyond its points unless the
# point gives an extension, and a patch is a rectangle about its path's first point. The boxes are
# COREWIRE, since the router extends a box of shape NONE by half a width at both ends. Afterwards the
# special wires go and the nets are regular again, with their own wires and guides.

namespace eval eco {
    variable held {}
    variable signatures [dict create]
    variable guides [dict create]
    variable wires [dict create]
}

proc eco::signature {wire} {
    set size [$wire length]
    set data {}
    for {set index 0} {$index < $size} {incr index [expr {max(1, $size / 8)}]} { lappend data [$wire getData $index] }
    return [concat $size $data]
}

proc eco::segment_box {layer x1 y1 x2 y2 ext1 ext2} {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$y1 == $y2 && $x1 == $x2} {
        set width [$layer getWidth]
    } elseif {($horizontal && $y1 != $y2) || (!$horizontal && $x1 != $x2)} {
        set width [$layer getWrongWayWidth]
    } else {
        set width [$layer getWidth]
    }
    set half [expr {$width / 2}]
    if {$ext1 < 0} { set ext1 $half }
    if {$ext2 < 0} { set ext2 $half }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
        return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}] HORIZONTAL]
    }
    return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}] VERTICAL]
}

proc eco::hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set point {}
    set shapes 0
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 {
                set layer [$decoder getLayer]
                set point {}
                set first {}
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] x y
                    set ext -1
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {[llength $point]} {
                    lassign $point px py pext
                    lassign [eco::segment_box $layer $px $py $x $y $pext $ext] x1 y1 x2 y2 direction
                    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE [expr {$direction eq "HORIZONTAL" ? 1 : 2}]
                    incr shapes
                }
                set point [list $x $y $ext]
                if {![llength $first]} { set first $point }
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $point x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
                if {[$layer getName] eq [[$via getTopLayer] getName]} {
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$via getTopLayer]
                }
                set point [list $x $y -1]
                incr shapes
            }
            8 {
                # The decoder's rectangle has no Tcl form, so its four offsets are read from the wire's data
                set index [$decoder getJunctionId]
                lassign $first x y
                set offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
                lassign $offsets dx1 dy1 dx2 dy2
                odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] COREWIRE
                incr shapes
            }
            9 - 10 - 11 {}
            default {
                utl::error FLW 1030 "[$net getName]: wire opcode $opcode is not held"
            }
        }
    }
    $net setSpecial
    return $shapes
}

# The router stops on a guide of a special net (DRT-0218), so a held net keeps its guides aside
proc eco::set_guides_aside {net} {
    variable guides
    set kept {}
    foreach guide [$net getGuides] {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $kept
    $net clearGuides
}

proc eco::restore_guides {net} {
    variable guides
    foreach kept [dict get $guides [$net getName]] {
        lassign $kept layer via_layer box congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
}

proc eco::hold {routed} {
    variable held
    variable block
    variable signatures
    variable wires
    set skip [dict create]
    foreach name $routed { dict set skip $name 1 }
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
        dict set signatures [$net getName] [eco::signature [$net getWire]]
        incr shapes [eco::hold_net $net]
        eco::set_guides_aside $net
        dict set wires [$net getName] [$net getWire]
        [$net getWire] detach
        lappend held $net
    }
    utl::info FLW 1031 "Held [llength $held] nets as $shapes special shapes"
}

# A held net whose wire differs afterwards stops the stage
proc eco::release {} {
    variable held
    variable signatures
    variable wires
    set changed {}
    foreach net $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        [dict get $wires [$net getName]] attach $net
        eco::restore_guides $net
        if {[$net getWire] eq "NULL" || [eco::signature [$net getWire]] ne [dict get $signatures [$net getName]]} {
            lappend changed [$net getName]
        }
    }
    if {[llength $changed]} {
        utl::error FLW 1033 "[llength $changed] held nets have other wires after routing, such as [lindex $changed 0]"
    }
    utl::info FLW 1032 "Released [llength $held] held nets, their wires as they were"
    set held {}
}

# ACCESS POINTS
# The router stopped in dbITerm::setAccessPoint when it wrote the access points of the held route back
# over the release's, so the stored access points are cleared and the router finds them all again.
proc eco::clear_access_points {} {
    variable block
    foreach inst [$block getInsts] {
        set index [$inst getPinAccessIdx]
        if {$index >= 0} {
            set name [[$inst getMaster] getName]
            set master($name) [$inst getMaster]
            if {![info exists top($name)] || $index > $top($name)} { set top($name) $index }
        }
        $inst setPinAccessIdx -1
    }
    foreach name [array names top] {
        for {set index 0} {$index <= $top($name)} {incr index} { $master($name) clearPinAccess $index }
    }
    foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
    utl::info FLW 1034 "Cleared the stored access points of [array size top] masters"
}
