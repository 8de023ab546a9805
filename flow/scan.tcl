# Scan chain stitching of lyssa_lpd

source flow/settings.tcl
source flow/fences.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_design_views
read_db $out/4_2_detail_place.odb
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock domains
# A clock pin is traced back through clock gates, buffers and inverters to its port
proc clock_port {net} {
    if {[info exists ::port_of_net($net)]} {
        return $::port_of_net($net)
    }
    set port ""
    set start $net
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} break
        set net [[$inst findITerm $input] getNet]
    }
    set ::port_of_net($start) $port
    return $port
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_clock_order} {
        error "[$inst getName] has its clock from '$clock', which is not a clock port"
    }
    set domain($inst) $clock
}

# Synchronizers
# Each first stage is followed in its chain by its own second stage, so that it feeds that flop and nothing else and
# never ends a chain
array set second_stage {}
array set is_second {}
foreach inst $flops {
    if {![regexp {^(.*\.u_sync[^.]*)\.stage(.*)$} [$inst getName] -> prefix suffix]} continue
    set next [$block findInst $prefix.q$suffix]
    if {$next eq "NULL" || [[$inst findITerm Q] getNet] ne [[$next findITerm D] getNet]} {
        error "[$inst getName] has no second stage at $prefix.q$suffix"
    }
    set second_stage($inst) $next
    set is_second($next) 1
}
puts "synchronizers: [array size second_stage] first stages"

# Chain regions
# Units are single flops or synchronizer pairs. The pixel domain comes first, the core domain follows from west to east
# and the AXI domain last, and the sequence is cut into chains of equal length, so every chain takes one stretch of
# the strip and only the first and last chains change domain.
set units {}
foreach clock $scan_clock_order {
    set members {}
    foreach inst $flops {
        if {$domain($inst) ne $clock || [info exists is_second($inst)]} continue
        lassign [centre $inst] x y
        set unit [expr {[info exists second_stage($inst)] ? [list $inst $second_stage($inst)] : [list $inst]}]
        lappend members [list $x $y $unit]
    }
    foreach member [lsort -integer -index 0 $members] {
        lappend units [lindex $member 2]
    }
}
set total [llength $flops]
set chains {}
set index 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set target [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
    set members {}
    while {[llength $members] < $target} {
        set unit [lindex $units $index]
        if {[llength $members] + [llength $unit] > $target} {
            # A pair would cross the cut: pull the next single flop forward instead
            for {set later [expr {$index + 1}]} {[llength [lindex $units $later]] != 1} {incr later} {}
            set units [linsert [lreplace $units $later $later] $index [lindex $units $later]]
            set unit [lindex $units $index]
        }
        lappend members {*}$unit
        incr index
    }
    lappend chains $members
}

# Nearest-neighbour order
# Within each chain, each domain's flops are ordered by the nearest unplaced unit, starting from the scan input's pin.
# Distance is Manhattan, except between two zones of the tree-store column, where a scan net has to go round the
# column's west end or through the I/O column east of it.
set column_boxes [fence_boxes]
set column_x0 [lindex $column_boxes 1 1]
set column_x1 [lindex $column_boxes 1 3]
set column_cuts [lmap box $column_boxes {lindex $box 2}]
set column_east [[$block getCoreArea] xMax]

proc column_zone {x y} {
    if {$x < $::column_x0 || $x >= $::column_x1} {
        return -1
    }
    set zone 0
    foreach cut $::column_cuts {
        if {$y >= $cut} {
            incr zone
        }
    }
    return $zone
}

proc nearest_order {units x y} {
    set xs {}
    set ys {}
    set zs {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] ux uy
        lappend xs $ux
        lappend ys $uy
        lappend zs [column_zone $ux $uy]
    }
    set x0 $::column_x0
    set x1 $::column_east
    set order {}
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set i 0
        set z [column_zone $x $y]
        foreach ux $xs uy $ys uz $zs {
            if {$uz >= 0 && $z >= 0 && $uz != $z} {
                set distance [expr {abs($uy - $y) + min($ux + $x - 2 * $x0, 2 * $x1 - $ux - $x)}]
            } else {
                set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            }
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
            incr i
        }
        set unit [lindex $units $best]
        lappend order {*}$unit
        lassign [centre [lindex $unit end]] x y
        set units [lreplace $units $best $best]
        set xs [lreplace $xs $best $best]
        set ys [lreplace $ys $best $best]
        set zs [lreplace $zs $best $best]
    }
    return $order
}

set ordered {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set parts {}
    foreach clock $scan_clock_order {
        set group {}
        foreach inst [lindex $chains $chain] {
            if {$domain($inst) ne $clock || [info exists is_second($inst)]} continue
            lappend group [expr {[info exists second_stage($inst)] ? [list $inst $second_stage($inst)] : [list $inst]}]
        }
        if {[llength $group]} {
            dict set parts $clock $group
        }
    }

    # The scan ports are timed against scan_port_clock, so a chain that also holds another domain starts and ends in
    # that clock's flops, with the other domains in the middle. A port path into another domain would fall under the
    # crossing's bound, which the port's budget alone already exceeds.
    set order {}
    if {[dict exists $parts $scan_port_clock] && [dict size $parts] > 1} {
        set own [nearest_order [dict get $parts $scan_port_clock] $x $y]
        set half [expr {[llength $own] / 2}]
        if {[info exists second_stage([lindex $own $half-1])]} {
            incr half
        }
        set order [lrange $own 0 $half-1]
        lassign [centre [lindex $order end]] x y
        dict for {clock group} $parts {
            if {$clock eq $scan_port_clock} continue
            set part [nearest_order $group $x $y]
            lappend order {*}$part
            lassign [centre [lindex $part end]] x y
        }
        lappend order {*}[lrange $own $half end]
    } else {
        dict for {clock group} $parts {
            set part [nearest_order $group $x $y]
            lappend order {*}$part
            lassign [centre [lindex $part end]] x y
        }
    }
    lappend ordered $order
}

# Stitching
# Each SCD takes the previous flop's Q. Where the domain changes, a lockup latch that is open while the launching
# clock is low holds the bit for half a shift cycle, so that skew between the two trees cannot cause a hold miss.
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockups {}
set chain_file [open $out/scan_chains.txt w]
puts $chain_file "# chain position instance clock; a lockup line stands between the two flops that it joins"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $ordered $chain]
    set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
    puts $chain_file "chain $chain length [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    set previous ""
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] has its SCD connected already"
        }
        if {$previous eq ""} {
            $scan_input connect $in_net
        } elseif {$domain($previous) eq $domain($inst)} {
            $scan_input connect [output_net $previous]
        } else {
            set name lockup_$chain\_[llength $lockups]
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm D] connect [output_net $previous]
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm Q] connect $latch_net
            $scan_input connect $latch_net
            lassign [centre $previous] x0 y0
            lassign [centre $inst] x1 y1
            place_near $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            place_near $tie [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            lappend lockups $latch
            puts $chain_file "$chain lockup $name $domain($previous)"
        }
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            error "[$inst getName] has no scan enable"
        }
        puts $chain_file "$chain $position [$inst getName] $domain($inst)"
        incr position
        set previous $inst
    }

    # The RTL ties scan_out low, and the tie cell gives way to the chain's last flop, gated by test_mode. Outside test
    # the port then stays low as in the RTL, and is never unknown after reset, whatever the last flop holds.
    set port [$block findBTerm scan_out\[$chain\]]
    set old_net [$port getNet]
    foreach iterm [$old_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne [lindex $tie_low 0]} {
            error "scan_out\[$chain\] has a load or driver other than its tie cell: [[$iterm getInst] getName]"
        }
        odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
    odb::dbNet_destroy $old_net
    set last_net [output_net $previous]
    if {[llength [$last_net getBTerms]]} {
        error "[$previous getName] drives a port already"
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] scan_out_gate_$chain]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $last_net
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm X] connect $gated_net
    $port connect $gated_net
    set box [$port getBBox]
    place_near $gate [expr {[$box xMin] - 20 * $dbu}] [$box yMin]
    puts [format "chain %d: %d flops, %d lockup latches, from %s to %s" $chain [llength $order] \
        [llength [lsearch -all -glob [lmap latch $lockups {$latch getName}] lockup_$chain\_*]] [[lindex $order 0] getName] [$previous getName]]
}
close $chain_file

# Port buffers
# Every switching port gets a buffer, test_mode included, which the functional case analysis would make buffer_ports skip
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Legal placement and long scan nets
set_parasitics_model
# Repair buffers that land over the tree-store macros find their nearest legal site outside the fences beyond
# the legalizer's default reach of 500 sites
legalize
estimate_parasitics -placement
repair_design
legalize
check_placement -verbose
global_connect
check_supply_pins

puts "scan: [llength $flops] flops in $scan_chain_count chains, [llength $lockups] lockup latches"
report_cell_count
report_column_crossings $out/reports/scan_crossings.txt
write_db $out/5_scan.odb
write_verilog $out/5_scan.v
