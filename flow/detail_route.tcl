# Detailed routing of lyssa_lpd

source flow/settings.tcl
source flow/fences.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_corner_views
read_db $out/7_global_route.odb
set ::clock_tree_built 1
read_repair_constraints
set_parasitics_model

set_routing_layers -signal $route_bottom_layer-$route_top_layer
set route_args [list -output_drc $out/reports/detail_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Antennas
# Diodes placed on global routes left 38 nets over the ratio after detailed routing in full-3
repair_routed_antennas $route_args
check_antennas -report_file $out/reports/detail_route_antennas.rpt

write_db $out/8_detail_route.odb

set markers 0
if {[file exists $out/reports/detail_route_drc.rpt]} {
    set report [open $out/reports/detail_route_drc.rpt]
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
}
puts "detailed routing: $markers violations"
