# Hand-off views of lyssa_lpd, one kind (and corner or mode) per session

source flow/settings.tcl
source flow/parasitics.tcl
set out $::env(VIEWS_DIR)
set view $::env(VIEW)
if {$view ni {spef lef netlist liberty sdc}} {
    error "unknown view $view"
}
set_thread_count $::env(THREADS)
file mkdir $out

# Parasitics
# One SPEF for each RC corner: maximum RC for the slow corner, nominal for typical and minimum RC for fast
# (flow/parasitics.tcl)
if {$view eq "spef"} {
    read_db $::env(DATABASE)
    write_corner_spefs $out/lyssa_lpd {slow typical fast}
}

# Abstract
# The bloated obstruction also covers TopMetal1, where the supply straps are the only shapes and stand as pins. It is
# taken out, so that the chip's TopMetal2 straps can drop vias onto the straps.
if {$view eq "lef"} {
    read_db $::env(DATABASE)
    write_abstract_lef -bloat_occupied_layers $out/lyssa_lpd.lef.raw
    set file [open $out/lyssa_lpd.lef.raw]
    set text [read $file]
    close $file
    if {![regexp -indices {\n\s*OBS\s*\n} $text obstructions]} {
        error "no obstructions in the abstract"
    }
    set pins [string range $text 0 [lindex $obstructions 1]]
    set rest [string range $text [expr {[lindex $obstructions 1] + 1}] end]
    regsub {\s*LAYER TopMetal1 ;(\s*RECT[^;]*;)*} $rest {} rest
    set file [open $out/lyssa_lpd.lef w]
    puts -nonewline $file $pins$rest
    close $file
    file delete $out/lyssa_lpd.lef.raw
}

# Netlists
# Filler cells hold no devices and leave both netlists. Decap stays in the one with supply pins, for LVS.
if {$view eq "netlist"} {
    read_db $::env(DATABASE)
    set filler {}
    set decap {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match *fill* [$master getName]]} {
                lappend filler [$master getName]
            } elseif {[string match *decap* [$master getName]]} {
                lappend decap [$master getName]
            }
        }
    }
    write_verilog -remove_cells [concat $filler $decap] $out/lyssa_lpd.v
    write_verilog -include_pwr_gnd -remove_cells $filler $out/lyssa_lpd_power.v
}

# Timing model
# Each corner runs in a session of its own, because with several corners loaded write_timing_model takes the fast
# model's delays from the slow corner. MODEL_SDC holds the functional constraints without drivers and loads.
if {$view eq "liberty"} {
    set corner $::env(CORNER)
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach master $sram_masters {
        read_lef $kit_ref/sg13g2_sram/lef/$master.lef
    }
    foreach lib [kit_liberty $corner] {
        read_liberty $lib
    }
    read_db $::env(DATABASE)
    read_spef $out/lyssa_lpd_[rc_corner $corner].spef
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name lyssa_lpd_$corner -cell_name lyssa_lpd $out/lyssa_lpd_$corner.lib
}

# Constraints of one mode, as read at the slow and fast corners with extracted parasitics
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_corner_views
    read_db $::env(DATABASE)
    foreach corner [dict keys $repair_corners] {
        read_spef -corner $corner $out/lyssa_lpd_$corner.spef
    }
    set ::clock_tree_built 1
    foreach file [split $::env(MODE_SDC)] {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/lyssa_lpd_$mode.sdc
}
