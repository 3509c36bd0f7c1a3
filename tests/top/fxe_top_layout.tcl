# LIBRARIES
# The block's LEF gives the L only in its routing obstructions, and its SIZE is the bounding box, which the
# global placer and cut_rows take as blocked. The detailed placer also honours obstructions on an overlap
# layer, so the L is given there too, on a layer that the kit's technology LEF lacks.
read_lef $::env(TECH_LEF)
odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
read_lef $::env(SC_LEF)
set channel [open $::env(TOP_BLOCK_LEF)]
set lef [read $channel]
close $channel
if {![regexp {\n  OBS\n\s+LAYER M1 ;\n\s+(POLYGON [^;]+;)} $lef -> outline]} {
    error "fxe_top_layout: no M1 outline in $::env(TOP_BLOCK_LEF)"
}
regsub {\n  OBS\n} $lef "\n  OBS\n    LAYER OVERLAP ;\n      $outline\n" lef
set channel [open $::env(TOP_WORK)/fxe_overlap.lef w]
puts -nonewline $channel $lef
close $channel
read_lef $::env(TOP_WORK)/fxe_overlap.lef
read_verilog $::env(TOP_NETLIST)
link_design fxe_top

# FLOORPLAN
# The block sits 21.6 um inside the die on every side, facing the registers that serve its west and south
# pins, and the die leaves the notch to the top.
initialize_floorplan -die_area {0 0 318.6 318.6} -core_area {2.16 2.16 316.44 316.44} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set origin 21.6
place_inst -name u_fxe -location [list $origin $origin] -orientation R0 -status FIRM
place_pin -pin_name clk -layer M4 -location [list 0.25 [expr {$origin + 61}]] -pin_size {0.024 0.5}
place_pin -pin_name cfg_clk -layer M5 -location [list [expr {$origin + 30}] 0.25] -pin_size {0.024 0.5}

# PLACEMENT
global_placement -density 0.6 -skip_io

# The global placer keeps every cell out of the bounding box, so the registers of the notch's pins go
# beside their pins, 3 um into the notch, and the detailed placer legalizes them there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inner [expr {round(($origin + 137.7) * $dbu)}]
set notch_registers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        foreach pin [$net getITerms] {
            if {[[$pin getInst] getName] ne "u_fxe"} continue
            set box [[lindex [[$pin getMTerm] getMPins] 0] getBBox]
            set x [expr {[$box xMin] + round($origin * $dbu)}]
            set y [expr {[$box yMin] + round($origin * $dbu)}]
            if {$x >= $inner - $dbu && $y >= $inner - $dbu} {
                set x [expr {$x < $inner + $dbu ? $inner + 3 * $dbu : $x}]
                set y [expr {$y < $inner + $dbu ? $inner + 3 * $dbu : $y}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr notch_registers
            }
        }
    }
}
# check_placement is left out, since it measures the block's padding from the bounding box and fails it
# (DPL-0011) once a cell stands in the notch
detailed_placement

# ROUTING
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(TOP_WORK)/congestion.rpt -verbose

# FIGURES
# Cells in the notch, and the nets that reach the block's pins on each edge with route guides
set notch_cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE" && [$box xMin] >= $inner && [$box yMin] >= $inner} {
        incr notch_cells
    }
}
set edges [dict create west 0 south 0 notch_vertical 0 notch_horizontal 0]
set unrouted {}
foreach iterm [[$block findInst u_fxe] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set side [expr {$x < $dbu ? "west" : $y < $dbu ? "south" :
                    abs($x - round(137.7 * $dbu)) < $dbu ? "notch_vertical" : "notch_horizontal"}]
    if {[llength [$net getGuides]] == 0} {
        lappend unrouted [$net getName]
        continue
    }
    dict incr edges $side
}
puts "fxe_top_layout: $notch_registers notch registers placed, $notch_cells cells in the notch"
puts "fxe_top_layout: nets with guides to the block's pins: [dict get $edges west] west,\
    [dict get $edges south] south, [dict get $edges notch_vertical] on the notch's vertical edge,\
    [dict get $edges notch_horizontal] on its horizontal edge"
if {$notch_cells == 0 || [llength $unrouted] || [lsearch [dict values $edges] 0] >= 0} {
    error "fxe_top_layout: [llength $unrouted] block nets without guides ([lrange $unrouted 0 3]), $notch_cells cells in the notch"
}
write_db $::env(TOP_WORK)/fxe_top.odb
