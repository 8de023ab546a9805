# Geometry of a lyssa_lpd database for the floorplan picture

set database $::env(DATABASE)
if {![file isfile $database] || ![file readable $database]} {
    puts "FAIL: cannot read the database $database"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "FAIL: $database is not a readable database: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GEOMETRY) w]

proc box_of {shape} {
    lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        format %.3f [expr {$value / double($::dbu)}]
    }
}

proc plain {name} { string map {\\ {}} $name }

# Unit of a cell
# The unit is the first level of the flat name, one of the top's u_ instances. Synthesis leaves most logic cells with
# a bare number, and those take the unit that most of their nets name.
proc unit_of {inst} {
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
        return [plain $unit]
    }
    set votes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^(u_[^.]+)\.} [$net getName] -> unit]} {
            dict incr votes [plain $unit]
        }
    }
    set best -
    set most 0
    dict for {unit count} $votes {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# Outline
puts $out "die [box_of [$block getDieArea]]"
puts $out "core [box_of [$block getCoreArea]]"

# Macros and cells
# Filler and decap cells stay out, as in the utilization figure
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [plain [$inst getName]] [$master getName] [box_of [$inst getBBox]]"
    } elseif {[$inst isPlaced] && ![regexp {fill|decap} [$master getName]]} {
        puts $out "cell [unit_of $inst] [box_of [$inst getBBox]]"
    }
}

# Straps
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal5 TopMetal1}} {
                puts $out "strap $name [[$shape getTechLayer] getName] [box_of $shape]"
            }
        }
    }
}

# Pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $out "pin [plain [$bterm getName]] [box_of $shape]"
        }
    }
}

close $out
