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
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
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
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $out/reports/eco_antennas.rpt
} else {
    global_route -end_incremental
}

report_cell_count
write_db $out/9_eco.odb
