# Spare cells, global routing, timing repair, decap and antenna repair of lyssa_lpd

source flow/settings.tcl
source flow/fences.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_corner_views
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_repair_constraints
set_parasitics_model
set_dont_use $repair_dont_use
# Margins of repair_design on slew and capacitance (%)
set repair_slew_margin 20
set repair_cap_margin 20
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside_any {x y boxes margin} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# Spare cell groups
# Groups stand on a grid of spare_pitch, skipping the macros, and a second pass adds a group beside any cell that is
# still farther than spare_reach from one. Every input is tied low, the flop's clock and reset included. Each cell has
# a tie cell of its own, because a group's 18 inputs on one tie would break the kit's fanout limit of 8.
# A group is packed into two abutting rows at the nearest free spot, clear of blockages and of the fences' edges,
# and fixed there (FIRM), so that legalization moves the cells around it instead of scattering the group.
set spare_groups {}
set spare_boxes {}
set blocked_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fence_edges [lmap box [fence_boxes] {lrange $box 1 4}]
# Row segments by their lower edge: {x0 x1 orient}
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $row_segments]]
set row_pitch [expr {[lindex $row_levels 1] - [lindex $row_levels 0]}]

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# Orientation of the row segment at level y that holds x0 to x1, or "" if none does
proc segment_orient {y x0 x1} {
    if {![dict exists $::row_segments $y]} {
        return ""
    }
    foreach segment [dict get $::row_segments $y] {
        lassign $segment sx0 sx1 orient
        if {$x0 >= $sx0 && $x1 <= $sx1} {
            return $orient
        }
    }
    return ""
}

# Lower-left corner of the nearest spot for a block of two rows, each width wide, or "" if none within reach
proc spare_spot {x y width} {
    global dbu row_levels row_pitch
    set site [expr {round(0.48 * $dbu)}]
    set origin [[lindex [[ord::get_db_block] getRows] 0] getBBox]
    set x_origin [$origin xMin]
    set x [expr {$x_origin + $site * round(($x - $x_origin) / double($site))}]
    set base [lindex $row_levels 0]
    set level [expr {$base + $row_pitch * round(($y - $base) / double($row_pitch))}]
    set candidates {}
    for {set dy -8} {$dy <= 8} {incr dy} {
        for {set dx -25} {$dx <= 25} {incr dx} {
            lappend candidates [list [expr {abs($dx) * 4 * $site + abs($dy) * $row_pitch}] \
                [expr {$x + $dx * 4 * $site}] [expr {$level + $dy * $row_pitch}]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - cx cy
        set x1 [expr {$cx + $width}]
        set y1 [expr {$cy + 2 * $row_pitch}]
        if {[segment_orient $cy $cx $x1] eq "" || [segment_orient [expr {$cy + $row_pitch}] $cx $x1] eq ""} continue
        if {[overlaps $cx $cy $x1 $y1 $::blocked_boxes] || [overlaps $cx $cy $x1 $y1 $::spare_boxes]} continue
        set straddles 0
        foreach fence $::fence_edges {
            lassign $fence fx0 fy0 fx1 fy1
            set within [expr {$cx >= $fx0 && $x1 <= $fx1 && $cy >= $fy0 && $y1 <= $fy1}]
            if {!$within && [overlaps $cx $cy $x1 $y1 [list $fence]]} {
                set straddles 1
            }
        }
        if {$straddles} continue
        return [list $cx $cy]
    }
    return ""
}

proc add_spare_group {x y} {
    global block spare_groups spare_cells tie_low row_pitch
    set group [llength $spare_groups]
    set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
    set cells {}
    foreach {kind master} $spare_cells {
        set tie [odb::dbInst_create $block $tie_master spare_${group}_${kind}_tie]
        set net [odb::dbNet_create $block spare_${group}_${kind}_low]
        [$tie findITerm [lindex $tie_low 1]] connect $net
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK RESET}} {
                $iterm connect $net
            }
        }
        $net setDoNotTouch 1
        lappend cells $inst $tie
    }
    # Widest first, each into the shorter row
    set rows {{} {}}
    set widths {0 0}
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        set r [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset rows $r [concat [lindex $rows $r] [list $inst]]
        lset widths $r [expr {[lindex $widths $r] + [[$inst getMaster] getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$widths]
    set spot [spare_spot $x $y $width]
    if {$spot eq ""} {
        foreach inst $cells {
            odb::dbInst_destroy $inst
        }
        puts [format "spares: no room for a group near (%.1f, %.1f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        return 0
    }
    lassign $spot sx sy
    foreach r {0 1} {
        set cy [expr {$sy + $r * $row_pitch}]
        set orient [segment_orient $cy $sx [expr {$sx + $width}]]
        set cx $sx
        foreach inst [lindex $rows $r] {
            $inst setOrient $orient
            $inst setLocation $cx $cy
            $inst setPlacementStatus FIRM
            set cx [expr {$cx + [[$inst getMaster] getWidth]}]
        }
    }
    lappend ::spare_boxes [list $sx $sy [expr {$sx + $width}] [expr {$sy + 2 * $row_pitch}]]
    lappend spare_groups [list $sx $sy]
    return 1
}

set pitch [expr {$spare_pitch * $dbu}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
        if {![inside_any $x $y $macro_boxes [expr {$macro_halo * $dbu}]]} {
            add_spare_group $x $y
        }
    }
}
# Repair buffers that land over the tree-store macros find their nearest legal site outside the fences beyond
# the legalizer's default reach of 500 sites
legalize
proc spare_sites {} {
    set sites {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_nand} [$inst getName]]} {
            lappend sites [$inst getLocation]
        }
    }
    return $sites
}

# Cells farther than spare_reach from every group, binned so that each cell looks only at nearby groups
proc far_cells {reach} {
    set bin [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    array set bins {}
    foreach site [spare_sites] {
        lassign $site x y
        lappend bins([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $site
    }
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set column [expr {int($x / $bin)}]
        set row [expr {int($y / $bin)}]
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} continue
                foreach site $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
                    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $bin} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {!$near} {
            lappend far $inst
        }
    }
    return $far
}

set far [far_cells $spare_reach]
while {[llength $far]} {
    lassign [[lindex $far 0] getLocation] x y
    add_spare_group $x $y
    set added [list $x $y]
    set far [lmap inst $far {
        lassign [$inst getLocation] cx cy
        expr {hypot($cx - $x, $cy - $y) <= $spare_reach * $dbu * 0.9 ? [continue] : $inst}
    }]
}
legalize
set far [far_cells $spare_reach]
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set spare_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_\d+_[a-z0-9]+$}]]
puts [format "spares: %d groups, %d cells, %.2f%% of %d instances, %d cells beyond %.0f um" [llength $spare_groups] \
    $spare_count [expr {100.0 * $spare_count / [llength [$block getInsts]]}] [llength [$block getInsts]] [llength $far] $spare_reach]

# Global routing
# Metal2 and Metal3 carry the cells' pin access and lose more capacity than the upper layers
# The vertical layers keep less reserve here than route_layer_adjustments gives: Metal2 0.5 and Metal4 0.05
# (route_vertical_adjustments). East of the tree store's macros, which block Metal2 to Metal4, the strip of about
# 210 um to the die edge holds the result queue, the registers and the port logic, and every vertical route of that
# side has to pass through it. With 0.65 and 0.15, the second global routing of full-24's repaired database sent 29
# of the strip's 4,101 nets, 15 of them clock nets, more than 300 um beyond their pins' box, up to 1.8 mm round the
# macros, and the detailed routes followed; with 0.5 and 0.05 none (14 rounds, 6.73 m of wire against 7.07 m).
set route_vertical_adjustments {Metal2 0.5 Metal4 0.05}
foreach {layer adjustment} [dict merge $route_layer_adjustments $route_vertical_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Any overflow left after the rerouting rounds stops the stage. Routes between the tree store's zones must go round
# its macros, and the fences keep their number small (report_column_crossings).
if {[catch {global_route -congestion_iterations $route_congestion_iterations -verbose \
    -congestion_report_file $out/reports/congestion.rpt} message]} {
    write_db $out/7_global_route_failed.odb
    error $message
}
estimate_parasitics -global_routing
puts "timing after global routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing repair on routed estimates, with the fences down while repair legalizes its own cells
# Slew and capacitance are repaired with a margin of 20%, since full-3's extracted slews in sign-off reached 4.19 ns
# where these estimates gave at most 2.63 ns against the limit of 2.51 ns. A second repair_design after the timing
# repair takes up what setup and hold repair left (full-3 ended this stage with fanouts of up to 15 on scan flops).
set fences [take_down_fences]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations -sequence $setup_repair_moves
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
puts "global route repair: [expr {[llength [$block getInsts]] - $before}] hold buffers"
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
put_up_fences $fences
legalize

# Global routing again
# The repair's cells are legalized and every net is routed again, as in the ECO stage with up to 100 rerouting rounds
# and half of Metal5's reserve. An incremental update after legalization rerouted the nets of about 1,000 hold
# buffers by maze routing for over 90 minutes on one thread in run full-22, where the first global routing had taken
# 17 extra rounds and under 5 minutes, and in run full-23 a second routing with the first one's 30 rounds and reserve
# left 9 gcells over.
set_global_routing_layer_adjustment Metal5 [expr {[dict get $route_layer_adjustments Metal5] / 2.0}]
if {[catch {global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $out/reports/congestion_repair.rpt} message]} {
    write_db $out/7_global_route_failed.odb
    error $message
}
write_db $out/7_1_repaired.odb

# Decap
# Decap fills free sites beside the SRAMs first, for their read current, and moves outwards in steps of decap_step
# until it reaches decap_share of the standard-cell area. Placement blockages (halos and channel mouths) stay clear.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {fill|decap} [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set decap_target [expr {$decap_share * $cell_area}]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set decap_masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set decap_area 0.0
set decap_count 0
set reach 0
while {$decap_area < $decap_target && $reach < [$core dx]} {
    set reach [expr {$reach + int($decap_step * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set near {}
        foreach macro $macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            if {$y1 > $my0 - $reach && $y0 < $my1 + $reach} {
                lappend near [list [expr {$mx0 - $reach}] [expr {$mx1 + $reach}]]
            }
        }
        if {![llength $near]} continue
        set near [lsort -integer -index 0 $near]
        set taken [expr {[dict exists $row_cells $y0] ? [dict get $row_cells $y0] : {}}]
        foreach area $blocked {
            lassign $area bx0 by0 bx1 by1
            if {$by0 < $y1 && $by1 > $y0} {
                lappend taken [list $bx0 $bx1]
            }
        }
        lappend taken [list [$box xMax] [$box xMax]]
        set x $origin
        foreach interval [lsort -integer -index 0 $taken] {
            lassign $interval start end
            foreach span $near {
                lassign $span from to
                set left [expr {max($x, $from)}]
                set left [expr {$origin + $site * int(ceil(($left - $origin) / double($site)))}]
                set right [expr {min($start, $to, [$box xMax])}]
                foreach master $decap_masters {
                    set width [$master getWidth]
                    while {$left + $width <= $right && $decap_area < $decap_target} {
                        set inst [odb::dbInst_create $block $master decap_$decap_count]
                        $inst setOrient [$row getOrient]
                        $inst setLocation $left $y0
                        $inst setPlacementStatus FIRM
                        set decap_area [expr {$decap_area + $width * double([$master getHeight])}]
                        incr decap_count
                        dict lappend row_cells $y0 [list $left [expr {$left + $width}]]
                        set left [expr {$left + $width}]
                    }
                }
                set x [expr {max($x, $left)}]
            }
            set x [expr {max($x, $end)}]
        }
    }
}
puts [format "decap: %d cells, %.0f um2, %.2f%% of the standard-cell area %.0f um2, within %.0f um of an SRAM" \
    $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {100 * $decap_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}] \
    [expr {$reach / $dbu}]]
global_connect
check_placement -verbose
check_supply_pins

# Antennas
# Reported only. The detailed routing stage repairs antennas on its routes. The repair on the global routes rerouted its
# nets by incremental maze routing for over 20 minutes on one thread in its second round in run full-23, as the ECO
# stage's did in full-18 and full-19, and the ECO routes every net again in any case.
check_antennas -report_file $out/reports/global_route_antennas.rpt

# Timing
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "timing at $corner"
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end
}
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $out/reports/global_route_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/global_route_electrical.rpt
report_cell_count
report_column_crossings $out/reports/global_route_crossings.txt

write_db $out/7_global_route.odb
write_guides $out/7_global_route.guide
