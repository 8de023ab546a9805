# Floorplan of lyssa_lpd

source flow/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_design_views
read_verilog $out/1_synth.v
link_design lyssa_lpd
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Rows start on whole sites from the die origin, so the core and its margins are rounded to the site grid
set site_width 0.48
set row_height 3.78
set core_w [expr {floor($core_width / $site_width) * $site_width}]
set core_h [expr {floor($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# Routing tracks
# Tracks on Metal1 to Metal5 follow the cells' grid, not the layer pitches of the technology LEF
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Buffers from ABC
remove_buffers
report_cell_count

# Macros
# Instances are found by master and by a pattern on the flat name, whose first group is the index within the group.
# The patterns take both the planned names (u_labeler.u_ds3.u_macro) and generate-loop ones (u_labeler.g_ds[3].u_ds...),
# whose brackets the database keeps escaped.
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master matching $pattern, found [llength $found]"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc place_macro_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [expr {0.48 * $dbu}]
    set x [expr {$grid * round($x * $dbu / $grid)}]
    set y [expr {5 * round($y * $dbu / 5.0)}]
    $inst setOrient $orient
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    set box [$inst getBBox]
    $inst setLocation [expr {int(2 * $x - [$box xMin])}] [expr {int(2 * $y - [$box yMin])}]
    $inst setPlacementStatus FIRM
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set descriptor_macros [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist {^u_labeler\.(?:u_ds|g_ds\\?\[)(\d)\\?\]?\..*u_macro$} 5]
set bottom_macros [concat \
    [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist {^u_labeler\.(?:u_rl|g_rl\\?\[)(\d)\\?\]?\..*u_macro$} 2] \
    [find_macros RM_IHPSG13_2P_512x16_c2_bm_bist {^u_labeler\.u_mt()\..*u_macro$} 1] \
    [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist {^u_tracker\.u_ts()\..*u_macro$} 1] \
    [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist {^u_tracker\.u_th()\..*u_macro$} 1]]
set tree_macros [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist {^u_tree_lanes\.(?:u_tr|g_macro\\?\[)(\d)\\?\]?\..*u_macro$} 5]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Descriptor row along the top edge, pins down into the centre band
set x $core_x0
foreach inst $descriptor_macros {
    place_macro_at $inst $x [expr {$core_y1 - [height_of $inst]}] R0
    set x [expr {$x + [width_of $inst] + $macro_row_gap}]
}
if {$x - $macro_row_gap > $core_x1} {
    error "the descriptor row needs [expr {$x - $macro_row_gap - $core_x0}] um, the core is $core_w um wide"
}

# Run list, merge table and tracker row along the bottom edge, pins up
set x $core_x0
foreach inst $bottom_macros {
    place_macro_at $inst $x $core_y0 MX
    set x [expr {$x + [width_of $inst] + $macro_row_gap}]
}

# Tree store column at the east end of the centre band
# TR0 and TR1, and TR2 and TR3, face each other across tree_pair_channel. Backs stand two halos apart, and what is left of the
# band's height is split between the channel above the bottom row and the one under the top row.
set band_y0 [expr {$core_y0 + [tcl::mathfunc::max {*}[lmap inst $bottom_macros {height_of $inst}]]}]
set band_y1 [expr {$core_y1 - [height_of [lindex $descriptor_macros 0]]}]
set tree_h [height_of [lindex $tree_macros 0]]
set tree_x [expr {$core_x1 - $io_column_width - [width_of [lindex $tree_macros 0]]}]
set below [lindex $bottom_macros end]
set spare [expr {$band_y1 - $core_y0 - [height_of $below] - 5 * $tree_h - 2 * $tree_pair_channel - 4 * $macro_halo}]
set tree_y0 [expr {$core_y0 + [height_of $below] + $spare / 2}]
if {$spare < 2 * $tree_channel} {
    error "the centre band leaves [format %.1f $spare] um for the channels around the tree store"
}
# Each one starts on a row boundary, since the legalizer rejects cells in a sliver under one micron beside a macro.
set y $tree_y0
foreach inst $tree_macros orient {MX R0 MX R0 MX} gap [list $tree_pair_channel [expr {2 * $macro_halo}] $tree_pair_channel [expr {2 * $macro_halo}] 0] {
    set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
    place_macro_at $inst $tree_x $y $orient
    set y [expr {$y + $tree_h + $gap}]
}

# Macro legality
set macros [concat $descriptor_macros $bottom_macros $tree_macros]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $core_x0 * $dbu || [$box yMin] < $core_y0 * $dbu || [$box xMax] > $core_x1 * $dbu || [$box yMax] > $core_y1 * $dbu} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set fence [$other getBBox]
        if {[$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax] && [$box yMin] < [$fence yMax] && [$fence yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    puts [format "macro %-40s %-32s %2s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [string map {R0 N MX FS} [$inst getOrient]] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Halos
# Each macro keeps macro_halo clear at its back here and at its sides where the rows are cut. The pin side stays open
# for the capture and driver registers.
proc block_box {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [expr {max(int($x0), [$core xMin])}]
    set y0 [expr {max(int($y0), [$core yMin])}]
    set x1 [expr {min(int($x1), [$core xMax])}]
    set y1 [expr {min(int($y1), [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} return
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
set halo [expr {$macro_halo * $dbu}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        block_box [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin]
    }
}

# Channel mouths
# Channels above and below each tree store macro may hold cells, but their ends are kept clear to avoid routing
# overflow where the buses leave them. The blockages are hard, because soft ones left 156 cells (50 of them flops)
# in the mouths after detailed placement.
set stack [concat [list $below] $tree_macros [list [lindex $descriptor_macros end]]]
set mouth [expr {$channel_mouth_depth * $dbu}]
set tree_box [[lindex $tree_macros 0] getBBox]
for {set i 0} {$i < [llength $stack] - 1} {incr i} {
    set lower [[lindex $stack $i] getBBox]
    set upper [[lindex $stack $i+1] getBBox]
    if {[$upper yMin] - [$lower yMax] <= 2 * $halo} continue
    foreach edge [list [$tree_box xMin] [$tree_box xMax]] {
        block_box [expr {$edge - $mouth}] [$lower yMax] [expr {$edge + $mouth}] [$upper yMin]
    }
}

# Rows
# Rows stop a halo short of each macro's sides, which also clears the narrow gaps inside the macro rows. Above and
# below, a row whose edge meets a macro goes too: the tree-store macros stand on row boundaries, and there the Metal1
# rail on that edge reached 0.22 um into the macro (M1.b and M1.e, and an LVS short to the macro's own Metal1, in
# full-3), and the macro's Nwell, drawn 0.225 um beyond its outline, met the cells' wells (NW and pSD markers).
# The clearance comes from the layouts. Rows stood 1 um clear in full-5, where the first row over TH's upper edge,
# whose NWell reaches the outline, put two sg13g2_buf_16 wells 1.05 um from it (NW.b1, 1.8 um).
set wells [exec klayout -zz -r flow/macro_wells.py -rd rules=$drc_rules_json \
    -rd cells=$kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    -rd macros=[join [lmap master $sram_masters {string cat $kit_ref/sg13g2_sram/gds/$master.gds}] " "]]
puts $wells
if {![regexp {clearance max ([0-9.]+)} $wells -> row_clearance] || $row_clearance <= 0} {
    error "no row clearance from the macros' layouts"
}
cut_rows -halo_width_x $macro_halo -halo_width_y $row_clearance -row_min_width 10

# Pins
# The pixel stream enters on the west edge and everything else uses the east edge, all within the centre band
set west {}
set east {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match pix_* [$bterm getName]]} {
        lappend west [$bterm getName]
    } else {
        lappend east [$bterm getName]
    }
}
set pin_y0 [expr {$band_y0 + $macro_halo}]
set pin_y1 [expr {$band_y1 - $macro_halo}]
set_io_pin_constraint -pin_names $west -region left:$pin_y0-$pin_y1
set_io_pin_constraint -pin_names $east -region right:$pin_y0-$pin_y1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $out/2_floorplan.odb
