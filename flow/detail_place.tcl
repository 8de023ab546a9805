# Design repair, detailed placement and placed timing of lyssa_lpd

source flow/settings.tcl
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

# Legal placement
detailed_placement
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
