# Pin table of lyssa_lpd for the integration notes (openroad -exit -no_init scripts/pin_table.tcl)

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "doc/pins.rst"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc interface_of {name} {
    switch -regexp -- $name {
        {_clk$} - {_rst_n$} { return "clocks and resets" }
        {^pix_t} { return "pixel stream" }
        {^res_t} { return "result stream" }
        {^axil_} { return "AXI4-Lite" }
        {^(test_mode|scan_en|scan_in|scan_out|mbist_)} { return "test" }
    }
    error "pin $name belongs to no interface"
}

proc edge_of {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    error "a pin at ([um [$box xMin]], [um [$box yMin]]) is on no edge of the die"
}

# Signal pins: {edge interface} -> {base index x y layer}
set groups {}
set sizes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes, expected one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set base $name
        set index -1
    }
    dict lappend groups [list [edge_of $box] [interface_of $name]] [list $base $index $x $y [[$box getTechLayer] getName]]
    dict set sizes "[um [expr {[$box xMax] - [$box xMin]}]] by [um [expr {[$box yMax] - [$box yMin]}]]" 1
}

# Rows of one group. Consecutive bits of a bus on one layer and one line, with a constant step, share a row.
proc group_rows {pins} {
    set rows {}
    set pins [lsort -command {apply {{a b} {
        set order [string compare [lindex $a 0] [lindex $b 0]]
        expr {$order != 0 ? $order : [lindex $a 1] - [lindex $b 1]}
    }}} $pins]
    set count [llength $pins]
    set i 0
    while {$i < $count} {
        lassign [lindex $pins $i] base index x y layer
        set last $i
        if {$index >= 0 && $i + 2 < $count} {
            lassign [lindex $pins $i+1] base1 index1 x1 y1 layer1
            set dx [expr {$x1 - $x}]
            set dy [expr {$y1 - $y}]
            if {($dx == 0) != ($dy == 0)} {
                while {$last + 1 < $count} {
                    lassign [lindex $pins $last] - index0 x0 y0 -
                    lassign [lindex $pins $last+1] base2 index2 x2 y2 layer2
                    if {$base2 ne $base || $index2 != $index0 + 1 || $layer2 ne $layer
                            || $x2 - $x0 != $dx || $y2 - $y0 != $dy} break
                    incr last
                }
            }
        }
        if {$last - $i >= 2} {
            lassign [lindex $pins $last] - last_index last_x last_y -
            set xs [um $x]
            set ys [um $y]
            if {$dx != 0} {
                set xs "[um $x] to [um $last_x]"
            } else {
                set ys "[um $y] to [um $last_y]"
            }
            set pitch [um [expr {abs($dx + $dy)}]]
            lappend rows [list "$base\[$index\] to \[$last_index\]" $xs $ys $pitch $layer]
            set i [expr {$last + 1}]
        } else {
            set label [expr {$index >= 0 ? "$base\[$index\]" : $base}]
            lappend rows [list $label [um $x] [um $y] "" $layer]
            incr i
        }
    }
    return $rows
}

proc simple_table {title header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] "  "]"
    set lines [list ".. table:: $title" "" $rule]
    foreach row [concat [list $header] [list rule] $rows [list rule]] {
        if {$row eq "rule"} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright "   [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]"]
    }
    return [join $lines \n]
}

set text {}
set source [expr {[info exists ::env(RUN)] ? "$database of run $::env(RUN)" : $database}]
lappend text ".. Written by scripts/pin_table.tcl from $source, not to be edited by hand."
lappend text ""
if {[dict size $sizes] != 1} {
    error "signal pins come in [dict size $sizes] sizes: [dict keys $sizes]"
}
lappend text "Every signal pin is a [lindex [dict keys $sizes] 0] um shape at the die's edge, and its position is the centre of that\nshape, in um from the die's lower left corner."

# Signal tables, by edge and interface
set header {Pin x y Pitch Layer}
foreach edge {west east north south} {
    foreach interface {"pixel stream" "clocks and resets" "result stream" "AXI4-Lite" "test"} {
        set key [list $edge $interface]
        if {![dict exists $groups $key]} continue
        set pins [dict get $groups $key]
        set title "[string totitle $edge] edge, $interface ([llength $pins] pins)"
        lappend text "" [simple_table $title $header [group_rows [dict get $groups $key]]]
    }
}

# Supply straps
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set i 0
    while {$i < [llength $straps]} {
        lassign [lindex $straps $i] x0 x1 y0 y1 layer
        set last $i
        set step ""
        while {$last + 1 < [llength $straps]} {
            lassign [lindex $straps $last] a0 a1 - - -
            lassign [lindex $straps $last+1] b0 b1 c0 c1 layer2
            set gap [expr {$b0 - $a0}]
            if {$layer2 ne $layer || $b1 - $b0 != $x1 - $x0 || ($step ne "" && $gap != $step)} break
            set step $gap
            incr last
        }
        set centre [expr {($x0 + $x1) / 2}]
        lassign [lindex $straps $last] l0 l1 - - -
        set last_centre [expr {($l0 + $l1) / 2}]
        set ys [lsort -integer [concat {*}[lmap strap [lrange $straps $i $last] {lrange $strap 2 3}]]]
        set xs [um $centre]
        set pitch ""
        if {$last > $i} {
            set xs "[um $centre] to [um $last_centre]"
            set pitch [um $step]
        }
        lappend rows [list [$bterm getName] [expr {$last - $i + 1}] [um [expr {$x1 - $x0}]] $xs $pitch \
            "[um [lindex $ys 0]] to [um [lindex $ys end]]" $layer]
        set i [expr {$last + 1}]
    }
}
if {![llength $rows]} {
    error "the supply ports have no straps in $database"
}
lappend text "" [simple_table "Supply straps, north to south" {Net Straps Width x Pitch y Layer} $rows]

set file [open $output w]
puts $file [join $text \n]
close $file
puts "pin table: [expr {[llength [$block getBTerms]]}] ports written to $output"
