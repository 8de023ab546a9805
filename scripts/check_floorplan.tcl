# Floorplan and scan check of a placed lyssa_lpd database (DATABASE=... openroad -exit scripts/check_floorplan.tcl)

source flow/settings.tcl
read_design_views
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Open items
# A miss that stands in signoff/pending under its key (a key without a colon is one of the project's own) is reported
# as open and lets the check pass; a listed item that is met fails, so that its row goes.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set channel [open $pending_file]
set pending {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    dict set pending [lindex [split [string trim $line]] 0] 1
}
close $channel

proc result {ok what {key ""}} {
    set listed [expr {$key ne "" && [dict exists $::pending $key]}]
    if {$ok && $listed} {
        puts "FAIL: $what, but $key stands in $::pending_file"
        incr ::failures
    } elseif {$ok} {
        puts "PASS: $what"
    } elseif {$listed} {
        puts "OPEN: $what ($key in $::pending_file)"
    } else {
        puts "FAIL: $what"
        incr ::failures
    }
}

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[$inst isPlaced]} {
        lappend cells $inst
    }
}
result [expr {[llength $macros] == 15}] "15 SRAM macros placed ([llength $macros] found)"

# Utilization
# Placed standard cells without fill, decap and tap cells, plus the macros, over the core area
set cell_area 0.0
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {fill|decap|tap} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
puts [format "NOTE: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}] $utilization_target]
if {$outline_fixed} {
    result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        "utilization within $utilization_tolerance points of the target" floorplan_utilization
} else {
    puts "NOTE: the outline is a trial, so utilization is reported and not held to the target"
}

# Macro legality
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    result [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] "$name on the manufacturing grid"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    foreach other $macros {
        set fence [$other getBBox]
        if {$other ne $inst && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]} {
            result 0 "$name overlaps [$other getName]"
        }
    }
}

# Macro orientation
# The pin edge of each master comes from its LEF, where every signal pin must lie on the bottom edge (y = 0). After
# orientation the pin edge must face open core, at least tree_channel from the next macro or the core edge.
foreach inst $macros {
    set master [$inst getMaster]
    set bottom 1
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape yMin] != 0} {
                    set bottom 0
                }
            }
        }
    }
    result $bottom "[$master getName] has every signal pin on its bottom edge in the LEF"
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 - MY { set facing down }
        MX - R180 { set facing up }
        default { set facing sideways }
    }
    if {$facing eq "down"} {
        set clear [expr {[$box yMin] - [$core yMin]}]
    } elseif {$facing eq "up"} {
        set clear [expr {[$core yMax] - [$box yMax]}]
    } else {
        set clear 0
    }
    foreach other $macros {
        set fence [$other getBBox]
        if {$other eq $inst || [$fence xMax] <= [$box xMin] || [$fence xMin] >= [$box xMax]} continue
        if {$facing eq "down" && [$fence yMax] <= [$box yMin]} {
            set clear [expr {min($clear, [$box yMin] - [$fence yMax])}]
        } elseif {$facing eq "up" && [$fence yMin] >= [$box yMax]} {
            set clear [expr {min($clear, [$fence yMin] - [$box yMax])}]
        }
    }
    result [expr {$clear >= $tree_channel * $dbu - 1}] "[$inst getName] in [$inst getOrient] has its pins facing $facing, [um $clear] um clear"
}

# Keep-outs
# No cell within macro_halo of a macro's sides and back, and none on a placement blockage (halos and channel mouths)
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin]]
    }
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[llength $blockages] > [llength $macros]}] "halos and channel mouths are blocked ([llength $blockages] placement blockages)"
set intruders {}
set blocked {}
foreach inst $cells {
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach area $keepouts {
        if {[overlaps $cell $area]} {
            lappend intruders [$inst getName]
            break
        }
    }
    foreach area $blockages {
        if {[overlaps $cell $area]} {
            lappend blocked [$inst getName]
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] "no cell inside a macro halo ([llength $intruders] found: [lrange $intruders 0 4])"
result [expr {[llength $blocked] == 0}] "no cell on a placement blockage ([llength $blocked] found: [lrange $blocked 0 4])"

# Pin sides
# pix_* on the west edge, the rest on the east edge, all within the centre band between the macro rows
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    }
    if {[$box yMax] == [$core yMax]} {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [expr {[string match pix_* $name] ? "west" : "east"}]
    set edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$edge || [$box yMin] < $band_low || [$box yMax] > $band_high} {
        lappend misplaced "$name ($side)"
    }
}
result [expr {[llength $misplaced] == 0}] "pins on their edges within the centre band [um $band_low] to [um $band_high] um ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# Routing layers
# Signals, pins and routed wires stay on Metal5 and below, and only the grid's straps use TopMetal1
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != 11} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
result [expr {[lindex [split $signal_layers -] end] eq "Metal5"}] "the flow routes signals up to Metal5 ($signal_layers)"
result [expr {[llength $high] == 0}] "no pin or signal wire above Metal5 ($wired routed nets, [llength $high] above: [lrange $high 0 4])"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set supply_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
result [expr {[lsort [dict keys $supply_layers]] eq {Metal1 Metal5 TopMetal1}}] "grid on Metal1, Metal5 and TopMetal1 ([lsort [dict keys $supply_layers]])"

# Scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || ![string match *df* [$master getName]]} continue
    if {[$master findMTerm SCD] eq "NULL"} {
        lappend plain [$inst getName]
    } else {
        lappend scan_flops $inst
    }
}
result [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $scan_flops] scan, [llength $plain] plain: [lrange $plain 0 4])"

# Scan chains
# Each chain is traced from its scan_in port to the next SCD through buffers and delay cells, across lockup
# latches, and must end at its own scan_out through the test_mode gate. Spare flops stay out of the chains.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match lockup_* [$inst getName]]) || \
                ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $found
}

proc port_behind {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        set net $next
    }
    return ""
}

set chain_flops [lmap inst $scan_flops {expr {[string match spare_* [$inst getName]] ? [continue] : $inst}}]
if {[$block findInst scan_out_gate_0] eq "NULL"} {
    puts "NOTE: not stitched yet, the database holds no scan_out gate"
} else {
    set lengths {}
    set chained 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set end ""
        while {$end eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads after $length flops"
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {[string match scan_out_gate_* [$inst getName]]} {
                set end [port_behind [[$inst findITerm X] getNet]]
                break
            }
            if {![string match lockup_* [$inst getName]]} {
                incr length
            }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL" || $length > [llength $chain_flops]} {
                set end "an open output after $length flops"
            }
        }
        lappend lengths $length
        incr chained $length
        result [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to $end"
    }
    result [expr {$chained == [llength $chain_flops]}] "every scan flop but the spares in a chain ($chained of [llength $chain_flops])"
    result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced (lengths $lengths)"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
