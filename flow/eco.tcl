# Timing ECO of lyssa_lpd on the routed database

source flow/settings.tcl
source flow/fences.tcl
source flow/parasitics.tcl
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
# Margins of repair_design on slew and capacitance (%), as on global routes
set repair_slew_margin 20
set repair_cap_margin 20
set block [ord::get_db_block]

# Clock nets as routed
# The repair leaves the clock tree alone, so each clock net whose pins and cells stay as they are keeps its global
# route from the routing stage, and its cells stay where they are through legalization. In full-17 the ECO's global
# routing of every net took three leaf nets of the result registers' gate, routed along the east edge at the
# detailed routing stage, 1 mm west round the tree store (3.2 to 4.3 mm of wire for 540 to 570 um apart), and those
# registers' clocks came 1.3 to 1.6 ns late.
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}
set clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_pins [$net getName] [net_pins $net]
    }
}

# Extracted parasitics
# Each corner has its own, as at sign-off (flow/parasitics.tcl)
# Nets that the repair makes have no extracted parasitics. With no estimate behind them the resizer took them for
# bare pins (EST-0027) and drove them with sg13g2_buf_1: in full-5, one such buffer drove 702 fF and TR1's A_DIN[2]
# reached 2.37 ns of slew at slow. Placement estimates first give the new and changed nets a wire, and the extracted
# parasitics then stand for every net that the repair leaves as it is.
estimate_parasitics -placement
extract_corner_parasitics $out/9_eco_before

puts "timing before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold margin of the repair before the routes are drawn again
# full-4's sign-off found hold misses of up to 0.055 ns at fast on TR4's A_DIN after the ECO, whose hold repair had
# worked with eco_hold_margin on the extracted routes that the new ones replace; the repair here keeps twice that margin.
set reroute_hold_margin [expr {2 * $eco_hold_margin}]

# Hold buffers on failing setup paths
# Hold repair at the clock tree put a 0.75 ns delay cell on the stem that res_tready shares with the result queue's
# count, which then missed setup by 0.84 ns on global routes (full-5) with 0.44 ns of hold slack at that cell. Hold
# buffers whose output misses setup are taken out before the repair, and hold repair puts back what the short paths
# need, where setup allows. On full-5's global-routing database this gave WNS -0.48 ns instead of -0.84 ns after setup
# repair, and hold repair then met hold with six buffers. The same goes for the chains of single-load sg13g2_buf_1
# that the repair at the clock tree stage leaves under rebuffer names: in full-18, 31 of them in a row within 20 um
# stood on the path from the event FIFO's read pointer to RL0's write data, 3.2 ns of that -1.33 ns path.
proc chain_buffer {inst} {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    expr {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]}
}

proc remove_setup_critical_hold_buffers {} {
    set critical {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {!([string match hold* [$inst getName]] || [chain_buffer $inst]) || [$inst isDoNotTouch]} continue
        set output [get_pins -quiet [$inst getName]/X]
        if {[llength $output] && [get_property $output slack_max] < 0} {
            lappend critical [$inst getName]
        }
    }
    if {[llength $critical]} {
        remove_buffers {*}$critical
    }
    puts "eco: [llength $critical] hold and chain buffers on failing setup paths removed"
}

# Repair
# Slew, capacitance and fanout first, then setup and hold at both corners, on the extracted parasitics, with the
# fences down while repair legalizes its own cells
# The repair runs without incremental global routing, whose route updates stopped on nets with detailed wires
# (GRT-0703, first on the hold buffers' merged nets and then inside setup repair in full-6), since every wire is
# taken up after it in any case.
set before [llength [$block getInsts]]
remove_setup_critical_hold_buffers
set fences [take_down_fences]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
    -sequence $setup_repair_moves
repair_timing -hold -hold_margin $reroute_hold_margin -setup_margin $eco_setup_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
put_up_fences $fences

# Clock nets that keep their routes
proc kept_clock_nets {cells clock_pins} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $clock_pins $name] || [dict get $clock_pins $name] ne [net_pins $net]} continue
        set same 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
                set same 0
                break
            }
        }
        if {$same} {
            lappend kept $net
        }
    }
    return $kept
}

# Repair buffers that land over the tree-store macros find their nearest legal site outside the fences beyond
# the legalizer's default reach of 500 sites. The cells of the clock nets that keep their routes stay put.
set held {}
foreach net [kept_clock_nets $cells $clock_pins] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
legalize
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

# Routing
# The router misread its own wires on the routed database: it stopped on non-orthogonal wires at SRAM and port pins
# (DRT-1010, 43 nets in full-3), and with those nets' wires taken up, its first iteration found 589,785 violations,
# against 19,300 on the first route from global routes. Every signal wire, and the wire of every clock net that the
# repair or the legalization changed, is therefore taken up after the repair, and those nets are routed again as in
# the routing stages: global routing, diodes on the global routes, and detailed routing. The other clock nets get
# their wires back from the routed database for global routing, which takes them as given and keeps their guides
# from the routing stage. Their wires go again before detailed routing, which lays them along those guides: with the
# wires kept, the router found no access point on 189 scan inputs of registers beside them (DRT-1231, in a trial on
# full-17's routed database).
set kept {}
set kept_nets [kept_clock_nets $cells $clock_pins]
foreach net $kept_nets {
    dict set kept $net 1
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $kept $net]} {
        dict set touched $net 1
    }
}
set restored [restore_routed_wires $out/8_detail_route.odb $touched]
puts "eco: wires of [dict size $touched] nets taken up, [dict size $kept] clock nets kept, $restored wires restored"
# The vertical layers keep the global route stage's smaller reserve (route_vertical_adjustments there)
set route_vertical_adjustments {Metal2 0.5 Metal4 0.05}
foreach {layer adjustment} [dict merge $route_layer_adjustments $route_vertical_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The rerouting rounds stop at their limit or as soon as no gcell is over. Metal5 keeps half the reserve of the routing
# stages (route_layer_adjustments): with the clock routes kept, full-18's ECO left 67 gcells over after 100 rounds
# at the full reserve, in the tree store's channels and along its east side, and none with it halved. The detailed
# router refuses congested guides (DRT-0352), so overflow stops the stage, with the congestion report and the failed
# database kept.
set eco_congestion_iterations 100
set congestion_report $out/reports/eco_congestion.rpt
file delete -force $congestion_report
set_global_routing_layer_adjustment Metal5 [expr {[dict get $route_layer_adjustments Metal5] / 2.0}]
if {[catch {global_route -congestion_iterations $eco_congestion_iterations -verbose \
    -congestion_report_file $congestion_report} message]} {
    write_db $out/9_eco_failed.odb
    error $message
}
foreach net $kept_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# No diodes on the global routes: with the clock routes kept and Metal5's reserve halved, incremental global routing
# after the diodes went on for over an hour in full-18's later antenna rounds, and in full-19 its first round
# (286 violations, 302 jumpers and 120 diodes, 1,338 nets to route again) was still in it after ten minutes. The repair
# on the detailed routes below takes them all.
adopt_fenced_cells
check_placement -verbose
global_connect
check_supply_pins
set_routing_layers -signal $route_bottom_layer-$route_top_layer
set route_args [list -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
repair_routed_antennas $route_args
check_antennas -report_file $out/reports/eco_antennas.rpt
set markers 0
if {[file exists $out/reports/eco_drc.rpt]} {
    set report [open $out/reports/eco_drc.rpt]
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
}
puts "eco: detailed routing left $markers violations"

report_cell_count
write_db $out/9_eco.odb
