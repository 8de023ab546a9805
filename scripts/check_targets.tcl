# Cell count, utilization, decap, spare cells and the macros' clock offset of a lyssa_lpd database

source flow/settings.tcl
source flow/parasitics.tcl
set failures 0

proc result {ok what} {
    if {$ok} {
        puts "PASS: $what"
    } else {
        puts "FAIL: $what"
        incr ::failures
    }
}

# Targets
set cell_ceiling 64000
set decap_share_min 5.0
set spare_share_min 1.0
set spare_distance_max 150.0
set spare_kinds {nand nor inv mux sdf}
# Spare cells closer than this (gap between outlines, um) belong to one group
set spare_group_gap 10.0
# The macros' clock pins come from an early tap, 0.9 ns ahead of the mean register arrival at the slow corner.
# We accept 0.2 ns either way, and at the fast corner only ask that the tap stays early.
set macro_offset_target 0.9
set macro_offset_tolerance 0.2

# Views at both corners
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
define_corners slow fast
foreach lib [kit_liberty slow_1p08V_125C] {
    read_liberty -corner slow $lib
}
foreach lib [kit_liberty fast_1p32V_m40C] {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A spare cell drives nothing, and every input is tied to a constant.
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {tiehi|tielo} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc is_spare {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } else {
            incr inputs
            if {![tied $net]} {
                return 0
            }
        }
    }
    expr {$inputs > 0}
}

# Instances by kind
set cells {}
set spares {}
set cell_area 0.0
set macro_area 0.0
set decap_area 0.0
set all_instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {![$inst isPlaced]} continue
    if {[regexp {fill} $name]} continue
    if {[regexp {decap} $name]} {
        set decap_area [expr {$decap_area + [area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {tiehi|tielo|tap} $name]} continue
    incr all_instances
    # An antenna diode on a spare cell's tie net drives nothing and has its one input tied, but is no spare (full-17's
    # ANTENNA_12 made one incomplete group)
    if {[$master getType] ne "CORE_ANTENNACELL" && [is_spare $inst]} {
        lappend spares $inst
    } else {
        lappend cells $inst
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Cells and utilization
# Utilization counts every placed standard cell except fill and decap, plus the macros. Its 52% target holds at
# placement, where the floorplan check judges it, so here it is only reported.
result [expr {$all_instances <= $cell_ceiling}] "placed standard cells $all_instances without fill, decap, tap and tie cells (ceiling $cell_ceiling)"
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "NOTE: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), 52%% is held at placement" \
    $utilization $cell_area $macro_area $core_area]

# Decap
set decap_share [expr {$cell_area > 0 ? 100 * $decap_area / $cell_area : 0.0}]
result [expr {$decap_share >= $decap_share_min}] [format "decap %.0f um2, %.2f%% of standard-cell area (at least %.0f%%)" \
    $decap_area $decap_share $decap_share_min]

# Spare groups
set spare_share [expr {$all_instances > 0 ? 100.0 * [llength $spares] / $all_instances : 0.0}]
result [expr {$spare_share >= $spare_share_min}] [format "spare cells %d, %.2f%% of instances (at least %.0f%%)" \
    [llength $spares] $spare_share $spare_share_min]

set gap [expr {round($spare_group_gap * $dbu)}]
set count [llength $spares]
for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
}
proc root {i} {
    while {$::parent($i) != $i} {
        set i $::parent($i)
    }
    return $i
}
for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $spares $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [[lindex $spares $j] getBBox]
        if {[$a xMin] - $gap <= [$b xMax] && [$b xMin] - $gap <= [$a xMax] && [$a yMin] - $gap <= [$b yMax] && [$b yMin] - $gap <= [$a yMax]} {
            set parent([root $j]) [root $i]
        }
    }
}
set groups [dict create]
for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [root $i] [lindex $spares $i]
}

set complete {}
set partial 0
dict for {key members} $groups {
    set kinds {}
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $members {
        set master [[$inst getMaster] getName]
        foreach kind $spare_kinds {
            if {[string match "sg13g2_${kind}*" $master]} {
                lappend kinds $kind
            }
        }
        lassign [centre $inst] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {[llength [lsort -unique $kinds]] == [llength $spare_kinds]} {
        lappend complete [list $x0 $y0 $x1 $y1]
    } else {
        incr partial
    }
}
result [expr {[llength $complete] > 0 && $partial == 0}] \
    "spare groups with NAND, NOR, inverter, mux and scan flop: [llength $complete], incomplete groups: $partial"

# Distance from each cell's centre to the nearest complete group's outline
set farthest 0.0
set farthest_cell none
if {[llength $complete]} {
    foreach inst $cells {
        lassign [centre $inst] x y
        set nearest 1e12
        foreach box $complete {
            lassign $box x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    result [expr {$farthest <= $spare_distance_max}] [format "largest distance to a spare group %.1f um, at %s (at most %.0f um)" \
        $farthest $farthest_cell $spare_distance_max]
} else {
    result 0 "largest distance to a spare group: there is no complete group"
}

# Macro clock offset
# Arrivals are the midpoint of early and late at each corner, as the port budgets take them, with functional
# constraints. A database with wires is extracted, anything earlier is estimated from placement.
set clock_tree_built 1
foreach file {constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc} {
    read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set clock_net [[$block findBTerm core_clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    # Extracted parasitics reach both corners only through a SPEF. Read straight from the extractor, the mean
    # core_clk arrival on full-3's final database was 2.55 ns at slow, against 3.66 ns through the SPEF. Each corner
    # reads its own RC corner, as at sign-off (flow/parasitics.tcl).
    extract_corner_parasitics $::env(CHECKS_DIR)/targets
    puts "NOTE: clock arrivals from extracted parasitics, maximum RC at slow and minimum RC at fast"
} else {
    estimate_parasitics -placement
    puts "NOTE: clock arrivals from placement estimates"
}

# Before the tree the clock port drives every register itself, and any arrival it gives is meaningless.
set port_loads [llength [$clock_net getITerms]]
if {$port_loads > 16} {
    result 0 "macro clock offset: no clock tree, core_clk drives $port_loads pins directly"
} else {
    foreach corner {slow fast} {
        set mean($corner) [mean_clock_arrival core_clk $corner]
    }
    puts [format "NOTE: mean register arrival of core_clk %.3f ns at slow, %.3f ns at fast" $mean(slow) $mean(fast)]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set slow 1e12
        set fast 1e12
        set missing {}
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![string match "*CLK" $pin_name]} continue
            set arrivals {}
            if {[$iterm getNet] ne "NULL"} {
                set pin [get_pins [$inst getName]/$pin_name]
                set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            }
            if {![dict exists $arrivals core_clk slow] || ![dict exists $arrivals core_clk fast]} {
                lappend missing $pin_name
                continue
            }
            set slow [expr {min($slow, $mean(slow) - [sta::time_sta_ui [dict get $arrivals core_clk slow]])}]
            set fast [expr {min($fast, $mean(fast) - [sta::time_sta_ui [dict get $arrivals core_clk fast]])}]
        }
        if {[llength $missing]} {
            result 0 "clock offset of [$inst getName]: no core_clk at [join $missing {, }]"
            continue
        }
        result [expr {abs($slow - $macro_offset_target) <= $macro_offset_tolerance && $fast > 0}] [format \
            "clock offset of %s: %.3f ns early at slow (%.1f +- %.1f), %.3f ns early at fast (above 0)" \
            [$inst getName] $slow $macro_offset_target $macro_offset_tolerance $fast]
    }
}

if {$failures} {
    puts "check_targets: $failures failed"
    exit 1
}
puts "check_targets: all passed"
