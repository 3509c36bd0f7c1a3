source [file join [file dirname [info script]] checks.tcl]

# SCAN FLOPS
# scan_replace crashes on this platform, so each plain flop is rebuilt here as its scan twin of the
# same drive and threshold, under the same name. SE goes to scan_en, so placement, repair and timing
# see the shift paths. Until the chains are stitched after placement, SI shares the D net: a flop then
# captures the same data in either mode, and a synchronizer's first stage still sees one foreign signal.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

foreach inst $plain_flops {
    regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive threshold
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$threshold]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $data
}
utl::info FLW 920 "Replaced [llength $plain_flops] flops by scan flops"

# START AREA
# The cell area at the start, scan flops included, stays in the database for the floorplan check
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set cell_area [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}]
odb::dbDoubleProperty_create $block fxe_start_cell_area $cell_area
utl::info FLW 921 [format "Cell area at the start %.0f um2" $cell_area]

# CONSTRAINT CHECK
check_constraints_match $::env(FXE_SDC)
