# A copy of the placed database with the first descriptor macro (top row, N) flipped to FS, for the floorplan check's self-test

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
write_db $::env(FLIPPED)
