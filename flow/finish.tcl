# Filler cells, metal fill and hand-off views of lyssa_lpd

source flow/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_design_views
read_db $out/9_fix_hold.odb
set block [ord::get_db_block]

# Filler cells
# Decap is placed before routing, so only plain filler cells close the rows here. The fences have done their work
# and go first, so that filler cells close the rows inside them too.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supply_pins

# Metal fill
density_fill -rules $metal_fill_rules
write_db $out/final.odb
write_def $out/final.def

# Netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {fill|decap} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/final.v

# GDS
# The technology file names the LEFs by absolute path, so that KLayout finds them whatever the DEF's folder
set template [open $gds_layer_file]
set technology [read $template]
close $template
set lefs [list $tech_lef $stdcell_lef]
foreach master $sram_masters {
    lappend lefs $kit_ref/sg13g2_sram/lef/$master.lef
}
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $lefs {string cat "<lef-files>$lef</lef-files>"}] ""] technology
regsub {<map-file>.*?</map-file>} $technology "<map-file>$gds_layer_map</map-file>" technology
set file [open $out/final.lyt w]
puts -nonewline $file $technology
close $file
set cells [list $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    lappend cells $kit_ref/sg13g2_sram/gds/$master.gds
}
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=lyssa_lpd -rd in_def=$out/final.def -rd in_files=[join $cells " "] -rd seal_file= \
    -rd out_file=$out/final_merged.gds -rd tech_file=$out/final.lyt -rd layer_map=$gds_layer_map \
    -r $gds_merge_script >@ stdout 2>@ stderr

# Activ and GatPoly fill
# Filler cells hold neither layer and the SRAMs cover much of the die, so Activ would miss its global density of 35%
exec klayout -zz -r flow/fill_front.py -rd in=$out/final_merged.gds -rd out=$out/final_front.gds >@ stdout 2>@ stderr

# Metal fill in the rows
exec klayout -zz -r flow/fill_metal.py -rd in=$out/final_front.gds -rd out=$out/final.gds >@ stdout 2>@ stderr

# Power sources for sign-off
# The chip's TopMetal2 straps feed each rail at five taps on the strip's centreline. Each tap lands on the rail's
# TopMetal1 strap nearest to its place along the strip.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
set draft [open $out/signoff_power_draft.toml w]
puts $draft "\[power\]"
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" && [$shape yMin] <= $centre && [$shape yMax] >= $centre} {
                lappend straps [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    if {![llength $straps]} {
        error "$name has no TopMetal1 strap across the centreline"
    }
    set points {}
    foreach share {0.1 0.3 0.5 0.7 0.9} {
        set target [expr {[$die xMin] + $share * [$die dx]}]
        set best [lindex $straps 0]
        foreach strap $straps {
            if {abs($strap - $target) < abs($best - $target)} {
                set best $strap
            }
        }
        lappend points [format {["TopMetal1", %.3f, %.3f]} [expr {$best / double($dbu)}] [expr {$centre / double($dbu)}]]
    }
    puts $draft "sources.$name = \[[join $points {, }]\]"
}
close $draft

report_cell_count
