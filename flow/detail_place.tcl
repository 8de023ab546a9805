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

# High-fanout trees
set block [ord::get_db_block]
# Timing-driven global placement buffers every net to Liberty's fanout limit of 8 as it goes, and on the largest nets
# it strings its buffers into chains: in full-5 the core reset with bist_hold reached 4,283 reset pins through 13
# levels of mostly sg13g2_buf_1 (recovery -0.52 ns at sign-off), and a FIFO read pointer reached 333 mux inputs
# through 11. Each reset and scan enable net gets its buffers taken out and a tree built again from the bottom: the
# loads are split by halves along the longer side of their spread into groups of at most fanout_tree_group, each
# group gets a buffer at its centre, the buffers form the next level, and a strong buffer beside the driver takes
# the top.
set fanout_tree_group 8
set fanout_tree_min_loads 32
set fanout_tree_root sg13g2_buf_16
# Only nets whose loads are mostly these pins are rebuilt. On data nets the chains are the placer's timing-driven
# buffering, which puts the critical loads first: balanced trees there took WNS from -1.72 to -4.29 ns at placement
# (u_labeler.u_merge.blob_read into the tracker).
set fanout_tree_pins {RESET_B SET_B SCE}
set fanout_tree_share 0.75
# The BIST controller's commands go to every collar and are rebuilt too (bist_start reached the collars through six
# levels, -2.85 ns at placement)
set fanout_tree_drivers {^u_mbist\.bist_}
set fanout_tree_count 0

proc is_tree_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc is_clock_load {iterm} {
    string match *CLK [[$iterm getMTerm] getName]
}

# Loads behind the tree buffers of a net, and the buffers and depth: {loads buffers depth}
proc tree_of {net} {
    set loads {}
    set buffers {}
    set depth 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [expr {[is_tree_buffer $inst] ? [[$inst findITerm X] getNet] : "NULL"}]
        if {$output eq "NULL" || [llength [$output getBTerms]]} {
            lappend loads $iterm
            continue
        }
        lassign [tree_of $output] below inner level
        lappend buffers [$inst getName] {*}$inner
        lappend loads {*}$below
        set depth [expr {max($depth, $level + 1)}]
    }
    list $loads $buffers $depth
}

proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

# The net is found again through one of its loads, since removing the buffers may keep another net's name
proc rebuild_fanout_tree {load buffers} {
    set block [ord::get_db_block]
    lassign $load inst_name pin_name
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set level 0
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $::fanout_tree_group} break
        set items [lmap iterm $loads {
            set box [[$iterm getInst] getBBox]
            list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }]
        set master [[ord::get_db] findMaster [expr {$level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
        foreach group [split_groups $items $::fanout_tree_group] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set name fanout_tree_[incr ::fanout_tree_count]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        incr level
    }
    # A strong buffer beside the driver takes the top level, which spans the loads' whole spread
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set box [expr {$driver eq "" ? [[lindex [$net getBTerms] 0] getBBox] : [[$driver getInst] getBBox]}]
    set name fanout_tree_[incr ::fanout_tree_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::fanout_tree_root] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return [incr level]
}

set rebuilt 0
set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_tree_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend candidates [$iterm getNet]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend candidates [$bterm getNet]
    }
}
foreach net $candidates {
    lassign [tree_of $net] loads buffers depth
    set count [llength $loads]
    if {$count < $fanout_tree_min_loads} continue
    if {[llength [lmap iterm $loads {expr {[is_clock_load $iterm] ? 1 : [continue]}}]]} continue
    set control [llength [lmap iterm $loads {expr {[[$iterm getMTerm] getName] in $fanout_tree_pins ? 1 : [continue]}}]]
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {$control < $fanout_tree_share * $count && ![regexp $fanout_tree_drivers [lindex $driver 0]]} continue
    set name [$net getName]
    set first [lindex $loads 0]
    set levels [rebuild_fanout_tree [list [[$first getInst] getName] [[$first getMTerm] getName]] $buffers]
    puts [format "fanout tree: %s, %d loads, depth %d with %d buffers, now %d" $name $count $depth [llength $buffers] $levels]
    incr rebuilt
}
puts "fanout trees rebuilt: $rebuilt"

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
