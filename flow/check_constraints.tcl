# Constraints of one sign-off mode on the placed netlist

source flow/settings.tcl
read_design_views
read_db $::env(DATABASE)

foreach file [list constraints/$::env(MODE).sdc constraints/clocks.sdc constraints/ports.sdc] {
    read_sdc $file
}
check_constrained
report_clock_properties
