# ECO stage of lyssa_lpd on the routed database

source flow/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_design_views
read_db $out/8_detail_route.odb

# No change is pending, so the routed database passes through unchanged
check_placement -verbose
report_cell_count
write_db $out/9_eco.odb
