# Scan flop replacement and global placement of lyssa_lpd

source flow/settings.tcl
source flow/fences.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_design_views
read_db $out/3_pdn.odb
read_flow_constraints
set block [ord::get_db_block]

# Scan flops
# Every flop is swapped for its scan twin by script, because scan_replace crashes on IHP once the power grid exists.
# SCE joins scan_en now, and SCD stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $plain]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped"
global_connect
check_supply_pins

# Tie cells
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Fences and global placement, in two passes
# The first pass places the zones' cells inside their fences and everything else outside. The placer counts the area
# of every placement blockage of the core into each fence's fixed area, which drove the fences' utilization negative
# and the placement apart (GPL-0305), so the blockages (macro halos and channel mouths) are lifted for this pass. Its
# timing-driven buffering stopped with the fences in place (RSZ-2008), so it places for wirelength only. The second
# pass holds the zones' cells, blocks the zones and places the rest again, timing-driven, as the flow did before the
# fences; for wirelength only, the tracker's dividers missed by 8.5 ns at placement. The fences are made again after
# it, for the legalizer.
set zones [fence_assignments]
make_fences $zones
set lifted {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
set_parasitics_model
global_placement -density $place_density
foreach box $lifted {
    odb::dbBlockage_create $block {*}$box
}

foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
set zone_names [dict map {zone insts} $zones {lmap inst $insts {$inst getName}}]
foreach inst [concat {*}[dict values $zones]] {
    $inst setPlacementStatus LOCKED
}
set zone_blockages [lmap box [fence_boxes] {
    lassign $box name x0 y0 x1 y1
    if {![dict exists $fence_members $name]} continue
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}]
global_placement -density $place_density -timing_driven
foreach blockage $zone_blockages {
    odb::dbBlockage_destroy $blockage
}

# The second pass's repair may have removed a cell of the first, so the zones' cells are looked up again by name
set found {}
dict for {zone names} $zone_names {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
            dict lappend found $zone $inst
        }
    }
}
make_fences $found

write_db $out/4_1_global_place.odb
