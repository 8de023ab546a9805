# Release 1.1 on release 1.0's final database: unmapped words answer OKAY, on spare cells and metal alone

source flow/settings.tcl
set start $::env(ECO1_START)
set release [file dirname $start]
set out $::env(ECO1_FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_design_views
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_parasitics_model

# Wire pieces
# Segments and vias as the path iterator gives them, and the router's patches (RECT steps), which it leaves out. A
# patch is stored as four offsets from the last point of its path.
proc wire_pieces {wire} {
    set pieces {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set point [$step cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend pieces [list via $via [$point getX] [$point getY]]
            } else {
                lappend pieces [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
            lappend pieces [list rect [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
                [expr {$y + $dy1}]]
        }
    }
    return $pieces
}

proc wire_geometry {net} {
    if {[$net getWire] eq "NULL"} {
        return ""
    }
    lsort -unique [lmap piece [wire_pieces [$net getWire]] {lreplace $piece 1 1 [[lindex $piece 1] getName]}]
}

# Response registers
# Bit 1 of each response takes D1 and not D0 from a spare mux2 (S = D0, A0 = D1, A1 left on its tie), and bit 0 takes
# the mux's tie, so it stays at its reset value of 0. SLVERR (10) passes and DECERR (11) becomes OKAY (00).
proc response_register {kind bit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_regs\\.axil_${kind}\\\\\\\[$bit\\\\\\\]\\$" [$inst getName]]} {
            return $inst
        }
    }
    error "no register for axil_$kind\[$bit\]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {hypot($ax - $bx, $ay - $by) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A spare mux is free while every input is on its own tie's net
proc free_muxes {} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_mux$} [$inst getName]]} continue
        set tie_net [[[[ord::get_db_block] findInst [$inst getName]_tie] findITerm L_LO] getNet]
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
                set used 1
            }
        }
        if {!$used && [[$inst findITerm X] getNet] eq "NULL"} {
            lappend free $inst
        }
    }
    return $free
}

proc nearest {inst candidates} {
    set best ""
    foreach candidate $candidates {
        if {$best eq "" || [distance $inst $candidate] < [distance $inst $best]} {
            set best $candidate
        }
    }
    return $best
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The register nearer to a free mux takes it first
set free [free_muxes]
set order {}
foreach kind {bresp rresp} {
    set register [response_register $kind 1]
    lappend order [list $kind [distance $register [nearest $register $free]]]
}

set touched {}
global_route -start_incremental
foreach entry [lsort -real -index 1 $order] {
    set kind [lindex $entry 0]
    set high [response_register $kind 1]
    set low [response_register $kind 0]
    set mux [nearest $high $free]
    set free [lsearch -all -inline -not -exact $free $mux]
    set tie_net [[[$block findInst [$mux getName]_tie] findITerm L_LO] getNet]
    set high_d [[$high findITerm D] getNet]
    set low_d [[$low findITerm D] getNet]

    # Spares are dont_touch, their tie nets too
    $mux setDoNotTouch 0
    $tie_net setDoNotTouch 0
    move_pin [$mux findITerm A0] $high_d
    move_pin [$mux findITerm S] $low_d
    set next [odb::dbNet_create $block u_regs.axil_${kind}_next]
    [$mux findITerm X] connect $next
    move_pin [$high findITerm D] $next
    move_pin [$low findITerm D] $tie_net
    $mux setDoNotTouch 1
    $tie_net setDoNotTouch 1

    foreach net [list $high_d $low_d $next $tie_net] {
        dict set touched $net 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "eco1: axil_%s on %s, %.1f um from bit 1's register and %.1f um from bit 0's; S from %s, A0 from %s" \
        $kind [$mux getName] [distance $mux $high] [distance $mux $low] [$low_d getName] [$high_d getName]]
    foreach net [list $high_d $low_d] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                puts [format "eco1:   %s driven by %s, %.1f um from the mux" [$net getName] [[$iterm getInst] getName] \
                    [distance $mux [$iterm getInst]]]
            }
        }
    }
}
global_route -end_incremental -verbose -congestion_report_file $out/reports/eco1_congestion.rpt

set unguided {}
dict for {net flag} $touched {
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "eco1: nets without a global route: $unguided"
}

# Release 1.0's fill
# The router knows neither the database's fill nor the rows' fill, which exists only in the GDS, and that fill stays.
# Each fill shape around the new routes is a blockage for the router, grown so that its spacing rule gives the kit's
# 0.42 um from fill to metal (MFil.c). The blockages go again before the database is written.
set fill_to_metal 0.42
set margin [expr {20.0 * $dbu}]
set window {}
dict for {net flag} $touched {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $window]} {
            set window $corners
        }
        lassign $window x0 y0 x1 y1
        set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
lassign $window x0 y0 x1 y1
set window_um [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    {expr {$value / double($dbu)}}]
exec klayout -zz -r eco/eco1_fill.py -rd gds=$release/final.gds -rd window=$window_um -rd out=$out/eco1_fill.txt >@ stdout 2>@ stderr

set tech [[ord::get_db] getTech]
set blockages {}
set file [open $out/eco1_fill.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name fx0 fy0 fx1 fy1
    set layer [$tech findLayer $name]
    set grow [expr {round($fill_to_metal * $dbu) - [$layer getSpacing]}]
    lappend blockages [odb::dbObstruction_create $block $layer \
        [expr {round($fx0 * $dbu) - $grow}] [expr {round($fy0 * $dbu) - $grow}] \
        [expr {round($fx1 * $dbu) + $grow}] [expr {round($fy1 * $dbu) + $grow}]]
}
close $file
puts "eco1: [llength $blockages] fill blockages in ($window_um) um"

# Routing
set_routing_layers -signal $route_bottom_layer-$route_top_layer
detailed_route -output_drc $out/reports/eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $out/reports/eco1_antennas.rpt

# Wires that changed
# The router also moves wires beside the new ones where its first routes of them cross those wires. Holding the other
# nets of the window as special wires gave 1,897 spacing markers in its first pass on a trial database, so the moves
# are listed here and recorded with the run.
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $start
set release_block [[$release_db getChip] getBlock]
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [$release_block findNet $name]
    if {[dict exists $touched $net] || $before eq "NULL"} continue
    if {[wire_geometry $before] ne [wire_geometry $net]} {
        lappend moved $name
    }
}
odb::dbDatabase_destroy $release_db
puts "eco1: [dict size $touched] nets routed again: [lmap net [dict keys $touched] {$net getName}]"
puts "eco1: [llength $moved] other nets with changed wires: [lrange $moved 0 19]"

# grep finds no marker in a clean report and then exits 1
set markers 0
catch {set markers [exec grep -c {violation type:} $out/reports/eco1_drc.rpt]}
puts "eco1: detailed routing $markers violations"

write_db $out/final.odb
write_def $out/final.def

# GDS
# Streamed with release 1.0's technology file, which names the LEFs by absolute path, and then release 1.0's front
# and metal fill cells go in as they were
set cells [concat $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    [lmap master $sram_masters {string cat $kit_ref/sg13g2_sram/gds/$master.gds}]]
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=lyssa_lpd -rd in_def=$out/final.def -rd in_files=[join $cells " "] -rd seal_file= \
    -rd out_file=$out/final_merged.gds -rd tech_file=$release/final.lyt -rd layer_map=$gds_layer_map \
    -r $gds_merge_script >@ stdout 2>@ stderr
exec klayout -zz -r eco/eco1_gds.py -rd in=$out/final_merged.gds -rd release=$release/final.gds -rd out=$out/final.gds \
    >@ stdout 2>@ stderr
