# Worst slack between core_clk and axi_clk on a routed lyssa_lpd, with the hand-off views' SPEF and functional SDC

source flow/settings.tcl
set views $::env(VIEWS_DIR)

read_corner_views
read_db $::env(DATABASE)
foreach corner {slow fast} {
    read_spef -corner $corner $views/lyssa_lpd_$corner.spef
}
read_sdc $views/lyssa_lpd_func.sdc

foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach {check corner} {max slow min fast} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -corner $corner \
            -group_path_count 1]
        if {![llength $paths]} {
            error "no $check path from $from to $to at $corner"
        }
        set path [lindex $paths 0]
        puts [format "crossing %s to %s, %s at %s: %.3f ns, %s" $from $to [dict get {max setup min hold} $check] $corner \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
