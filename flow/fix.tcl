# Hold, slew and capacitance repair of lyssa_lpd on the rerouted database, routing only the nets that it touches

source flow/settings.tcl
source flow/fences.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_corner_views
read_db $out/9_eco.odb
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $repair_dont_use
set repair_slew_margin 20
set repair_cap_margin 20
set block [ord::get_db_block]

# Extracted parasitics
# As in the ECO, placement estimates stand for the nets that the repair makes
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/9_fix_before.spef
read_spef $out/9_fix_before.spef

puts "timing before the fix"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells and pins before the repair
# A net keeps its wire unless the repair changed its pins or a cell on it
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
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# Repair
# The ECO's full reroute moves what its repair judged: after it, full-6's sign-off found hold at fast 0.111 ns short
# on TR3's data pins and 38 pins over the slew limit. This repair works on the routes that stay, so it keeps the
# plain margins. Setup is the ECO's, and hold buffers may not break it.
set before [llength [$block getInsts]]
global_route -start_incremental
set fences [take_down_fences]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
put_up_fences $fences

# Legalization of the new and resized cells
# Every other cell is locked meanwhile, so that legalization moves none of them and their nets keep their wires
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
legalize
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "fix: [expr {[llength [$block getInsts]] - $before}] cells added"

# Nets to route again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        dict set touched $net 1
    }
}

# Wires of the routed database
# Extraction rewrites every wire in place as an ordered tree and drops the router's patches, and the router then
# reads a path that ends in an extended point at an SRAM or tie pin as a diagonal wire (DRT-1010, runs/
# eco_incremental.rst). Every net that the repair left alone gets its wire back from the database as the router
# wrote it, and the touched nets lose theirs.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $out/9_eco.odb
set routed_block [[$routed_db getChip] getBlock]
set restored 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $touched $net]} continue
    set routed [$routed_block findNet [$net getName]]
    if {$routed ne "NULL" && [$routed getWire] ne "NULL"} {
        [odb::dbWire_create $net] append [$routed getWire]
        incr restored
    }
}
odb::dbDatabase_destroy $routed_db
puts "fix: wires of [dict size $touched] nets taken up, $restored restored"

global_route -end_incremental -verbose -congestion_report_file $out/reports/fix_congestion.rpt

# Routing
global_connect
check_supply_pins
set_routing_layers -signal $route_bottom_layer-$route_top_layer
set route_args [list -output_drc $out/reports/fix_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
repair_routed_antennas $route_args
check_antennas -report_file $out/reports/fix_antennas.rpt

report_cell_count
write_db $out/9_fix.odb
