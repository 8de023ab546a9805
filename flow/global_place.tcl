# Scan flop replacement and global placement of lyssa_lpd

source flow/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_design_views
read_db $out/3_pdn.odb
read_flow_constraints
set block [ord::get_db_block]

# Scan flops
# Every flop is swapped for its scan twin by script, because scan_replace crashes on IHP once the power grid exists.
# SCE joins scan_en now, and SCD stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $plain]] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped"
global_connect
check_supply_pins

# Tie cells
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Global placement
set_parasitics_model
global_placement -density $place_density -timing_driven

write_db $out/4_1_global_place.odb
