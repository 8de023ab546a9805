# Design repair, detailed placement and placed timing of lyssa_lpd

source flow/settings.tcl
source flow/fences.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_design_views
read_db $out/4_1_global_place.odb
read_flow_constraints
set_parasitics_model

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Fences on the row grid
# The legalizer puts a fence's cells on rows that start at the fence's lower edge, and inside a fence it ignores
# placement blockages. Each fence is therefore cut into one fence for each stretch between the channel mouths'
# blockages, shrunk to whole rows and sites, and each of its cells goes to the stretch nearest to it. Stretches under
# min_stretch are left to other cells.
proc snap_fences {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set min_stretch [expr {20 * $dbu}]
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set pitch [[$row getSite] getHeight]
    set core [$block getCoreArea]
    foreach region [$block getRegions] {
        set name [$region getName]
        set box [lindex [$region getBoundaries] 0]
        set y0 [expr {[$core yMin] + $pitch * int(ceil(([$box yMin] - [$core yMin]) / double($pitch)))}]
        set y1 [expr {[$core yMin] + $pitch * int(floor(([$box yMax] - [$core yMin]) / double($pitch)))}]
        set cuts {}
        foreach blockage [$block getBlockages] {
            set b [$blockage getBBox]
            if {[$b yMin] < $y1 && [$b yMax] > $y0 && [$b xMin] < [$box xMax] && [$b xMax] > [$box xMin]} {
                lappend cuts [list [$b xMin] [$b xMax]]
            }
        }
        set stretches {}
        set x [$box xMin]
        foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$box xMax] [$box xMax]]]] {
            lassign $cut cut0 cut1
            set x0 [expr {[$core xMin] + $site * int(ceil(($x - [$core xMin]) / double($site)))}]
            set x1 [expr {[$core xMin] + $site * int(floor((min($cut0, [$box xMax]) - [$core xMin]) / double($site)))}]
            if {$x1 - $x0 >= $min_stretch} {
                lappend stretches [list $x0 $x1]
            }
            set x [expr {max($x, $cut1)}]
        }
        set type [$region getRegionType]
        set group [lindex [$region getGroups] 0]
        set members [$group getInsts]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
        set groups {}
        set index 0
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set part [odb::dbRegion_create $block ${name}_$index]
            $part setRegionType $type
            odb::dbBox_create $part $x0 $y0 $x1 $y1
            lappend groups [list [odb::dbGroup_create $part ${name}_$index] $x0 $x1]
            puts [format "fence %-14s on rows: (%.2f %.2f) (%.2f %.2f)" ${name}_$index [expr {$x0 / double($dbu)}] \
                [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
            incr index
        }
        foreach inst $members {
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set best ""
            set best_distance inf
            foreach entry $groups {
                lassign $entry part x0 x1
                set distance [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0)}]
                if {$distance < $best_distance} {
                    set best $part
                    set best_distance $distance
                }
            }
            $best addInst $inst
        }
    }
}
snap_fences

# Buffers, gates and clock gates that serve only a fence's cells
# With the zones blocked, the second placement pass put them at the nearest free spot, often across a macro from
# the cells that they drive (reset buffers and clock gates under TR0 for TR0's registers). Each one whose fan-out
# reaches only one fence's registers and macros moves to the mean of its loads in that fence and joins the fence's
# stretch nearest to it.
proc pull_into_fences {} {
    set block [ord::get_db_block]
    array unset ::endpoint_memo
    set parts {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        regexp {^(.*)_\d+$} [$region getName] -> zone
        dict lappend parts $zone [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pulled 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
        if {[$master isSequential] && [$master getName] ne $::clock_gate_cell} continue
        set zones [endpoint_zones $inst]
        if {[llength $zones] != 1 || ![dict exists $parts $zones]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $inst || [[$load getInst] getGroup] eq "NULL"} continue
                set box [[$load getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        set best_distance inf
        foreach part [dict get $parts $zones] {
            lassign $part group x0 y0 x1 y1
            set cx [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
            set cy [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best [list $group $cx $cy]
                set best_distance $distance
            }
        }
        lassign $best group cx cy
        $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
        $group addInst $inst
        incr pulled
    }
    puts "fences: $pulled buffers and gates pulled in to the fence they serve"
}
pull_into_fences

# Legal placement
# Global placement leaves a few buffers over the tree-store macros, whose nearest legal site outside the fences lies
# at the column's west end or in the I/O column, beyond the legalizer's default reach of 500 sites
legalize
optimize_mirroring
check_placement -verbose

# Supplies
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/reports/place_$net.rpt
}

write_db $out/4_2_detail_place.odb

# Constraints
check_constrained

# Timing at the slow corner
# Reported first with scan_en free, as the flow repairs it, then in functional mode as sign-off times it
estimate_parasitics -placement
puts "timing with scan_en free"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $out/reports/place_worst_paths_scan.rpt

set_case_analysis 0 [get_ports scan_en]
puts "timing in functional mode"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $out/reports/place_setup.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $out/reports/place_worst_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out/reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/reports/place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.rpt
report_design_area

# Cells and utilization
report_cell_count
report_column_crossings $out/reports/place_crossings.txt
