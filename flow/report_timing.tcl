# Timing of one sign-off mode on the routed lyssa_lpd, with extracted parasitics at the slow and fast corners

source flow/settings.tcl
source flow/parasitics.tcl
set out $::env(FLOW_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_corner_views
read_db $::env(DATABASE)

# Parasitics of each corner (flow/parasitics.tcl)
extract_corner_parasitics $out/final_$mode

# Constraints of the mode, with port budgets from the built tree
set ::clock_tree_built 1
foreach file [list constraints/$mode.sdc constraints/clocks.sdc constraints/ports.sdc] {
    read_sdc $file
}
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    puts "timing $mode $corner"
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary \
        > $out/reports/final_${mode}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary \
        > $out/reports/final_${mode}_${corner}_hold.rpt
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 3 > $out/reports/final_${mode}_${corner}_worst.rpt
}
report_tns
report_worst_slack -max
report_worst_slack -min
