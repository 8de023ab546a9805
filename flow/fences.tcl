# Fences around the tree-store column of lyssa_lpd
#
# Metal1 to Metal4 are blocked over the macros (Architecture, Floorplan), so a net whose pins lie on two sides of a
# tree-store macro within the column's width cannot cross it and must go round the column's west end or through the
# I/O column. The first full pass let the placer fill the column's channels with lane, register and pair-builder
# logic, and 486 nets then crossed the macros in global routing. Each zone of the column is therefore an exclusive
# fence that holds only the wrappers whose macro pins face it (their capture and driver registers and BIST collars),
# and the cells that later stages add inside it: clock and repair buffers, hold delay cells, decap and spare groups.
#
# Zones, from the bottom: the one between TH's pins and TR0's back, channel A between TR0 and TR1, channel B between
# TR2 and TR3, and the one between TR4's pins and DS4's. The gaps between backs have no rows. The bottom zone is not
# fenced: the pair builder's logic sits there beside TH and TS, and fenced, its gates were spread over the zone
# (-5.6 ns at placement). It still counts as a zone for the crossings report and the scan order.

# Wrapper patterns on the flat instance name, without escapes, for each fenced zone
set fence_members {
    fence_a      {{^u_tree_lanes\.g_macro\[0\]\.u_tr\.} {^u_tree_lanes\.g_macro\[1\]\.u_tr\.}}
    fence_b      {{^u_tree_lanes\.g_macro\[2\]\.u_tr\.} {^u_tree_lanes\.g_macro\[3\]\.u_tr\.}}
    fence_top    {{^u_tree_lanes\.g_macro\[4\]\.u_tr\.} {^u_labeler\.g_ds\[4\]\.u_ds\.}}
}

proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}

# Zone boxes in database units: {name x0 y0 x1 y1}
proc fence_boxes {} {
    set block [ord::get_db_block]
    set halo [expr {int($::macro_halo * [$block getDbUnitsPerMicron])}]
    foreach i {0 1 2 3 4} {
        set tr($i) [macro_box "^u_tree_lanes\\.g_macro\\\[$i\\\]\\.u_tr\\..*u_macro\$"]
    }
    set th [macro_box {^u_tracker\.u_th\..*u_macro$}]
    set ds4 [macro_box {^u_labeler\.g_ds\[4\]\.u_ds\..*u_macro$}]
    set x0 [$tr(0) xMin]
    set x1 [$tr(0) xMax]
    list \
        [list fence_bottom [$th xMin] [$th yMax] $x1 [expr {[$tr(0) yMin] - $halo}]] \
        [list fence_a $x0 [$tr(0) yMax] $x1 [$tr(1) yMin]] \
        [list fence_b $x0 [$tr(2) yMax] $x1 [$tr(3) yMin]] \
        [list fence_top [expr {min($x0, [$ds4 xMin])}] [$tr(4) yMax] $x1 [$ds4 yMin]]
}

# Standard cells of each zone: its wrappers' cells, the tie cells that serve them or its macros, and every gate whose
# fan-out reaches only that zone's registers and macros (synthesis names only registers after their module, so the
# BIST collars' and the muxes' gates are found this way). A dict from zone to instances.
proc endpoint_zones {inst} {
    if {[info exists ::endpoint_memo($inst)]} {
        return $::endpoint_memo($inst)
    }
    set ::endpoint_memo($inst) {}
    set zones {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            lappend zones outside
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            set master [$other getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                set zone [fence_of_name [plain_name $other]]
                lappend zones [expr {$zone eq "" ? "outside" : $zone}]
            } else {
                lappend zones {*}[endpoint_zones $other]
            }
        }
    }
    set ::endpoint_memo($inst) [lsort -unique $zones]
    return $::endpoint_memo($inst)
}

proc fence_assignments {} {
    set block [ord::get_db_block]
    array unset ::endpoint_memo
    set zone_of {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set zone [fence_of_name [plain_name $inst]]
        if {$zone eq "" && ![$master isSequential] && ![string match sg13g2_tie* [$master getName]]} {
            set zones [endpoint_zones $inst]
            if {[llength $zones] == 1 && $zones ne "outside"} {
                set zone $zones
            }
        }
        if {$zone ne ""} {
            dict set zone_of $inst $zone
        }
    }
    set assigned {}
    dict for {inst zone} $zone_of {
        dict lappend assigned $zone $inst
    }
    # A tie cell joins the zone of the wrapper or macro that it feeds
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set zone ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach load [$net getITerms] {
                set zone [fence_of_name [plain_name [$load getInst]]]
                if {$zone ne ""} break
            }
            if {$zone ne ""} break
        }
        if {$zone ne ""} {
            dict lappend assigned $zone $inst
        }
    }
    return $assigned
}

# Creates the fences as exclusive regions, each with one group that holds its zone's cells from fence_assignments
proc make_fences {assigned} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach box [fence_boxes] {
        lassign $box name x0 y0 x1 y1
        if {![dict exists $::fence_members $name]} continue
        if {![dict exists $assigned $name]} {
            error "fence $name has no members"
        }
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $assigned $name] {
            $group addInst $inst
        }
        puts [format "fence %-12s %5d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength [dict get $assigned $name]] \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    # Cells that exist now are settled; adopt_fenced_cells looks only at later ones
    foreach inst [$block getInsts] {
        if {[odb::dbBoolProperty_find $inst fence_seen] eq "NULL"} {
            odb::dbBoolProperty_create $inst fence_seen 1
        }
    }
}

proc fence_of_name {name} {
    foreach {zone patterns} $::fence_members {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                return $zone
            }
        }
    }
    return ""
}

# Cells added since the fences were made (clock, repair and hold buffers, lockup latches, spares, decap, diodes) join
# the zone in which they stand, so that legalization keeps them beside the cells that they serve. Cells that stood in
# a zone when the fences were made and did not join it stay out, and the legalizer moves them out. Run before each
# detailed_placement.
proc adopt_fenced_cells {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        if {$group eq "" || $box eq ""} continue
        lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $regions] == 0} {
        error "the database has no fences"
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[odb::dbBoolProperty_find $inst fence_seen] ne "NULL"} continue
        odb::dbBoolProperty_create $inst fence_seen 1
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $regions {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "fences: $adopted new cells joined the zone they stand in"
}

# Nets that must go round a tree-store macro: pins in two zones of the column, or in a zone and beside or over the
# column between its zones, within the column's width. Reported at each stage from placement on.
proc report_column_crossings {{file ""}} {
    set block [ord::get_db_block]
    set boxes [fence_boxes]
    set x0 [lindex $boxes 1 1]
    set x1 [lindex $boxes 1 3]
    set count 0
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set zones {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < $x0 || $x >= $x1} continue
            set zone outside
            foreach entry $boxes {
                lassign $entry name bx0 by0 bx1 by1
                if {$y >= $by0 && $y < $by1} {
                    set zone $name
                    break
                }
            }
            if {$zone ni $zones} {
                lappend zones $zone
            }
        }
        if {[llength $zones] > 1} {
            incr count
            lappend lines "[$net getName] [lsort $zones]"
        }
    }
    puts "column crossings: $count nets"
    if {$file ne ""} {
        set out [open $file w]
        puts $out [join $lines \n]
        close $out
    }
    return $count
}

# Legalization with the fences
# The legalizer packs a fence's cells against the ends of its region (in full-2c, channel A's 911 cells went from a
# spread of 2,900 to 3,650 um at global placement to two heaps at its ends at up to 100% density, and global routing
# overflowed there). The fences are therefore taken down for legalization, which runs in two rounds: the zones'
# cells alone, every other cell held, and then every other cell, with the zones held and blocked. The fences go up
# again afterwards with the same members. Cells added since the last round join the zone they stand in first.
proc legalize {} {
    adopt_fenced_cells
    set block [ord::get_db_block]
    set fences [take_down_fences]
    set members {}
    foreach fence $fences {
        foreach name [lindex $fence 6] {
            dict set members [$block findInst $name] 1
        }
    }
    # Only cells that the legalizer may move take part; fixed and firm cells (macros, spare groups, decap) stay
    set zone_cells {}
    set other_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $members $inst]} {
            lappend zone_cells $inst
        } else {
            lappend other_cells $inst
        }
    }
    foreach inst $other_cells {
        $inst setPlacementStatus LOCKED
    }
    # In the first round, a zone's cell outside its fence (global placement put some in the channel mouths, which the
    # snapped fences leave out) moves to the nearest point inside it, and strips round each fence keep its cells in it
    foreach fence $fences {
        lassign $fence name type x0 y0 x1 y1 names
        foreach member $names {
            set inst [$block findInst $member]
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set box [$inst getBBox]
            set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
            set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
            if {$x != [$box xMin] || $y != [$box yMin]} {
                $inst setLocation $x $y
            }
        }
    }
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    set strips {}
    foreach fence $fences {
        lassign $fence name type x0 y0 x1 y1
        foreach box [list [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] $x0 [expr {$y1 + $reach}]] \
                [list $x1 [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] \
                [list $x0 [expr {$y0 - $reach}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $reach}]]] {
            lappend strips [odb::dbBlockage_create $block {*}$box]
        }
    }
    detailed_placement -max_displacement {1000 400}
    foreach blockage $strips {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $zone_cells {
        $inst setPlacementStatus LOCKED
    }
    foreach inst $other_cells {
        $inst setPlacementStatus PLACED
    }
    set blockages [lmap fence $fences {odb::dbBlockage_create $block {*}[lrange $fence 2 5]}]
    detailed_placement -max_displacement {1000 400}
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $zone_cells {
        $inst setPlacementStatus PLACED
    }
    put_up_fences $fences
    # A zone's cell outside its fence is counted, and check_placement fails on it
    set strays 0
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                incr strays
                puts [format "legalize: %s (%s) at (%.2f %.2f) is outside %s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {[$cell xMin] / 1000.0}] [expr {[$cell yMin] / 1000.0}] [$region getName]]
            }
        }
    }
    puts "legalize: [llength $zone_cells] zone cells, [llength $other_cells] others, $strays outside their fence"
}

# Taking the fences down and putting them up again
# Timing repair on global routes legalizes the cells that it adds by itself, within 500 sites, and fails where a new
# cell stands in a fence that it does not belong to (DPL-0036 in the global-routing stage). The stages that repair
# on routes take the fences down first and put them up again, with the same members, before their own legalization.

# Removes every fence and returns what put_up_fences needs to make it again, with its members by name
proc take_down_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        lappend fences [list [$region getName] [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [lmap inst [$group getInsts] {$inst getName}]]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    if {![llength $fences]} {
        error "the database has no fences"
    }
    return $fences
}

# Makes the fences from take_down_fences again. A member that repair removed is gone from the database and is left out.
proc put_up_fences {fences} {
    set block [ord::get_db_block]
    foreach fence $fences {
        lassign $fence name type x0 y0 x1 y1 names
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach member $names {
            set inst [$block findInst $member]
            if {$inst ne "NULL"} {
                $group addInst $inst
            }
        }
    }
}

# Antenna repair on detailed routes
# Nets that still break the antenna ratio after detailed routing get diodes beside their gates, and the router then
# routes again in the same session with its other wires kept, for at most five rounds. The fences are
# down while the repair legalizes its diodes, as on global routes, and diodes that land inside a fence join its zone.
proc repair_routed_antennas {route_args {rounds 5}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [check_antennas]
        puts "antenna round $round: $nets nets over the ratio"
        if {!$nets} {
            return
        }
        set fences [take_down_fences]
        set inserted [repair_antennas]
        put_up_fences $fences
        adopt_fenced_cells
        puts "antenna round $round: diodes inserted: $inserted"
        if {!$inserted} {
            return
        }
        detailed_route {*}$route_args
    }
    puts "antenna rounds: [check_antennas] nets over the ratio after $rounds rounds"
}

# Whether the box between two points overlaps an SRAM, so that a clock branch between them must go round it
# Over the SRAMs only Metal5 is free, between the macros' supply stripes, so a branch across one can be routed only
# round it. In a trial of the third fix run the branch from clock_repeat_451, north of TR0, to clock_repeat_83 south of
# it was laid straight across the macro on Metal5 and left three shorts with its stripes. In full-17 the router took
# SRAM tap lines whose ends lay on two sides of a macro row round its end, 1.2 to 1.4 mm for 190 to 520 um apart.
proc crosses_macro {x0 y0 x1 y1} {
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {min($x0, $x1) < $mx1 && max($x0, $x1) > $mx0 && min($y0, $y1) < $my1 && max($y0, $y1) > $my0} {
            return 1
        }
    }
    return 0
}
