# Hand-off views of lyssa_lpd read back, and the timing models held to the block's own timing

source flow/settings.tcl
source flow/parasitics.tcl
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift mbist}
# Largest difference of a model arc from the block's own path (ns)
set tolerance 0.020
# Output load of the functional constraints (pF)
set output_load 0.020
set failures 0

proc verdict {passed text} {
    if {$passed} {
        puts "PASS: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_views: $::failures failed"
        exit 1
    }
    puts "check_views: all passed"
    exit 0
}

# Ports of the netlist's top module, as {direction range name}
proc netlist_ports {netlist} {
    set file [open $netlist]
    set ports {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*endmodule} $line]} {
            break
        }
    }
    close $file
    return $ports
}

# The two arcs of each corner: res_tdata[0] from core_clk, and the setup of pix_tdata[0] to pix_clk. Both sides give
# the clock-to-output delay at output_load, and the setup time as data delay less capture clock latency plus the
# flop's setup.
proc arc_figures {} {
    set figures {}
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to [get_ports {res_tdata[0]}] -path_delay max]
        if {[llength $ends] != 1} {
            error "no path to res_tdata\[0\] ($edge)"
        }
        dict set figures "res_tdata\[0\] from core_clk $edge" [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]

        set ends [find_timing_paths -${edge}_from [get_ports {pix_tdata[0]}] -path_delay max]
        if {[llength $ends] != 1} {
            error "no path from pix_tdata\[0\] ($edge)"
        }
        set end [lindex $ends 0]
        set input [get_property [lindex [get_property $end points] 0] arrival]
        set setup [expr {[$end data_arrival_time] * 1e9 - $input - [$end target_clk_delay] * 1e9 + [$end margin] * 1e9}]
        dict set figures "pix_tdata\[0\] setup to pix_clk $edge" $setup
    }
    return $figures
}

set check $::env(CHECK)

# Broken copies for the self-test: the LEF without the pin res_tdata[0], or that pin's clock-to-output rise arc
# 0.1 ns later
if {$check eq "break"} {
    set file [open $::env(IN)]
    set lines [split [read -nonewline $file] \n]
    close $file
    set kept {}
    set inside 0
    set arc 0
    set changed 0
    foreach line $lines {
        if {$::env(BREAK) eq "pin"} {
            if {[string trim $line] eq "PIN res_tdata\[0\]"} {
                set inside 1
            }
            if {!$inside} {
                lappend kept $line
            } elseif {[string trim $line] eq "END res_tdata\[0\]"} {
                set inside 0
                incr changed
            }
            continue
        }
        if {[string trim $line] eq "pin(\"res_tdata\[0\]\") \{"} {
            set inside 1
        } elseif {$inside && [regexp {^\s*cell_rise\(} $line]} {
            set arc 1
        } elseif {$arc && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            set shifted [lmap value [split $values ,] {format %.5f [expr {$value + 0.1}]}]
            set line $head[join $shifted ,]$tail
            set arc 0
            set inside 0
            incr changed
        }
        lappend kept $line
    }
    if {$changed != 1} {
        error "nothing to break in $::env(IN)"
    }
    set file [open $::env(OUT) w]
    puts $file [join $kept \n]
    close $file
    exit 0
}

set views $::env(VIEWS)

# Block timing at one corner
# write_timing_model leaves out the SDC's derates, so the block is timed here without them too. The load goes on
# before the constraints, whose port budgets time the design, because OpenSTA misses a load set after that until the
# SPEF is read again.
if {$check eq "block"} {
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
    read_spef $views/lyssa_lpd_[rc_corner $corner].spef
    set_load $output_load [all_outputs]
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set file [open $::env(FIGURES) w]
    dict for {arc value} [arc_figures] {
        puts $file [list $arc $value]
        puts [format "block %s %s: %.4f ns" $corner $arc $value]
    }
    close $file
    exit 0
}

# Timing model of one corner in OpenSTA
# The model stands alone under a wrapper with the netlist's ports. Its clocks are propagated, because on an ideal
# clock OpenSTA takes the model's clock tree delay off the clock-to-output arcs.
if {$check eq "model"} {
    set corner $::env(CORNER)
    set library $views/lyssa_lpd_$corner.lib
    if {![file exists $library]} {
        verdict 0 "$corner: no timing model $library"
        finish
    }
    read_liberty $library
    set model [get_lib_cells -quiet lyssa_lpd_$corner/lyssa_lpd]
    verdict [expr {[llength $model] == 1}] "$corner: library lyssa_lpd_$corner holds cell lyssa_lpd"
    if {![llength $model]} {
        finish
    }

    set conditions {slow_1p08V_125C {1.08 125} typ_1p20V_25C {1.2 25} fast_1p32V_m40C {1.32 -40}}
    lassign [dict get $conditions $corner] voltage temperature
    set file [open $library]
    set text [read $file]
    close $file
    set nominal [expr {[regexp {nom_voltage\s*:\s*([-\d.]+)} $text -> found_voltage]
        && [regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> found_temperature]}]
    verdict [expr {$nominal && abs($found_voltage - $voltage) < 1e-3 && abs($found_temperature - $temperature) < 1e-3}] \
        "$corner: model at $voltage V and $temperature C"

    set wrapper $::env(WORK)/wrapper_$corner.v
    set file [open $wrapper w]
    set ports [netlist_ports $views/lyssa_lpd.v]
    puts $file "module check_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  lyssa_lpd block ([join [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design check_top

    create_clock -name core_clk -period 8.333 [get_ports core_clk]
    create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
    set_propagated_clock [all_clocks]
    set_load $output_load [get_ports {res_tdata[0]}]
    set_output_delay 0 -clock core_clk [get_ports {res_tdata[0]}]
    set_input_delay 0 -clock pix_clk [get_ports {pix_tdata[0]}]

    set file [open $::env(FIGURES)]
    set block [read $file]
    close $file
    if {[catch {arc_figures} model_figures]} {
        verdict 0 "$corner: $model_figures"
        finish
    }
    foreach {arc value} $block {
        if {![dict exists $model_figures $arc]} {
            verdict 0 "$corner $arc: not in the model"
            continue
        }
        set figure [dict get $model_figures $arc]
        verdict [expr {abs($figure - $value) <= $tolerance}] [format "%s %s: model %.4f ns, block %.4f ns, difference %.4f ns" \
            $corner $arc $figure $value [expr {$figure - $value}]]
    }
    finish
}

# Constraints of one mode on the netlist
# A name that matches nothing shows as an STA warning, which make finds in the log
if {$check eq "sdc"} {
    set mode $::env(MODE)
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach master $sram_masters {
        read_lef $kit_ref/sg13g2_sram/lef/$master.lef
    }
    foreach lib [kit_liberty $timing_corner] {
        read_liberty $lib
    }
    read_verilog $views/lyssa_lpd.v
    link_design lyssa_lpd
    set read [expr {![catch {read_sdc $views/lyssa_lpd_$mode.sdc} message]}]
    verdict $read "lyssa_lpd_$mode.sdc reads[expr {$read ? {} : ": $message"}]"
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    verdict [expr {$clocks eq {axi_clk core_clk pix_clk}}] "lyssa_lpd_$mode.sdc defines the clocks $clocks"
    finish
}

if {$check ne "views"} {
    error "unknown check $check"
}

# Files of the hand-off
foreach name [concat lyssa_lpd.gds lyssa_lpd.lef lyssa_lpd.v lyssa_lpd_power.v \
    [lmap corner {slow typical fast} {string cat lyssa_lpd_ $corner .spef}] [lmap corner $corners {string cat lyssa_lpd_ $corner .lib}] [lmap mode $modes {string cat lyssa_lpd_ $mode .sdc}]] {
    verdict [expr {[file exists $views/$name] && [file size $views/$name] > 0}] "view $name is there"
}

# Netlist
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach lib [kit_liberty $timing_corner] {
    read_liberty $lib
}
set linked [expr {![catch {read_verilog $views/lyssa_lpd.v; link_design lyssa_lpd} message]}]
verdict $linked "netlist lyssa_lpd.v links[expr {$linked ? {} : ": $message"}]"
if {!$linked} {
    finish
}
set block [ord::get_db_block]
set file [open $views/lyssa_lpd_power.v]
set power [read $file]
close $file
verdict [expr {[regexp {\.VDD\(VDD\)} $power] && [regexp {\.VSS\(VSS\)} $power]}] "lyssa_lpd_power.v connects VDD and VSS"

# Abstract against the netlist and the GDS
read_lef $views/lyssa_lpd.lef
set macro ""
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            if {[$master getName] ni $sram_masters} {
                set macro $master
            }
        }
    }
}
verdict [expr {$macro ne "" && [$macro getName] eq [$block getName]}] "LEF macro is [$block getName]"
if {$macro eq ""} {
    finish
}
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$macro getWidth] / double($dbu)}]
set height [expr {[$macro getHeight] / double($dbu)}]

set gds [exec $::env(PYTHON_EXE) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, box.left, box.bottom, box.right, box.top)
} $views/lyssa_lpd.gds]
set tops [split [string trim $gds] \n]
verdict [expr {[llength $tops] == 1}] "GDS has one top cell ([llength $tops])"
lassign [lindex $tops 0] top left bottom right upper
verdict [expr {$top eq [$macro getName]}] "GDS top cell $top is the LEF macro [$macro getName]"
verdict [expr {abs($left) < 1e-3 && abs($bottom) < 1e-3 && abs($right - $width) < 1e-3 && abs($upper - $height) < 1e-3}] \
    "GDS top cell spans $left $bottom $right $upper um, LEF macro $width by $height um"

set pins {}
foreach mterm [$macro getMTerms] {
    dict set pins [$mterm getName] $mterm
}
set missing {}
set wrong {}
set off_edge {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend missing $name
        continue
    }
    set mterm [dict get $pins $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend wrong $name
    }
    set edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$macro getWidth] || [$box yMax] == [$macro getHeight]} {
                set edge 1
            }
        }
    }
    if {!$edge} {
        lappend off_edge $name
    }
    dict unset pins $name
}
verdict [expr {![llength $missing]}] "every netlist port is a LEF pin (missing [llength $missing]: [lrange $missing 0 4])"
verdict [expr {![llength $wrong]}] "LEF pins have the netlist's directions (differing [llength $wrong]: [lrange $wrong 0 4])"
verdict [expr {![llength $off_edge]}] "signal pins touch the macro's edge (inside [llength $off_edge]: [lrange $off_edge 0 4])"

foreach supply {VDD VSS} {
    set straps 0
    if {[dict exists $pins $supply]} {
        set mterm [dict get $pins $supply]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr straps
                }
            }
        }
        dict unset pins $supply
    }
    verdict [expr {$straps > 0}] "LEF pin $supply has $straps TopMetal1 straps"
}
verdict [expr {![dict size $pins]}] "LEF has no pin beyond the netlist's ports and supplies ([dict keys $pins])"

set layers {}
foreach box [$macro getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
    }
}
set layers [lsort [dict keys $layers]]
verdict [expr {$layers eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] "LEF obstructions on $layers"

# Parasitics against the netlist's nets, in each RC corner's SPEF
foreach spef_corner {slow typical fast} {
    set file [open $views/lyssa_lpd_$spef_corner.spef]
    set names {}
    set extracted {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
            dict set names *$index [regsub -all {\\(.)} $name {\1}]
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            dict set extracted [regsub -all {\\(.)} $net {\1}] 1
        }
    }
    close $file
    set loaded 0
    set absent {}
    foreach net [$block getNets] {
        set load 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set load 1
            }
        }
        if {!$load} continue
        incr loaded
        set name [regsub -all {\\(.)} [$net getName] {\1}]
        if {![dict exists $extracted $name]} {
            lappend absent $name
        }
    }
    verdict [expr {$loaded > 0 && ![llength $absent]}] \
        "$spef_corner SPEF holds every one of the netlist's $loaded nets with a load ([dict size $extracted] D_NETs, absent [llength $absent]: [lrange $absent 0 4])"
}

finish
