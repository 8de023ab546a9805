# Timing ECO of lyssa_lpd on the routed database

source flow/settings.tcl
source flow/fences.tcl
source flow/fence_state.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_corner_views
read_db $out/8_detail_route.odb
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Extracted parasitics
# One extraction serves both corners, since the platform's rules hold a single model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/9_eco_before.spef
read_spef $out/9_eco_before.spef

puts "timing before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Slew, capacitance and fanout first, then setup and hold at both corners. Only new, resized or moved cells lose
# their wires, so the rest of the routing stays as it is.
# What the repair may change: each cell's master, place and orientation, and each net's pins. Pin swaps and buffer
# removal change a net's pins without moving a cell, and the router stops on the old wires (DRT-1010).
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins [$net getName] [net_pins $net]
    }
}
global_route -start_incremental
set fences [take_down_fences]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
    -sequence $setup_repair_moves
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
put_up_fences $fences
# Repair buffers that land over the tree-store macros find their nearest legal site outside the fences beyond
# the legalizer's default reach of 500 sites
legalize
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]]} continue
    if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]} {
        dict set touched [$net getName] $net
    }
}
# The router misreads its own wires at some SRAM and port pins, where a wire leaves the pin with an off-track jog,
# and stops (DRT-1010, a non-orthogonal wire: on 41 nets of full-3 with an SRAM pin, and then on two with a port).
# Every net with an SRAM or port pin is therefore routed again whenever the router runs.
proc unroute_macro_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set count 0
    foreach net [lsort -unique $nets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "eco: wires of $count nets with an SRAM or port pin taken up"
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells]}] cells added, [dict size $touched] nets rerouted"
if {[dict size $touched]} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    global_connect
    check_supply_pins
    set_routing_layers -signal $route_bottom_layer-$route_top_layer
    unroute_macro_nets
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
} else {
    global_route -end_incremental
}

# Antennas
# Detailed routing leaves some nets over the ratio (38 after the first route of full-3). Diodes go beside their
# gates, with the fences down while the repair legalizes them, and the router mends the nets that changed, for up to
# three rounds, since rerouted nets can break the rule again.
set round 0
while {[check_antennas] && $round < 3} {
    set fences [take_down_fences]
    repair_antennas
    put_up_fences $fences
    adopt_fenced_cells
    global_connect
    unroute_macro_nets
    detailed_route -output_drc $out/reports/eco_antenna_drc.rpt -droute_end_iter $route_iterations -verbose 1
    incr round
}
check_antennas -report_file $out/reports/eco_antennas.rpt

report_cell_count
write_db $out/9_eco.odb
