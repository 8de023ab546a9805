# A copy of the placed database with the first descriptor macro (top row, N) flipped to FS, and once stitched with
# chain 3 cut before its scan_out gate, for the floorplan check's self-test

source flow/settings.tcl
read_design_views
read_db $::env(DATABASE)

set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" ? $inst : [continue]}
}]] 0]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation [$box xMin] [$box yMax]
$inst setPlacementStatus FIRM
puts "flipped [$inst getName] to [$inst getOrient]"

set gate [[ord::get_db_block] findInst scan_out_gate_3]
if {$gate ne "NULL"} {
    [$gate findITerm A] disconnect
    puts "cut chain 3 at [$gate getName]/A"
}
write_db $::env(FLIPPED)
