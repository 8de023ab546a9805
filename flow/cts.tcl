# Clock tree, SRAM clock taps and timing repair of lyssa_lpd

source flow/settings.tcl
source flow/fences.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

read_corner_views
read_db $out/5_scan.odb
read_repair_constraints
set_parasitics_model
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# They leave the tree builder's sinks here and are hung on an early tap once the tree exists
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            if {[[$iterm getNet] getName] ne "core_clk"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is clocked by [[$iterm getNet] getName], not core_clk"
            }
            dict lappend macro_clock_pins $inst $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [dict size $macro_clock_pins] SRAMs off the tree"

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock fanout
# The tree builder leaves some root nets of small gated trees at 16 or 32 sinks. Their sinks are split by position
# into groups of at most clock_fanout_limit, each behind its own buffer.
proc clock_nets_over {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} continue
        if {[sta::is_clock [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]} {
            lappend over $net
        }
    }
    return $over
}

set split 0
foreach net [clock_nets_over $clock_fanout_limit] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
    if {$groups > $clock_fanout_limit} {
        error "[$net getName] has [llength $loads] clock sinks, more than two levels of $clock_fanout_limit"
    }
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $clock_fanout_limit}] [expr {($group + 1) * $clock_fanout_limit - 1}]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_split_buffer] clock_split_$split]
        set branch [odb::dbNet_create $block clock_split_branch_$split]
        $branch setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $branch
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr split
    }
}
puts "clock fanout: $split buffers added"

# Long clock nets
# The tree builder puts repeaters only on its own branches. Its leaf buffers sit by their sinks, up to 2 mm from the
# net that drives them, and the small gated trees' leaf nets span up to 1.8 mm (over 1.3 ns of slew at slow on
# placement estimates in a scratch run). Each net with a load slower than clock_repeat_slew has its loads split by
# position into groups within clock_repeat_span, and each group farther than clock_repeat_step from the driver gets
# a chain of buffers toward it, one every clock_repeat_step, the last at the group's centre (before its single load
# when the group has one). A net driven by anything but a
# clock_repeat_buffer gets one beside its driver first.
set repeaters 0
set repeat_master [[ord::get_db] findMaster $clock_repeat_buffer]
for {set round 0} {$round < $clock_repeat_rounds} {incr round} {
    estimate_parasitics -placement
    set slow [slow_clock_nets $clock_repeat_slew]
    puts "long clock nets, round $round: [llength $slow] nets with a clock pin over $clock_repeat_slew ns at slow"
    if {![llength $slow]} break
    foreach net $slow {
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_x $x
                set driver_y $y
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list $x $y $iterm]
            }
        }
        # A clock gate or a smaller buffer first gets a repeater beside it that takes over its whole net, since the
        # gates' sg13g2_slgcp_1 drove root buffers 850 um away across the tree-store column with 0.9 ns of slew. Its
        # loads are grouped in the same round: in full-17, 20 repeaters that took over a net in the last round were
        # left 790 to 880 um from their single loads.
        if {[[[$driver getInst] getMaster] getName] ne $clock_repeat_buffer} {
            set buffer [odb::dbInst_create $block $repeat_master clock_repeat_$repeaters]
            set branch [odb::dbNet_create $block clock_repeat_net_$repeaters]
            $branch setSigType CLOCK
            foreach load $loads {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation $driver_x $driver_y
            $buffer setPlacementStatus PLACED
            incr repeaters
            set net $branch
        }
        foreach group [clock_load_groups $loads [expr {$clock_repeat_span * $dbu}]] {
            set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
            set count [expr {int(ceil($distance / $clock_repeat_step))}]
            if {[llength $group] == 1} {
                incr count -1
            }
            if {$distance <= $clock_repeat_step || $count < 1} continue
            set steps [expr {[llength $group] == 1 ? $count + 1 : $count}]
            set from $net
            for {set step 1} {$step <= $count} {incr step} {
                set buffer [odb::dbInst_create $block $repeat_master clock_repeat_$repeaters]
                set branch [odb::dbNet_create $block clock_repeat_net_$repeaters]
                $branch setSigType CLOCK
                [$buffer findITerm A] connect $from
                [$buffer findITerm X] connect $branch
                $buffer setLocation [expr {int($driver_x + ($centre_x - $driver_x) * $step / double($steps))}] \
                    [expr {int($driver_y + ($centre_y - $driver_y) * $step / double($steps))}]
                $buffer setPlacementStatus PLACED
                set from $branch
                incr repeaters
            }
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $from
            }
        }
    }
    # Repeaters that land over the tree-store column move to its sides, so each round judges legal positions
    legalize
}
puts "long clock nets: $repeaters repeaters added"
estimate_parasitics -placement
# Repair buffers that land over the tree-store macros find their nearest legal site outside the fences beyond
# the legalizer's default reach of 500 sites
legalize
write_db $out/6_1_tree.odb

# axi_clk against core_clk
# Both are timed together, but the tree builder balances each clock alone, and the smaller axi_clk tree comes out
# earlier. A chain of buffers at its port makes up the difference at the slow corner.
set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement
proc clock_mean {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means $corner] * 1e9}]
}
# A second round corrects the count with the step delay that the first one measured.
set port [$block findBTerm axi_clk]
set box [$port getBBox]
set step_delay $axi_delay_step
set steps 0
foreach round {estimate measured} {
    set start [clock_mean axi_clk slow]
    set difference [expr {[clock_mean core_clk slow] - $start}]
    set count [expr {max(0, int(round($difference / $step_delay)))}]
    set root [$port getNet]
    set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net $root
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $axi_delay_buffer] axi_clk_delay_$steps]
        set next [odb::dbNet_create $block axi_clk_delayed_$steps]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        $buffer setLocation [expr {[$box xMin] - 40 * $dbu}] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net $next
        incr steps
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    legalize
    estimate_parasitics -placement
    if {$count} {
        set step_delay [expr {([clock_mean axi_clk slow] - $start) / $count}]
    }
}
puts [format "axi_clk: %d delay buffers, means now core_clk %.3f and axi_clk %.3f ns at slow, %.3f and %.3f at fast" \
    $steps [clock_mean core_clk slow] [clock_mean axi_clk slow] [clock_mean core_clk fast] [clock_mean axi_clk fast]]

set over [clock_nets_over $clock_fanout_limit]
puts "clock nets over a fanout of $clock_fanout_limit: [llength $over] [lrange [lmap net $over {$net getName}] 0 9]"

# Clock taps
# SRAM clock pins and the port registers' clock gates are hung on taps of the ungated tree, each through a line of
# repeaters from the tap.
estimate_parasitics -placement

proc arrival {pin corner {clock core_clk}} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        error "no $clock arrival at [sta::get_full_name $pin]"
    }
    return [expr {[dict get $times $clock $corner] * 1e9}]
}

# The clock port that reaches the net through buffers alone, or ""
proc ungated {net} {
    for {set depth 0} {$depth < 128} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# A net can be tapped at its driver or at any tree buffer that it feeds, with the arrival there. The buffer inputs
# give the upper levels' early arrivals far from their drivers, which the macros at the west end need, since the
# core_clk trunk enters from the east edge.
proc clock_tap_points {} {
    set points {core_clk {} axi_clk {}}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set clock [ungated $net]
        if {![dict exists $points $clock]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]])} {
                lassign [$iterm getAvgXY] found x y
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                dict lappend points $clock [list $net $x $y [arrival $pin slow $clock]]
            }
        }
    }
    return $points
}

# Taps within macro_tap_radius come first. The radius doubles up to macro_tap_reach while no tap lands within
# macro_tap_tolerance of the target, since the nets near the bottom row's west end are all late leaves. A tap farther
# than macro_tap_step from the SRAM's buffer reaches it through a line of repeaters, the first one beside the tap.
# In full-6 TR3's buffer hung on a 575 fF net 1.3 mm long, whose wire delay fell less than the cells' from slow to
# fast, so the SRAM was 0.35 ns early at slow but 0.04 ns late at fast, and its input pins missed hold after routing.
# The first pick estimates the buffer and repeater delays. Each later one uses the buffer's measured delay and
# corrects the estimate by what the previous pick missed at the SRAM's clock pin. Taps whose line to the SRAM's buffer
# would pass a macro (crosses_macro) are taken only where no other lies within macro_tap_reach: in full-17, TR2's
# and TR3's lines ran round the end of the macro row between their two ends, 1.2 to 1.6 mm for 190 to 520 um, and
# their SRAMs' clocks came 0.35 and 0.51 ns ahead of the registers instead of 0.9 ns.
proc tap_repeater_count {distance} {
    expr {$distance > $::macro_tap_step ? int(ceil($distance / $::macro_tap_step)) : 0}
}

proc remove_tap_line {key} {
    global tap_lines
    if {![dict exists $tap_lines $key]} return
    foreach {repeater net} [dict get $tap_lines $key] {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
    dict unset tap_lines $key
}

proc hang {key input taps target delay bias x y} {
    global dbu block tap_lines tap_repeaters
    set best ""
    set best_error inf
    set best_time 0.0
    foreach across {0 1} {
        for {set radius $::macro_tap_radius} \
            {($best eq "" && ($across || $radius <= $::macro_tap_reach)) \
                || ($best_error > $::macro_tap_tolerance && $radius <= $::macro_tap_reach)} \
            {set radius [expr {2 * $radius}]} {
            foreach tap $taps {
                lassign $tap net tap_x tap_y time
                set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
                if {$distance > $radius || (!$across && [crosses_macro $tap_x $tap_y $x $y])} continue
                set predicted [expr {$time + $delay + [tap_repeater_count $distance] * $::macro_tap_repeater_delay}]
                set error [expr {abs($predicted + $bias - $target)}]
                if {$error < $best_error} {
                    set best [list $net $tap_x $tap_y $distance]
                    set best_error $error
                    set best_time $predicted
                }
            }
        }
        if {$best ne ""} break
    }

    remove_tap_line $key
    lassign $best net tap_x tap_y distance
    set count [tap_repeater_count $distance]
    set master [[ord::get_db] findMaster $::clock_repeat_buffer]
    for {set step 0} {$step < $count} {incr step} {
        set repeater [odb::dbInst_create $block $master macro_tap_repeater_$tap_repeaters]
        set line [odb::dbNet_create $block macro_tap_line_$tap_repeaters]
        $line setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $line
        $repeater setLocation [expr {int($tap_x + ($x - $tap_x) * $step / double($count))}] \
            [expr {int($tap_y + ($y - $tap_y) * $step / double($count))}]
        $repeater setPlacementStatus PLACED
        dict lappend tap_lines $key $repeater $line
        set net $line
        incr tap_repeaters
    }
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    return $best_time
}

set tap_lines {}
set tap_repeaters 0

# Port register clocks
# The tree builder balances each gated tree on its own and the repeaters after it lengthen some, so in full-6 the
# result registers came out up to 0.99 ns and the AXI4-Lite read data registers 1.48 ns after their clock's mean
# register arrival at slow, against 0.5 ns. The clock gate above each group of port registers is therefore hung on a
# tap like an SRAM's buffer, chosen so that its port registers meet their clock's mean at the slow corner.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# The clock gate whose clock input sits on an ungated net, above a register's clock pin, or ""
proc port_gate {clock_pin} {
    set gate ""
    set iterm $clock_pin
    for {set depth 0} {$depth < 128} {incr depth} {
        if {[ungated [$iterm getNet]] ne ""} {
            return $gate
        }
        set driver [clock_driver $iterm]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set gate $driver
            set iterm [$driver findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set clock_taps [clock_tap_points]
set port_registers {}
set port_inputs [get_ports {res_tready axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready
    axil_araddr* axil_arvalid axil_rready}]
set port_outputs [get_ports {res_tdata* res_tvalid res_tlast axil_awready axil_wready axil_bresp* axil_bvalid
    axil_arready axil_rdata* axil_rresp* axil_rvalid}]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
    # A port driven by a tie cell has no startpoint but the port itself, which maps to no instance
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $clock_gate_cell} continue
    dict set port_registers [$inst getName] $clock_pin
}
set port_gates {}
set ungated_ports 0
dict for {name clock_pin} $port_registers {
    set gate [port_gate $clock_pin]
    if {$gate eq ""} {
        incr ungated_ports
        continue
    }
    dict lappend port_gates $gate $clock_pin
}
puts "port registers: [dict size $port_registers], under [dict size $port_gates] clock gates, $ungated_ports ungated"

# Late clock gates above registers reset from the ports
# In shift the reset ports reach every register that they reset (flow/settings.tcl), and sign-off holds those
# registers within 1.2 ns of their clock's mean. The tree builder hangs a gate's clock input like a register's, in a
# leaf cluster that can lie hundreds of um from the gate, and the long-net repeaters then bring the clock back to it,
# so the gate's own output can come after the mean. The fix stage's shift step shortens late subtrees below a gate,
# not a late gate. A gate whose output comes more than cts_shift_gate_late after its clock's mean is therefore hung on
# a tap as well, aimed so that its registers reset from the ports meet the mean. Hanging it here, before timing
# repair, keeps hold repair from adding delay cells for a capture clock that comes late.
set cts_shift_gate_late 0.3
set shift_gates {}
foreach inst [port_reset_registers $shift_reset_ports] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set gate [port_gate $clock_pin]
    if {$gate eq "" || [dict exists $port_gates $gate]} continue
    dict lappend shift_gates $gate $clock_pin
}
set late_gates 0
set latest_left -1e9
dict for {gate pins} $shift_gates {
    set clock [ungated [[$gate findITerm CLK] getNet]]
    set output [arrival [sta::find_pin [$gate getName]/GCLK] slow $clock]
    if {$output - [clock_mean $clock slow] <= $cts_shift_gate_late} {
        set latest_left [expr {max($latest_left, $output - [clock_mean $clock slow])}]
        continue
    }
    dict set port_gates $gate $pins
    incr late_gates
    puts [format "shift clock gate %s, %s: output %.3f ns after the mean at slow, %d registers reset from the ports" \
        [$gate getName] $clock [expr {$output - [clock_mean $clock slow]}] [llength $pins]]
}
puts [format "shift clock gates: %d of %d gates above registers reset from the ports hung on taps, the latest output of the others %.3f ns after the mean" \
    $late_gates [dict size $shift_gates] $latest_left]

proc gate_lag {gate pins clock} {
    set input [sta::find_pin [$gate getName]/CLK]
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [arrival [sta::find_pin [[$iterm getInst] getName]/CLK] slow $clock]}]
    }
    return [expr {$sum / [llength $pins] - [arrival $input slow $clock]}]
}

set gate_bias {}
dict for {gate pins} $port_gates {
    dict set gate_bias $gate 0.0
    set clock [ungated [[$gate findITerm CLK] getNet]]
    set input [sta::find_pin [$gate getName]/CLK]
    puts [format "port clock gate %s, %s, as built: %d port registers %.3f ns after the mean at slow" [$gate getName] \
        $clock [llength $pins] [expr {[gate_lag $gate $pins $clock] + [arrival $input slow $clock] - [clock_mean $clock slow]}]]
}
foreach pass {estimate measured corrected} {
    set predicted {}
    set aims {}
    dict for {gate pins} $port_gates {
        set input [$gate findITerm CLK]
        set clock [ungated [$input getNet]]
        set aim [expr {[clock_mean $clock slow] - [gate_lag $gate $pins $clock]}]
        set box [$gate getBBox]
        dict set predicted $gate [hang [$gate getName] $input [dict get $clock_taps $clock] $aim 0.0 \
            [dict get $gate_bias $gate] [$box xMin] [$box yMin]]
    }
    legalize
    estimate_parasitics -placement
    dict for {gate pins} $port_gates {
        set clock [ungated [[$gate findITerm CLK] getNet]]
        set input [sta::find_pin [$gate getName]/CLK]
        dict set gate_bias $gate [expr {[dict get $gate_bias $gate] + [arrival $input slow $clock] - [dict get $predicted $gate]}]
        puts [format "port clock gate %s, %s, pass %s: %d port registers %.3f ns after the mean at slow" [$gate getName] \
            $clock $pass [llength $pins] [expr {[gate_lag $gate $pins $clock] + [arrival $input slow $clock] - [clock_mean $clock slow]}]]
    }
}

# Buffers that fed only a clock gate's old input are taken out
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set swept 1
    }
}
puts "port clock gates: $removed clock buffers left without loads removed"

# Timing repair
# Repair runs before the SRAMs are hung on the tree. With their clock pins connected, the first setup pass stayed in
# the timer's required-time search for over 10 minutes, three times.
estimate_parasitics -placement
puts "timing after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design
set before [llength [$block getInsts]]
# Cloning and load splitting are left out, because on the high-fanout reset and enable nets the first pass of either
# did not end in 20 minutes. The iterations are capped, since the port paths of the reset synchronizers cannot be
# repaired and would hold repair on them.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations -sequence $setup_repair_moves
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set after_hold [llength [$block getInsts]]
puts "timing repair: [expr {$after_setup - $before}] cells from setup repair, [expr {$after_hold - $after_setup}] hold buffers"

# Early SRAM taps
# Each SRAM gets its own buffer, hung on the ungated core_clk tree where its arrival brings the SRAM's clock pins
# macro_clock_offset ahead of the mean register arrival at the slow corner.
set taps [dict get [clock_tap_points] core_clk]
puts "clock tree: [llength $taps] ungated core_clk nets to tap"

set mean_slow [clock_mean core_clk slow]
set target [expr {$mean_slow - $macro_clock_offset}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set buffers {}
set estimate {}
set index 0
dict for {inst iterms} $macro_clock_pins {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_$index]
    set net [odb::dbNet_create $block macro_clock_tap_$index]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set buffers $inst $buffer
    dict set estimate $inst $macro_tap_delay
    incr index
}

set bias {}
dict for {inst buffer} $buffers {
    dict set bias $inst 0.0
}
foreach pass {estimate measured corrected} {
    set predicted {}
    dict for {inst buffer} $buffers {
        set box [$buffer getBBox]
        dict set predicted $inst [hang $inst [$buffer findITerm A] $taps $target [dict get $estimate $inst] \
            [dict get $bias $inst] [$box xMin] [$box yMin]]
    }
    legalize
    estimate_parasitics -placement
    dict for {inst buffer} $buffers {
        set input [sta::find_pin [$buffer getName]/A]
        set clock [lindex [dict get $macro_clock_pins $inst] 0]
        set pin [sta::find_pin [$inst getName]/[[$clock getMTerm] getName]]
        dict set estimate $inst [expr {[arrival $pin slow] - [arrival $input slow]}]
        if {$pass ne "estimate"} {
            dict set bias $inst [expr {[dict get $bias $inst] + [arrival $pin slow] - [dict get $predicted $inst]}]
        }
    }
}

# Offset at both corners
proc report_macro_offsets {file} {
    global macro_clock_pins
    set report [open $file w]
    set means [dict create slow [clock_mean core_clk slow] fast [clock_mean core_clk fast]]
    puts $report [format "%-48s %10s %10s" "SRAM" "slow (ns)" "fast (ns)"]
    puts [format "registers' mean core_clk arrival: slow %.3f ns, fast %.3f ns" [dict get $means slow] [dict get $means fast]]
    dict for {inst iterms} $macro_clock_pins {
        set line [format "%-48s" [$inst getName]]
        foreach corner {slow fast} {
            set early {}
            foreach iterm $iterms {
                lappend early [expr {[dict get $means $corner] - [arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] $corner]}]
            }
            append line [format " %10.3f" [tcl::mathfunc::min {*}$early]]
        }
        puts $report $line
        puts "macro clock offset $line"
    }
    close $report
}
report_macro_offsets $out/reports/cts_macro_clock.rpt

# Hold at the SRAM pins
# What the early taps leave of the SRAMs' hold is repaired once their clock pins are on the tree
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
puts "SRAM hold repair: [expr {[llength [$block getInsts]] - $before}] hold buffers"

legalize
check_placement -verbose
global_connect
check_supply_pins
report_column_crossings $out/reports/cts_crossings.txt
write_db $out/6_cts.odb

# Timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "timing at $corner"
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $out/reports/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary > $out/reports/cts_worst_hold_paths.rpt
report_macro_offsets $out/reports/cts_macro_clock_final.rpt
report_cell_count
