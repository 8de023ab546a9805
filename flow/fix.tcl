# Repair of lyssa_lpd on the rerouted database, routing only the nets that it touches

source flow/settings.tcl
source flow/fences.tcl
source flow/parasitics.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

# The stage runs three times (Makefile). The first run starts from the ECO's database with round 1's clock changes,
# its timing rounds and the electrical round. The second starts from the first one's result with one timing round on
# the routes and the electrical round, numbered on from the rounds before so that the names of new cells stay unique:
# the first run's last timing round judges the nets that its own repair makes on placement estimates, and in run
# full-15 two fanout buffers that it put on the core reset's tree (sg13g2_buf_1, 180 and 242 fF on their routes) left
# recovery at the tree store's registers 0.89 ns short at slow, which only a round on the routes can see. The second
# run (FIX_CLOCK_STEPS) also takes the port registers and SRAM taps again in its timing round (run full-15b: axi_clk
# port registers 0.61 ns after their clock's mean and TR1 1.16 ns early at sign-off). A third run (FIX_SHIFT_PINS)
# repairs hold alone, in func and at the pins that a timer run in shift found short, on the routes that the second
# left.
set fix_input [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "9_eco"}]
set fix_output [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "9_fix"}]
set first_round [expr {[info exists ::env(FIX_FIRST_ROUND)] ? $::env(FIX_FIRST_ROUND) : 1}]
set timing_rounds [expr {[info exists ::env(FIX_ROUNDS)] ? $::env(FIX_ROUNDS) : $fix_rounds}]
set clock_round [expr {[info exists ::env(FIX_CLOCK_STEPS)] ? $first_round : 1}]
set hold_only [info exists ::env(FIX_SHIFT_PINS)]
set report_name [string range $fix_output 2 end]

read_corner_views
read_db $out/$fix_input.odb
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
# No buffer smaller than sg13g2_buf_4: a timing round judges the nets of its new buffers on placement estimates, and
# the sg13g2_buf_1 and sg13g2_buf_2 that round 2 of run full-15 put on the core reset's tree drove 185 and 241 fF on
# their routes at 1.17 and 0.77 ns of slew (recovery -0.16 ns at slow after the second run)
# Nor a delay cell, except in hold repair: with the small buffers kept out, repair_design took sg13g2_dlygate4sd3_1
# as its fanout buffer, 19 of them in full-16's fix stage, two in a row on the core reset's tree to TR1's wrapper
# (1.7 and 1.9 ns each at slow, recovery -1.35 ns)
set fix_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set fix_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $repair_dont_use $fix_dont_use $fix_delay_cells]
set repair_slew_margin 20
set repair_cap_margin 20
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted parasitics at each corner (flow/parasitics.tcl)
# As in the ECO, placement estimates stand for the nets that the repair makes
proc extract_routes {prefix} {
    estimate_parasitics -placement
    extract_corner_parasitics $prefix
}

proc report_fix_timing {title} {
    puts "timing $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}


# Antenna diodes are no loads of a clock buffer and stay on the net they protect: a clock branch of diodes alone was
# left open by the router (run full-8, clock_fix_net_1_5). A buffer that takes every load of a net for a
# capacitance miss takes its diodes too, or they hold the wire it was meant to take off (TR0's A_DOUT[50] at 111 fF
# in run full-9, with the diode below the macro and the buffer above it). Taking the diodes off the nets to route again, once incremental global
# routing had started, crashed the antenna repair after routing (a segmentation fault in RepairAntennas::setDiodeLoc,
# in a trial), so they stay.
proc is_diode {iterm} {
    expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}
}

# The SRAMs' clock taps are timed at the clock tree stage to the planned offset, and a buffer in front of one made TR0
# and TR2 0.29 and 0.39 ns late in run full-8. Sign-off judges clock slew at the registers and SRAMs, not at the tap
# buffers' inputs, so a buffer that leads to SRAM clock pins stays where the clock tree put it.
proc feeds_macro_clock {inst {depth 0}} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    if {$depth > 30 || ![string match sg13g2_buf_* [$master getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [feeds_macro_clock [$iterm getInst] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

proc is_macro_tap {inst} {
    expr {![[$inst getMaster] isBlock] && [feeds_macro_clock $inst]}
}


# Electrical repair on the extraction
# repair_design finds these pins but changes nothing, since it judges its own estimates of the nets (TR0's A_DIN[52]
# at 0.67 ns behind a buf_2 in a trial). A pin over fix_electrical_share of its limit gets its driver a size or two up,
# or where the driver has no larger size, a buffer beside the driver for a capacitance miss or beside the pin for a
# slew miss. Sign-off's own extraction reads about a tenth higher on these nets. Each driver pin counts once: keyed
# by the driver's cell, one SRAM output per macro and round was buffered, and DS4's B_DOUT[30] and B_DOUT[31] waited
# behind B_DOUT[20] in the last round of run full-11 (B_DOUT[31] at 69.8 fF against 64 fF at sign-off).
proc electrical_pins {count} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count $count -digits 4
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> name limit value]} {
            if {$value > $::fix_electrical_share * $limit} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

proc larger_master {inst steps} {
    if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem size]} {
        return ""
    }
    set larger ""
    foreach candidate {1 2 4 8 16} {
        if {$candidate <= $size || "$stem$candidate" in $::repair_dont_use} continue
        if {[[ord::get_db] findMaster $stem$candidate] eq "NULL"} continue
        set larger $stem$candidate
        if {[incr steps -1] == 0} break
    }
    return $larger
}

proc buffer_loads {net loads x y name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::fix_electrical_buffer] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A buffer for an SRAM output stands fix_macro_pin_offset outside the macro edge that the pin lies on. Placed at the
# pin, it joined the zone under TR0 and was legalized 93 um from A_DOUT[50], below the macro, since the capture
# register rows at the pin were full (run full-8: 90 fF against 64).
set fix_macro_pin_offset 25.0

proc outside_macro {iterm} {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [list $x $y]
    }
    set box [$inst getBBox]
    set offset [expr {round($::fix_macro_pin_offset * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

proc repair_electrical {round} {
    set block [ord::get_db_block]
    set sized {}
    set buffers 0
    foreach name [electrical_pins 500] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [file tail $name]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_diode $iterm]} continue
        set driver ""
        set loads {}
        foreach member [$net getITerms] {
            if {[$member isOutputSignal]} {
                set driver $member
            } elseif {[$member isInputSignal]} {
                lappend loads $member
            }
        }
        if {$driver eq "" || [dict exists $sized $driver]} continue
        set driver_inst [$driver getInst]
        set larger [expr {[[$driver_inst getMaster] isBlock] ? "" : [larger_master $driver_inst 2]}]
        if {$larger ne ""} {
            $driver_inst swapMaster [[ord::get_db] findMaster $larger]
            dict set sized $driver 1
        } elseif {[$iterm isOutputSignal]} {
            lassign [outside_macro $driver] x y
            buffer_loads $net $loads $x $y electrical_fix_${round}_$buffers
            dict set sized $driver 1
            incr buffers
        } else {
            lassign [$iterm getAvgXY] found x y
            buffer_loads $net [list $iterm] $x $y electrical_fix_${round}_$buffers
            incr buffers
        }
    }
    puts "fix round $round: [dict size $sized] drivers sized up or buffered, $buffers buffers added for slew and capacitance"
}

proc arrival {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Moves a pin onto another net; both nets lose their wires, to be routed again. Returns the pin's old net.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    foreach changed [list $old $net] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    return $old
}

# Moves a clock gate's clock input up its chain of clock buffers to the first net that arrives at least ADVANCE
# earlier, or to the chain's top; returns the net's name and the advance reached, or nothing where no net ahead can
# be reached. The walk stops below a net whose driver lies across an SRAM from the gate: full-16's first fix round
# moved gate _70261_, between TR2 and TR3, onto clknet_3_4_0_core_clk, driven from west of TR2, and the router left
# nine Metal5 shorts with TR2's supply stripes. It stops as well below a net that arrives before FLOOR.
# The buffers that the move leaves without loads go: in full-17's first fix round the launch step moved gate _73861_
# off delaynet_9_axi_clk, its only load, and the router stopped on the buffer left driving nothing (DRT-0222, "Pin
# delaybuf_9_axi_clk/X is not visited by any guide"). Inside the incremental global routing update, which takes no
# removed buffer (GRT-0703), IN_UPDATE is set and a gate that is its branch's only load is not moved.
proc advance_gate {gate advance {floor -1e9} {in_update 0}} {
    set clock [$gate findITerm CLK]
    lassign [$clock getAvgXY] found gx gy
    set target [expr {[arrival $clock] - $advance}]
    set net [$clock getNet]
    set chosen ""
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::clock_repeat_buffer} break
        set input [[$driver getInst] findITerm A]
        set up [net_driver [$input getNet]]
        if {$up eq ""} break
        lassign [$up getAvgXY] found ux uy
        if {[crosses_macro $ux $uy $gx $gy] || [arrival $input] < $floor} break
        set net [$input getNet]
        set chosen $net
        if {[arrival $input] <= $target} break
    }
    if {$chosen eq ""} {
        return {}
    }
    set old [$clock getNet]
    if {$in_update && [llength [$old getITerms]] <= 2} {
        return {}
    }
    set before [arrival $clock]
    move_pin $clock $chosen
    if {!$in_update} {
        remove_unloaded_buffers [list $old]
    }
    list [$chosen getName] [expr {$before - [arrival $clock]}]
}

# Port registers near their clock's mean arrival
# Sign-off holds the registers on port paths within 0.5 ns of their clock's mean arrival. In run full-8 the AXI4-Lite
# read data registers west of the tree-store column hung at the ends of repeater chains that run from the east side
# through the channels (axi_clk 1.06 ns over the mean on 11 of 111 registers), while other branches of the same clock
# gate end among them 0.5 to 1 ns earlier. A port register more than fix_port_window after its clock's mean takes its
# clock from the branch (a buffer's output) of the same gate or port that ends within fix_port_reach of it and nearest
# the mean, from fix_port_window before it to fix_port_late after it and at least
# 0.1 ns before the register's own clock (full-10's queue_entry[5][25], 0.73 ns late, had no branch of its gate
# before the mean, and one 0.37 ns after it), with at most fix_port_fanout loads on the branch after the move (sign-off's fanout limit of 8
# holds on clock nets too; run full-9 left two branches at 10), and the buffers that are then left without loads go.
# The ports are those with budgets in func and mbist, and the scan and BIST ports, which count there too (82 core_clk
# port registers in full-8's report, against 72 without them). The scan inputs count as well: full-9's one core_clk
# miss in func, u_result_out.queue_entry[5][25] at 0.61 ns after the mean, is the first register of scan chain 7.
set fix_port_prefixes {axil_* res_t* pix_t* scan_in* scan_out* mbist_done mbist_fail}
# A port register is late more than fix_port_window after its clock's mean at slow. At 0.25 ns, against the mean of
# all the clock's registers, 77 of core_clk's 91 port registers were late on full-15b's fix database, where sign-off
# had found every one of them within its 0.5 ns.
set fix_port_window 0.4
set fix_port_late 0.4
# 250 um, the clock tree stage's macro_tap_radius: at 150 um full-10 left u_result_out.queue_entry[5][25] 0.88 ns and
# u_regs.axil_rdata[19] 0.62 ns after their clock's mean with no earlier branch within reach
set fix_port_reach 250.0
set fix_port_fanout 8
# A clock gate's own output takes no register here nor in the launch step below: the gate's sg13g2_slgcp_1, which also
# drives the sg13g2_buf_16 at the top of its tree, reached 0.25 ns of slew at slow at u_front_end.u_event_fifo.entry[8]
# after full-15's launch step had moved the register onto it (152 ps at typical at sign-off, against 150).

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$inst findITerm CLK] ne "NULL" && ![$master isBlock] && [$master getName] ne $::clock_gate_cell}
}

# Registers that a port reaches, or that reach a port, through logic alone
proc port_registers {prefixes} {
    set found {}
    set seen {}
    set todo {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {![llength [lmap prefix $prefixes {expr {[string match $prefix [$bterm getName]] ? 1 : [continue]}}]]} continue
        lappend todo [list $net [$bterm getIoType]]
    }
    while {[llength $todo]} {
        lassign [lindex $todo end] net direction
        set todo [lrange $todo 0 end-1]
        # A net can lie in an input's fan-out and in an output's fan-in, and is followed once in each direction
        if {[dict exists $seen [list $net $direction]]} continue
        dict set seen [list $net $direction] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[is_register $inst]} {
                    dict set found $inst 1
                } elseif {[$inst findITerm CLK] eq "NULL"} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend todo [list [$input getNet] OUTPUT]
                        }
                    }
                }
            } elseif {$direction eq "INPUT" && [$iterm isInputSignal]} {
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] ne "CLK"} {
                        dict set found $inst 1
                    }
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend todo [list [$output getNet] INPUT]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gate or port above a clock net, through buffers
proc clock_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Buffers left without loads after their nets lost loads, up their chains; returns how many went
proc remove_unloaded_buffers {emptied} {
    set removed 0
    while {[llength $emptied]} {
        set net [lindex $emptied end]
        set emptied [lrange $emptied 0 end-1]
        if {[llength [$net getITerms]] != 1} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        lappend emptied $input
        incr removed
    }
    return $removed
}

# The clock output of a clock buffer or clock gate, or ""
proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm X]
    }
    if {$master eq $::clock_gate_cell} {
        return [$inst findITerm GCLK]
    }
    return ""
}

# The branch (a buffer's or port's clock output) of the same gate or port as a port register's CLOCK pin, within
# fix_port_reach of it and with fewer than fix_port_fanout loads, that ends nearest MEAN, from fix_port_window before it
# to fix_port_late after it and from EARLIEST to LATEST; returns the net and its time, or two empty strings
proc port_branch {clock mean earliest latest} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [clock_root [$clock getNet]]
    lassign [$clock getAvgXY] found x y
    set best ""
    set best_time ""
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] eq $::clock_gate_cell} continue
        set output [clock_output $candidate]
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || $net eq [$clock getNet]} continue
        lassign [$output getAvgXY] found cx cy
        if {abs($cx - $x) + abs($cy - $y) > $::fix_port_reach * $dbu || [crosses_macro $cx $cy $x $y]} continue
        if {[llength [$net getITerms]] - 1 >= $::fix_port_fanout} continue
        set end [arrival $output]
        if {$end < $mean - $::fix_port_window || $end > $mean + $::fix_port_late || $end < $earliest || $end > $latest} continue
        if {[clock_root $net] ne $root} continue
        if {$best_time ne "" && abs($end - $mean) >= abs($best_time - $mean)} continue
        set best $net
        set best_time $end
    }
    list $best $best_time
}

proc rehang_port_registers {} {
    set ::port_gate_hangs {}
    set arrivals {}
    foreach inst [port_registers $::fix_port_prefixes] {
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL"} continue
        set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
        if {![llength $clocks]} continue
        set name [get_name [lindex $clocks 0]]
        dict lappend arrivals $name [list $inst [arrival $clock]]
    }
    set moved 0
    set lines 0
    set emptied {}
    set ::port_register_set {}
    dict for {name registers} $arrivals {
        # The mean of all the clock's registers, as sign-off takes it: the mean of the port registers alone was 4.186 ns
        # for axi_clk in full-15's first round, against 3.845 ns for all 323 of its registers
        set mean [mean_clock_arrival $name slow]
        foreach entry $registers {
            dict set ::port_register_set [lindex $entry 0] $name
        }
        set late [lmap entry $registers {expr {[lindex $entry 1] > $mean + $::fix_port_window ? $entry : [continue]}}]
        puts [format "port registers of %s: %d, mean arrival %.3f ns, %d later than %.2f ns after it" $name \
            [llength $registers] $mean [llength $late] $::fix_port_window]
        # The latest first, since a move of a clock line takes the registers below it along
        foreach entry [lsort -real -decreasing -index 1 $late] {
            lassign $entry inst time
            set clock [$inst findITerm CLK]
            set time [arrival $clock]
            if {$time <= $mean + $::fix_port_window} {
                puts [format "  %s now at %.3f ns, moved along with another" [$inst getName] $time]
                continue
            }
            set feed [move_port_line $inst $time $mean $name]
            if {$feed ne ""} {
                lappend emptied $feed
                incr lines
                continue
            }
            lassign [port_branch $clock $mean -1e9 [expr {$time - 0.1}]] best best_time
            if {$best eq ""} {
                puts [format "  %s at %.3f ns: no earlier branch within reach" [$inst getName] $time]
                lappend ::port_gate_hangs [list $inst $time $mean]
                continue
            }
            lappend emptied [move_pin $clock $best]
            puts [format "  %s at %.3f ns moved to %s (driver output at %.3f ns)" [$inst getName] $time [$best getName] $best_time]
            incr moved
        }
        set early [lmap entry $registers {expr {[lindex $entry 1] < $mean - $::fix_port_window ? $entry : [continue]}}]
        puts [format "port registers of %s: %d earlier than %.2f ns before the mean" $name [llength $early] $::fix_port_window]
        foreach entry [lsort -real -increasing -index 1 $early] {
            lassign $entry inst time
            set result [delay_early_port_register $inst $mean $name]
            if {[llength $result]} {
                lassign $result kind net
                lappend emptied $net
                incr [expr {$kind eq "line" ? "lines" : "moved"}]
            }
        }
    }
    set removed [remove_unloaded_buffers $emptied]
    puts "port registers: $lines clock line buffers and $moved registers moved to earlier branches, $removed clock buffers left without loads removed"
}

# Early port registers
# A port register more than fix_port_window before its clock's mean takes its clock later: one buffer of its clock
# line moves onto a later branch aimed at the mean (move_port_line), or else the register itself takes the branch of
# the same gate or port within fix_port_reach that ends nearest the mean, from fix_port_window before it to
# fix_port_late after it and at least 0.1 ns after the register's own clock. A register that comes later keeps the
# setup slack of the paths that it starts (fix_launch_margin more than the delay). Sign-off's 0.5 ns around the mean
# binds on either side. Returns the kind of move and the net that the clock pin or line buffer left, or nothing.
proc output_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc delay_early_port_register {inst mean name} {
    set clock [$inst findITerm CLK]
    set time [arrival $clock]
    if {$time >= $mean - $::fix_port_window} {
        puts [format "  %s now at %.3f ns, moved along with another" [$inst getName] $time]
        return {}
    }
    set feed [move_port_line $inst $time $mean $name]
    if {$feed ne ""} {
        return [list line $feed]
    }
    set room [expr {[output_setup_slack $inst] - $::fix_launch_margin}]
    lassign [port_branch $clock $mean [expr {$time + 0.1}] [expr {$time + $room}]] best best_time
    if {$best eq ""} {
        puts [format "  %s at %.3f ns: no later branch within reach (setup room %.3f ns)" [$inst getName] $time $room]
        return {}
    }
    set old [move_pin $clock $best]
    puts [format "  %s at %.3f ns moved to %s (driver output at %.3f ns)" [$inst getName] $time [$best getName] $best_time]
    return [list branch $old]
}

# Port registers without a branch in reach
# A late port register that found no branch above gets a buffer of its own on its clock gate's output, beside the
# gate, when that brings it within fix_port_late of the mean (full-11's queue_entry[5][25], 0.85 ns after the mean at
# sign-off, hangs 0.68 ns below its gate's output and 330 um from it). The buffer and its net are made after
# incremental global routing has started, or they get no guides, and a register moves only when its old branch keeps
# other loads, since a buffer left without loads would have to go and removal stops the incremental update (GRT-0703).
# fix_port_buffer_delay covers the buffer and its wire. The buffer is a sg13g2_buf_4: full-12's sg13g2_buf_16 (15.9 fF
# at its input against 3.5 fF) loaded the gate's sg13g2_slgcp_1 output to 0.41 ns of slew and put the register 0.37 ns
# later than predicted at sign-off (runs/closure_6.rst), while a buf_4 drives the register's 330 um branch well within
# its slew limit.
# In a trial on full-12's ECO database the buf_4 and its 330 um wire took 0.32 ns at slow (fix_port_buffer_delay).
set fix_port_buffer_delay 0.3
set fix_port_buffer sg13g2_buf_4
# A gate whose own output comes more than fix_port_gate_after after the mean first takes its clock that much earlier,
# up its chain of clock buffers, when its enable has that much setup slack and fix_port_gate_slack more. In the same
# trial queue_entry[5][25] came 0.575 ns after the mean at sign-off: its gate _69144_'s output was at 4.49 ns against
# the fix stage's mean of 4.21 ns, behind three of the clock tree's delay buffers (delaybuf_190 to 192), and its
# enable had 2.88 ns of setup slack. The 65 registers below the gate then launch earlier, and the hold repair after
# this step mends what that costs at fast.
set fix_port_gate_after 0.1
set fix_port_gate_slack 0.5
# A gate's output keeps at most fix_port_fanout loads (sign-off's fanout limit), so the registers hung on one gate
# share its new buffers, up to fix_port_fanout each: in full-17, seven registers hung on buffers of their own at gate
# _73860_'s output and one more in the third pass left it with 11 loads.

proc hang_port_registers_on_gates {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::fix_port_buffer]
    set hung 0
    set buffers 0
    set shared {}
    foreach entry $::port_gate_hangs {
        lassign $entry inst time mean
        set clock [$inst findITerm CLK]
        set gate [clock_root [$clock getNet]]
        if {![string match *dbInst $gate] || [[$gate getMaster] getName] ne $::clock_gate_cell} {
            puts "  [$inst getName]: no clock gate above"
            continue
        }
        set output [$gate findITerm GCLK]
        set after [expr {[arrival $output] - $mean}]
        if {$after > $::fix_port_gate_after} {
            set slack [get_property [sta::find_pin [$gate getName]/GATE] slack_max]
            if {$slack < $after + $::fix_port_gate_slack} {
                puts [format "  gate %s: output %.3f ns after the mean, enable slack %.3f ns" [$gate getName] $after $slack]
            } elseif {[catch {advance_gate $gate $after -1e9 1} moved]} {
                puts "  gate [$gate getName]: $moved"
            } elseif {![llength $moved]} {
                puts "  gate [$gate getName]: no clock buffer ahead within reach"
            } else {
                puts [format "  gate %s: output %.3f ns after the mean, clock moved to %s, %.3f ns earlier" \
                    [$gate getName] $after {*}$moved]
            }
        }
        set end [expr {[arrival $output] + $::fix_port_buffer_delay}]
        if {$end > $mean + $::fix_port_late || $end > $time - 0.1} {
            puts [format "  %s: gate %s ends at %.3f ns with the buffer, too late" [$inst getName] [$gate getName] $end]
            continue
        }
        if {[llength [[$clock getNet] getITerms]] < 3} {
            puts "  [$inst getName]: the only load of its branch"
            continue
        }
        set key [$gate getName]
        if {[dict exists $shared $key] && [llength [[dict get $shared $key] getITerms]] - 1 < $::fix_port_fanout} {
            set branch [dict get $shared $key]
        } elseif {[llength [[$output getNet] getITerms]] - 1 >= $::fix_port_fanout} {
            puts "  [$inst getName]: gate [$gate getName] already drives $::fix_port_fanout loads or more"
            continue
        } else {
            lassign [$output getAvgXY] found x y
            set buffer [odb::dbInst_create $block $master clock_port_${::round}_$buffers]
            set branch [odb::dbNet_create $block clock_port_net_${::round}_$buffers]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect [$output getNet]
            [$buffer findITerm X] connect $branch
            if {[[$output getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$output getNet] getWire]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set shared $key $branch
            incr buffers
        }
        move_pin $clock $branch
        puts [format "  %s at %.3f ns hung on %s beside gate %s (predicted %.3f ns)" [$inst getName] $time \
            [$branch getName] [$gate getName] $end]
        incr hung
    }
    puts "port registers: $hung hung on $buffers new buffers at their clock gate's output"
}

# Registers reset from the ports, near their clock's mean in shift
# In shift, test_mode bypasses the reset synchronizers, so the reset ports reach every register that they reset, and
# sign-off holds those registers within 1.2 ns (3% of the 40 ns shift period) of their clock's mean arrival: 5,226
# registers of core_clk in full-12, 55 of them over, up to 2.09 ns after the mean (TR3's rdata[0]). Their clock gates
# stand in the channels of the tree-store column, and the subtrees below them reach the registers at the channels' west
# ends through chains of repeaters round the macros from the column's east side: in full-12, gate _69120_'s output is
# at 4.46 ns and rdata[0] at 6.42 ns at slow on the fix stage's extraction, 13 buffers below it, three of them stacked
# at each macro edge. The last buffer above each register reset from a port and more than fix_shift_late after its
# clock's mean takes its clock from a new buffer beside its anchor instead: the first output up its chain that arrives
# early enough for the new buffer (fix_shift_trunk_delay) and the last one (fix_shift_leaf_delay) to end within
# fix_shift_late of the mean, or else the clock gate. This holds only where its input now comes more than
# fix_shift_trunk_delay after the anchor's output, and a new buffer drives at most fix_port_fanout of them. The
# ungated registers of TR4's read control (read_done_q at 5.58 ns) take the same step. The chains left without loads
# go at once, before incremental global routing starts, since removal stops that update (GRT-0703). Removed at the
# start of the second round instead, after the first round's repair, they stopped repair_design with a segmentation
# fault in a trial on full-12's ECO database.
set fix_shift_late 0.9
set fix_shift_trunk_delay 0.4
set fix_shift_leaf_delay 0.2


# The point above a clock buffer from which a new buffer can feed it: up its chain of buffers, the first output that
# arrives by TARGET with room for another load, or the clock gate; "" at the clock's port
proc clock_anchor {leaf target} {
    set net [[$leaf findITerm A] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $driver
        }
        if {[arrival $driver] <= $target && [llength [$net getITerms]] - 1 < $::fix_port_fanout} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Late clock gates above registers reset from the ports
# The step below shortens the subtree under a gate, but where the gate's own output already comes after its target, a
# new buffer beside the gate ends late too. Such a gate first takes its clock from another branch of its tree within
# macro_tap_radius (best_tap), aimed so that its latest late register comes fix_port_window after the mean, where the
# gate's enable and the inputs of every register below it keep their setup slack less fix_launch_margin. The tree
# builder can hang a gate's clock input in a leaf cluster hundreds of um away, behind the long-net repeaters: DS4's
# read address gate hangs 700 um from its clock's driver at the east edge, its output 0.89 ns and its nine registers
# 1.34 ns after core_clk's mean at slow on run full-22's clock tree database.
proc accept_gate_tap {gate element branch delta} {
    if {$delta >= 0} {
        return 0
    }
    if {[get_property [sta::find_pin [$gate getName]/GATE] slack_max] - $::fix_launch_margin < -$delta} {
        return 0
    }
    foreach register [gate_registers $gate] {
        if {[input_setup_slack $register] - $::fix_launch_margin < -$delta} {
            return 0
        }
    }
    return 1
}

proc advance_late_shift_gates {} {
    set latest {}
    foreach inst [port_reset_registers $::shift_reset_ports] {
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL"} continue
        set gate [clock_root [$clock getNet]]
        if {![string match *dbInst $gate] || [[$gate getMaster] getName] ne $::clock_gate_cell} continue
        set time [arrival $clock]
        if {![dict exists $latest $gate] || $time > [dict get $latest $gate]} {
            dict set latest $gate $time
        }
    }
    set emptied {}
    set moved 0
    set means {}
    dict for {gate time} $latest {
        set input [$gate findITerm CLK]
        set clocks [get_property [sta::find_pin [$gate getName]/CLK] clocks]
        if {![llength $clocks]} continue
        set name [get_name [lindex $clocks 0]]
        if {![dict exists $means $name]} {
            dict set means $name [mean_clock_arrival $name slow]
        }
        set mean [dict get $means $name]
        set output [arrival [$gate findITerm GCLK]]
        if {$time <= $mean + $::fix_shift_late || $output <= $mean + $::fix_shift_late - $::fix_shift_trunk_delay - $::fix_shift_leaf_delay} continue
        set best [best_tap [list $input] $time [expr {$mean + $::fix_port_window}] [clock_root [$input getNet]] $name \
            [list accept_gate_tap $gate]]
        if {$best eq ""} {
            puts [format "  gate %s: output %.3f ns and registers up to %.3f ns after the mean, no earlier branch within reach" \
                [$gate getName] [expr {$output - $mean}] [expr {$time - $mean}]]
            continue
        }
        lassign $best element branch predicted
        set feed [$input getNet]
        move_pin $input $branch
        lappend emptied $feed
        incr moved
        puts [format "  gate %s: output %.3f ns and registers up to %.3f ns after the mean, clock moved from %s to %s (predicted %.3f ns after it)" \
            [$gate getName] [expr {$output - $mean}] [expr {$time - $mean}] [$feed getName] [$branch getName] [expr {$predicted - $mean}]]
    }
    puts "late shift clock gates: $moved moved to earlier branches"
    return $emptied
}

proc shorten_port_reset_subtrees {} {
    set ::new_branches {}
    set emptied [advance_late_shift_gates]
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_repeat_buffer]
    set arrivals {}
    foreach inst [port_reset_registers $::shift_reset_ports] {
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL"} continue
        set clocks [get_property [sta::find_pin [$inst getName]/CLK] clocks]
        if {![llength $clocks]} continue
        dict lappend arrivals [get_name [lindex $clocks 0]] [list $inst [arrival $clock]]
    }
    set trunks 0
    set moved 0
    dict for {name registers} $arrivals {
        set mean [mean_clock_arrival $name slow]
        set target [expr {$mean + $::fix_shift_late - $::fix_shift_trunk_delay - $::fix_shift_leaf_delay}]
        set leaves {}
        set late 0
        foreach entry $registers {
            lassign $entry inst time
            if {$time <= $mean + $::fix_shift_late} continue
            incr late
            set driver [net_driver [[$inst findITerm CLK] getNet]]
            if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set leaf [$driver getInst]
            set anchor [clock_anchor $leaf $target]
            if {$anchor eq ""} {
                puts [format "  %s at %.3f ns: no buffer or gate above it by %.3f ns" [$inst getName] $time $target]
                continue
            }
            dict set leaves $anchor $leaf 1
        }
        puts [format "registers reset from the ports, %s: %d, mean arrival %.3f ns, %d later than %.2f ns after it" \
            $name [llength $registers] $mean $late $::fix_shift_late]
        dict for {output found} $leaves {
            set start [arrival $output]
            set chosen {}
            foreach leaf [dict keys $found] {
                set input [$leaf findITerm A]
                if {[$input getNet] eq [$output getNet] || [arrival $input] <= $start + $::fix_shift_trunk_delay} continue
                lassign [$input getAvgXY] found_xy x y
                lappend chosen [list $x $leaf]
            }
            if {![llength $chosen]} continue
            set anchor [[$output getInst] getName]
            set count [expr {([llength $chosen] + $::fix_port_fanout - 1) / $::fix_port_fanout}]
            if {[llength [[$output getNet] getITerms]] - 1 + $count > $::fix_port_fanout} {
                puts "  $anchor: no room for $count more loads on its output"
                continue
            }
            set chosen [lsort -integer -index 0 $chosen]
            lassign [$output getAvgXY] found_xy x y
            for {set first 0} {$first < [llength $chosen]} {incr first $::fix_port_fanout} {
                set group [lrange $chosen $first [expr {$first + $::fix_port_fanout - 1}]]
                set buffer [odb::dbInst_create $block $master clock_shift_$trunks]
                set branch [odb::dbNet_create $block clock_shift_wait_$trunks]
                $branch setSigType CLOCK
                [$buffer findITerm A] connect [$output getNet]
                [$buffer findITerm X] connect $branch
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend ::new_branches $buffer
                set latest 0.0
                foreach entry $group {
                    set input [[lindex $entry 1] findITerm A]
                    set latest [expr {max($latest, [arrival $input])}]
                    lappend emptied [move_pin $input $branch]
                    incr moved
                }
                puts [format "  %s (output at %.3f ns): %d buffers, inputs up to %.3f ns, hung on %s beside it" \
                    $anchor $start [llength $group] $latest [$buffer getName]]
                incr trunks
            }
            if {[[$output getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$output getNet] getWire]
            }
        }
    }
    set removed [remove_unloaded_buffers $emptied]
    puts "registers reset from the ports: $moved buffers hung on $trunks new buffers, $removed clock buffers left without loads removed"
}

# New buffers made before incremental global routing started get no guides (run full-9's clock_fix_net_2_0), so once
# it has started, each pin of theirs is taken off its net and put back, which marks the net for the incremental update.
# A net that the update knew from its start is routed again only where its pins have moved to other routing cells: in
# run full-15, clock_shift_wait_24's buffer stayed in its cell at legalization and its net got no route at all. So each
# new buffer's output and loads move to a net made here, which the update routes as new, and the net made before is
# left without pins and removed after the update (remove_waiting_branches).
set new_branches {}
set waiting_branches {}
proc route_new_branches {} {
    set block [ord::get_db_block]
    set ::waiting_branches {}
    foreach buffer $::new_branches {
        set input [$buffer findITerm A]
        set net [$input getNet]
        $input disconnect
        $input connect $net
        set waiting [[$buffer findITerm X] getNet]
        set branch [odb::dbNet_create $block [string map {clock_shift_wait_ clock_shift_net_} [$waiting getName]]]
        $branch setSigType CLOCK
        foreach iterm [$waiting getITerms] {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend ::waiting_branches $waiting
    }
    puts "[llength $::new_branches] new clock buffers marked for global routing"
}

proc remove_waiting_branches {} {
    foreach net $::waiting_branches {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            error "[$net getName] still has pins after the global route"
        }
        odb::dbNet_destroy $net
    }
    set ::waiting_branches {}
}

# Useful skew at launching registers
# With maximum RC at slow, 66 of the 69 setup misses left after full-10's first fix round started at one register,
# u_front_end.u_event_fifo.entry[145] (clock at 4.43 ns against the port registers' mean of 4.22 ns), into the
# labeler's lookup registers and three clock gate enables, up to -0.32 ns; resizing alone had left them. A register
# that starts setup misses, and whose own inputs have setup slack to spare, takes its clock from an earlier branch of
# the same gate or port within fix_port_reach, with fewer than fix_port_fanout loads: the latest branch that starts
# it at least the worst miss plus fix_launch_margin earlier, and no earlier than its input slack less
# fix_launch_margin allows. Where its gate has no such branch, the gate itself takes its clock earlier by the worst
# miss plus the margin, if every register below the gate and the gate's own enable have that much setup slack. Hold
# paths out of these registers that get short are mended by the hold repair after it. Port registers are left to the
# step above, which holds them near their clock's mean.
set fix_launch_margin 0.05
# At most 0.8 ns earlier; in a probe on full-10's ECO database the nearest earlier branches lay up to 1.24 ns ahead,
# which hold repair at fast would have to buy back on the scan and functional paths out
set fix_launch_limit 0.8
# Nor earlier than fix_launch_early before the mean arrival of all the clock's registers: sign-off holds the registers
# on port paths in shift within 1.2 ns of that mean, 5,273 of core_clk's, and full-16's third fix pass moved
# u_mbist.bist_start to 1.499 ns before it
set fix_launch_early 0.9
set fix_launch_count 500

proc setup_miss_starts {count} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format summary -slack_max 0.0
    set text [sta::redirect_string_end]
    set starts {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/Q\s+\(\S+\)\s+\S+\s+\(\S+\)\s+(-[0-9.]+)\s*$} $line -> register slack]} {
            if {![dict exists $starts $register] || $slack < [dict get $starts $register]} {
                dict set starts $register $slack
            }
        }
    }
    return $starts
}

proc input_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B}} continue
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Registers below a clock gate, through buffers
proc gate_registers {gate} {
    lindex [clock_subtree [[$gate findITerm GCLK] getNet]] 1
}

# The clock nets and the registers below a clock net, through buffers
proc clock_subtree {top} {
    set nets {}
    set found {}
    set todo [list $top]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {$net eq "NULL"} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend todo [[$inst findITerm X] getNet]
            } elseif {[is_register $inst]} {
                lappend found $inst
            }
        }
    }
    list $nets $found
}

proc advance_launch_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set emptied {}
    set gates {}
    set floors {}
    set ports [port_registers $::fix_port_prefixes]
    dict for {name slack} [setup_miss_starts $::fix_launch_count] {
        set pin [sta::find_pin $name/Q]
        if {$pin eq ""} {
            error "launch: no pin $name/Q"
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_register $inst] || $inst in $ports} continue
        set clock [$inst findITerm CLK]
        set clock_net [$clock getNet]
        if {$clock_net eq "NULL"} continue
        set need [expr {-$slack + $::fix_launch_margin}]
        set room [expr {[input_setup_slack $inst] - $::fix_launch_margin}]
        set time [arrival $clock]
        if {$room < $need} {
            puts [format "launch: %s starts misses to %.3f ns, its inputs allow %.3f ns" $name $slack $room]
            continue
        }
        set root [clock_root $clock_net]
        lassign [$clock getAvgXY] found x y
        set clocks [get_property [sta::find_pin $name/CLK] clocks]
        if {![llength $clocks]} continue
        set clock_name [get_name [lindex $clocks 0]]
        if {![dict exists $floors $clock_name]} {
            dict set floors $clock_name [expr {[mean_clock_arrival $clock_name slow] - $::fix_launch_early}]
        }
        set floor [dict get $floors $clock_name]
        set best ""
        set best_time [expr {max($time - min($room, $::fix_launch_limit), $floor)}]
        foreach candidate [$block getInsts] {
            if {[string match macro_* [$candidate getName]] || [[$candidate getMaster] getName] eq $::clock_gate_cell} continue
            set output [clock_output $candidate]
            if {$output eq ""} continue
            set net [$output getNet]
            if {$net eq "NULL" || $net eq $clock_net || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] - 1 >= $::fix_port_fanout} continue
            lassign [$output getAvgXY] found cx cy
            if {abs($cx - $x) + abs($cy - $y) > $::fix_port_reach * $dbu || [crosses_macro $cx $cy $x $y]} continue
            set end [arrival $output]
            if {$end > $time - $need || $end < $best_time || [clock_root $net] ne $root} continue
            set best $net
            set best_time $end
        }
        if {$best eq "" && ![catch {$root getMaster} master] && [$master getName] eq $::clock_gate_cell} {
            # The whole gate then, where every register below it and the gate's own enable have the room
            if {[dict exists $gates $root]} continue
            set gate_room [expr {[get_property [sta::find_pin [$root getName]/GATE] slack_max] - $::fix_launch_margin}]
            foreach register [gate_registers $root] {
                set gate_room [expr {min($gate_room, [input_setup_slack $register] - $::fix_launch_margin)}]
            }
            if {$gate_room >= $need} {
                dict set gates $root 1
                set advanced_to [advance_gate $root $need $floor]
                if {![llength $advanced_to]} {
                    puts [format "launch: %s at %.3f ns starts misses to %.3f ns, no earlier branch of its gate %s within reach" \
                        $name $time $slack [$root getName]]
                    continue
                }
                lassign $advanced_to net advanced
                puts [format "launch: %s at %.3f ns starts misses to %.3f ns, its gate %s moved to %s, %.3f ns earlier" \
                    $name $time $slack [$root getName] $net $advanced]
                incr moved
                continue
            }
            puts [format "launch: %s at %.3f ns starts misses to %.3f ns, no earlier branch within reach, its gate allows %.3f ns" \
                $name $time $slack $gate_room]
            continue
        }
        if {$best eq ""} {
            puts [format "launch: %s at %.3f ns starts misses to %.3f ns, no earlier branch within reach" $name $time $slack]
            continue
        }
        lappend emptied [move_pin $clock $best]
        puts [format "launch: %s at %.3f ns starts misses to %.3f ns, moved to %s (driver output at %.3f ns)" $name $time \
            $slack [$best getName] $best_time]
        incr moved
    }
    puts "launch registers: $moved moved to earlier branches, [remove_unloaded_buffers $emptied] clock buffers left without loads removed"
}

# SRAM clock offset on the routes
# The clock tree stage hangs each SRAM's clock buffer on a tap of the ungated tree aimed at macro_clock_offset before
# the registers' mean arrival at slow, on placement estimates. Routed, some tap lines come out slower: on the routed
# database of run full-10, TR0 was 0.659 ns and TR2 0.581 ns early at slow (maximum RC), against 0.933 and 0.884 ns at
# the clock tree stage, because the last hop of each line (216 and 528 um, around the tree-store column) has 0.29 and
# 0.30 ns of slew. An SRAM more than fix_macro_offset_tolerance off the offset moves one element of its tap line (its
# clock buffer or a repeater) onto the clock net of the same root, within macro_tap_radius of that element and
# with fewer than fix_port_fanout loads, whose arrival puts the SRAM nearest the offset, taking the delay below the
# element as measured and the wire delay of its input in proportion to the hop's length. Repeaters left without loads go, which is why this
# comes before incremental global routing (GRT-0703).
# The clock tree stage's first search radius, macro_tap_radius, serves here too: at 150 um no tap brought TR2 into
# the band on full-10's routed database (0.633 ns predicted), at 250 um one did (0.799 ns)
set fix_macro_offset_tolerance 0.1

proc clock_time {iterm corner {clock core_clk}} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    sta::time_sta_ui [dict get $times $clock $corner]
}

# The move of one element of a clock line (a clock pin's chain of buffers, ELEMENTS by their inputs) that brings the
# sink at the line's end, now at TIME at slow, nearest TARGET, better by 0.05 ns than now. Each element can take its
# clock from a buffer's output of the same ROOT within macro_tap_radius of it, with fewer than fix_port_fanout loads,
# keeping the line's delay below it and the wire delay of its own input's hop in proportion to the hop's length.
# ACCEPT, where given, is called with the element, the branch and the predicted change at the sink, and can refuse a
# move. Returns the element, the branch and the predicted time, or "".
proc best_tap {elements time target root clock {accept ""} {radius ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {($radius eq "" ? $::macro_tap_radius : $radius) * $dbu}]
    set best ""
    set best_error [expr {abs($target - $time)}]
    foreach element $elements {
        set feed [$element getNet]
        set feed_driver [net_driver $feed]
        if {$feed_driver eq ""} continue
        # Below the element's input, and the wire of its input per um of the hop from its driver
        set below [expr {$time - [clock_time $element slow $clock]}]
        lassign [$element getAvgXY] found x y
        lassign [$feed_driver getAvgXY] found fx fy
        set hop [expr {max(1.0, abs($fx - $x) + abs($fy - $y))}]
        set wire_rate [expr {([clock_time $element slow $clock] - [clock_time $feed_driver slow $clock]) / $hop}]
        foreach candidate [$block getInsts] {
            if {![string match sg13g2_buf_* [[$candidate getMaster] getName]]} continue
            if {[string match macro_* [$candidate getName]]} continue
            set output [$candidate findITerm X]
            set branch [$output getNet]
            if {$branch eq "NULL" || $branch eq $feed || [$branch getSigType] ne "CLOCK"} continue
            if {[llength [$branch getITerms]] - 1 >= $::fix_port_fanout} continue
            lassign [$output getAvgXY] found cx cy
            if {abs($cx - $x) + abs($cy - $y) > $reach || [crosses_macro $cx $cy $x $y]} continue
            if {[clock_root $branch] ne $root} continue
            set start [clock_time $output slow $clock]
            if {$start eq ""} continue
            set predicted [expr {$start + $wire_rate * (abs($cx - $x) + abs($cy - $y)) + $below}]
            set error [expr {abs($target - $predicted)}]
            if {$error >= $best_error - 0.05} continue
            if {$accept ne "" && ![{*}$accept $element $branch [expr {$predicted - $time}]]} continue
            set best [list $element $branch $predicted]
            set best_error $error
        }
    }
    return $best
}

# An SRAM's clock buffer that legalization moved away from the SRAM's clock pins
# The clock tree stage puts each SRAM's clock buffer beside the middle of the SRAM's pin edge, and where a fence lies
# there (the zone between TR4's pins and DS4's), the legalizer moves the buffer out of it: DS4's buffer stands 370 um
# east of DS4's clock pins in run full-22, and its tap line, 730 um long, leaves DS4's clock 0.54 ns ahead of the
# registers at slow against 0.9 ns. An SRAM without a better tap whose buffer stands more than
# fix_macro_buffer_reach from its clock pins has the buffer moved beside them, into the zone that holds that spot, and
# the next round with clock steps looks for its tap from there, within twice macro_tap_radius where none is nearer.
set fix_macro_buffer_reach 100.0

proc move_macro_buffer {inst buffer} {
    if {![string match macro_clock_* [$buffer getName]]} {
        return 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        return 0
    }
    set pin_x [expr {$sum_x / $count}]
    set pin_y [expr {$sum_y / $count}]
    lassign [[$buffer findITerm A] getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $::fix_macro_buffer_reach * $dbu} {
        return 0
    }
    set master [$buffer getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set new_y [expr {[$box yMin] - 2 * $dbu - $height}]
    } else {
        set new_y [expr {[$box yMax] + 2 * $dbu}]
    }
    set new_x [expr {$pin_x - $width / 2}]
    set centre_x [expr {$new_x + $width / 2}]
    set centre_y [expr {$new_y + $height / 2}]
    foreach region [$block getRegions] {
        set boundary [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        if {$group eq "" || $boundary eq ""} continue
        if {$centre_x >= [$boundary xMin] && $centre_x < [$boundary xMax] && $centre_y >= [$boundary yMin] && $centre_y < [$boundary yMax]} {
            if {[$buffer getGroup] eq "NULL"} {
                $group addInst $buffer
            }
            break
        }
    }
    $buffer setLocation $new_x $new_y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return 1
}

proc retap_macros {} {
    set block [ord::get_db_block]
    set target [expr {[mean_clock_arrival core_clk slow] - $::macro_clock_offset}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        # The latest clock pin of the SRAM decides
        set pin ""
        set time ""
        foreach iterm [$inst getITerms] {
            if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set pin_time [clock_time $iterm slow]
            if {$pin_time ne "" && ($time eq "" || $pin_time > $time)} {
                set pin $iterm
                set time $pin_time
            }
        }
        if {$pin eq "" || abs($target - $time) <= $::fix_macro_offset_tolerance} continue
        # The line's elements, from the SRAM's clock buffer up through the line's repeaters
        set elements {}
        set net [$pin getNet]
        while 1 {
            set driver [net_driver $net]
            if {$driver eq ""} break
            set driver_inst [$driver getInst]
            if {![string match macro_clock_* [$driver_inst getName]] && ![string match macro_tap_repeater_* [$driver_inst getName]]} break
            lappend elements [$driver_inst findITerm A]
            set net [[$driver_inst findITerm A] getNet]
        }
        set early [expr {$target + $::macro_clock_offset - $time}]
        if {![llength $elements]} {
            puts [format "macro tap: %s %.3f ns early at slow, no tap line found" [$inst getName] $early]
            continue
        }
        set root [clock_root [[lindex $elements end] getNet]]
        set best [best_tap $elements $time $target $root core_clk]
        if {$best eq "" && [move_macro_buffer $inst [[lindex $elements 0] getInst]]} {
            puts [format "macro tap: %s %.3f ns early at slow, no better tap within reach, its clock buffer moved beside its clock pins" \
                [$inst getName] $early]
            continue
        }
        if {$best eq ""} {
            set best [best_tap $elements $time $target $root core_clk "" [expr {2 * $::macro_tap_radius}]]
        }
        if {$best eq ""} {
            puts [format "macro tap: %s %.3f ns early at slow, no better tap within reach" [$inst getName] $early]
            continue
        }
        lassign $best element branch best_time
        set feed [$element getNet]
        set feed_name [$feed getName]
        move_pin $element $branch
        set removed [remove_unloaded_buffers [list $feed]]
        puts [format "macro tap: %s %.3f ns early at slow, %s moved from %s to %s (predicted %.3f ns early), %d line buffers removed" \
            [$inst getName] $early [[$element getInst] getName] $feed_name [$branch getName] \
            [expr {$target + $::macro_clock_offset - $best_time}] $removed]
        incr moved
    }
    puts "macro taps: $moved SRAM tap lines moved"
}

# Port registers along their own clock line
# A late port register first moves one buffer of its own clock line onto an earlier branch, as the SRAM taps below
# do, aimed at its clock's mean, and only where no buffer of its line can move does it take a branch of its own (the
# step above). In full-15b the AXI4-Lite read data registers hung 0.6 ns after axi_clk's mean at sign-off behind a
# chain of four repeaters from a subtree 900 um east of them, and the control registers at the east edge behind one
# 1.5 mm hop from a subtree at the west. Moved one by one onto branches near the port, the control registers left
# read_state[1], which reaches no port, on their old branch, and hold from write_state[3] to it went to -0.30 ns at
# fast in a trial; a line's buffer takes its neighbours along. A move shifts every register below the moved buffer:
# it stands only where each of them keeps its inputs' setup slack less fix_launch_margin (when it comes earlier) and
# each port register among them stays from fix_port_window before its clock's mean to fix_port_late after it, and
# not onto a net below the moved buffer itself; when it comes later, each keeps the setup slack of the paths that it
# starts less fix_launch_margin. Hold paths that get short are mended by the hold repair after it.
proc accept_port_tap {clock mean element branch delta} {
    lassign [clock_subtree [[[$element getInst] findITerm X] getNet]] nets registers
    if {$branch in $nets} {
        return 0
    }
    foreach register $registers {
        set time [expr {[arrival [$register findITerm CLK]] + $delta}]
        if {[dict exists $::port_register_set $register] && ($time < $mean - $::fix_port_window || $time > $mean + $::fix_port_late)} {
            return 0
        }
        if {$delta < 0 && [input_setup_slack $register] - $::fix_launch_margin < -$delta} {
            return 0
        }
        if {$delta > 0 && [output_setup_slack $register] - $::fix_launch_margin < $delta} {
            return 0
        }
    }
    return 1
}

# Moves one buffer of a port register's clock line onto an earlier branch (best_tap, accept_port_tap); returns the
# net that the buffer left, or ""
proc move_port_line {inst time mean clock} {
    set pin [$inst findITerm CLK]
    set elements {}
    set net [$pin getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        lappend elements [[$driver getInst] findITerm A]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $elements]} {
        return ""
    }
    set best [best_tap $elements $time $mean [clock_root [$pin getNet]] $clock [list accept_port_tap $clock $mean]]
    if {$best eq ""} {
        return ""
    }
    lassign $best element branch predicted
    set feed [$element getNet]
    puts [format "  %s at %.3f ns: its clock line's %s moved from %s to %s (predicted %.3f ns)" [$inst getName] $time \
        [[$element getInst] getName] [$feed getName] [$branch getName] $predicted]
    move_pin $element $branch
    return $feed
}

# Clock gates slow at a register
# A clock gate whose output reaches a register pin at more than fix_clock_slew at slow, where the gate also drives
# clock buffers, has each of those buffers take the next size down, which halves the gate's load of buffer inputs
# (15.9 fF at a sg13g2_buf_16, 8.0 fF at a sg13g2_buf_8): u_front_end.u_event_fifo.entry[8] beside gate _70212_ and
# its sg13g2_buf_16 in full-15b (0.25 ns at slow on the fix stage's extraction).
proc lighten_gate_outputs {} {
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set slow 0
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend buffers $load
            } elseif {[is_register $load]} {
                set pin [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
                if {[get_property $pin slew_max] > $::fix_clock_slew} {
                    set slow 1
                }
            }
        }
        if {!$slow} continue
        foreach buffer $buffers {
            set smaller [dict get {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4} \
                [[$buffer getMaster] getName]]
            if {$smaller ne [[$buffer getMaster] getName]} {
                $buffer swapMaster [[ord::get_db] findMaster $smaller]
                incr sized
            }
        }
    }
    puts "clock gates: $sized clock buffers on outputs slow at a register sized down"
}

# Decap
# The global routing stage places decap to decap_share of the standard-cell area, and the repair after it adds cells:
# full-15b ended with 71,300 um2 of decap, under 5% of its cells. Each timing round tops decap up to decap_share of
# the cells that it leaves, in the widest free gaps of the rows first, clear of the placement blockages, so that the
# new decap stands apart from the cells whose pins the router reaches.
proc top_up_decap {round} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set decap_area 0.0
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
    set height [[[lindex $rows 0 1] getBBox] dy]
    set bottom [lindex $rows 0 0]
    set taken {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        if {[string match *decap* [$master getName]]} {
            set decap_area [expr {$decap_area + $area}]
        } elseif {![$master isBlock] && ![string match *fill* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set need [expr {$::decap_share * $cell_area - $decap_area}]
    if {$need <= 0} {
        return
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set row [expr {max(0, ($y0 - $bottom) / $height)}]} {$bottom + $row * $height < $y1} {incr row} {
            dict lappend taken $row [list $x0 $x1]
        }
    }
    # Rows are cut at the SRAMs, so one height can hold several row segments: a segment's spans are those of its
    # height, and its gaps end at its own right edge (full-16's second fix round keyed the spans by the segment's
    # place in the list and put seven decap cells on the first round's)
    set gaps {}
    foreach entry $rows {
        lassign $entry y row
        set box [$row getBBox]
        set index [expr {($y - $bottom) / $height}]
        set x [$box xMin]
        set used [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
        foreach span [concat [lsort -integer -index 0 $used] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span start end
            set start [expr {min($start, [$box xMax])}]
            if {$start - $x > 0} {
                lappend gaps [list [expr {$start - $x}] $x $row]
            }
            set x [expr {max($x, $end)}]
            if {$x >= [$box xMax]} break
        }
    }
    set masters [lmap name $::decap_cells {[ord::get_db] findMaster $name}]
    set added 0
    set area 0.0
    foreach gap [lsort -integer -decreasing -index 0 $gaps] {
        lassign $gap width left row
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set right [expr {$left + $width}]
        set left [expr {$origin + $site * int(ceil(($left - $origin) / double($site)))}]
        foreach master $masters {
            while {$area < $need && $left + [$master getWidth] <= $right} {
                set inst [odb::dbInst_create $block $master decap_fix_${round}_$added]
                $inst setOrient [$row getOrient]
                $inst setLocation $left [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set left [expr {$left + [$master getWidth]}]
                set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
                incr added
            }
        }
        if {$area >= $need} break
    }
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    puts [format "decap: %d cells, %.0f um2 added, %.0f um2 in all, %.2f%% of the standard-cell area %.0f um2" $added \
        [expr {$area / $dbu2}] [expr {($decap_area + $area) / $dbu2}] [expr {100 * ($decap_area + $area) / $cell_area}] \
        [expr {$cell_area / $dbu2}]]
}

# Single-load sg13g2_buf_1 left by setup repair under rebuffer names, whose output misses setup
proc remove_failing_chain_buffers {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
        if {[$inst isDoNotTouch]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set output [get_pins -quiet [$inst getName]/X]
        if {[llength $output] && [get_property $output slack_max] < 0} {
            lappend chain [$inst getName]
        }
    }
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
    puts "fix: [llength $chain] chain buffers on failing setup paths removed"
}

# Hold and removal in shift
# The repair times func mode, in which the reset ports reach their registers through synchronizers. In shift,
# test_mode hands them straight to the registers, and in full-17 sign-off found removal at fast 0.088 ns short at five
# of axi_rst_n's registers, which no repair of the flow had seen. flow/shift_hold.tcl lists the pins whose hold or
# removal slack in shift is under the hold margin on the routes before the hold pass, and each of them gets delay
# cells of its own in front of it: the smallest whose delay at fast (first figure) covers the miss, or the largest
# and then more, while setup or recovery in func keeps room for their delay at slow (second figure).
set fix_shift_delays {sg13g2_dlygate4sd1_1 0.10 0.50 sg13g2_dlygate4sd2_1 0.14 0.60 sg13g2_dlygate4sd3_1 0.27 0.90}

proc delay_shift_pins {file} {
    set block [ord::get_db_block]
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set added 0
    set short {}
    foreach line $lines {
        if {$line eq ""} continue
        if {![regexp {^(\S+)/([^/\s]+) (-?[0-9.]+)$} $line -> name terminal slack] &&
            ![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
            error "delay_shift_pins: line not read: $line"
        }
        # The timer's reports drop the escapes that the database keeps in bus-like names
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {![info exists terminal] || $inst eq "NULL"} {
            lappend short "$name (no cell pin)"
            unset -nocomplain terminal
            continue
        }
        set label [$inst getName]/$terminal
        set iterm [$inst findITerm $terminal]
        set pin [sta::find_pin $label]
        unset terminal
        set need [expr {$::eco_hold_margin - $slack}]
        set room [get_property $pin slack_max]
        if {$room eq ""} {
            set room 1e9
        }
        lassign [$iterm getAvgXY] found x y
        while {$need > 0} {
            foreach {cell fast slow} $::fix_shift_delays {
                if {$fast >= $need} break
            }
            if {$room - $slow < $::eco_setup_margin} {
                lappend short "$label ($need ns short, setup slack $room ns)"
                break
            }
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] shift_hold_$added]
            set branch [odb::dbNet_create $block shift_hold_net_$added]
            $iterm disconnect
            $iterm connect $branch
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            incr added
            set need [expr {$need - $fast}]
            set room [expr {$room - $slow}]
        }
    }
    puts "fix: $added delay cells for hold or removal in shift, [llength $short] pins left short: [lrange $short 0 9]"
}

# Rounds
# Each round judges the routes that the last one left, so that what the reroute of the touched nets moves is
# repaired again (hold at fast was 0.09 ns short after one round with the clock buffers in a trial)
# The last round repairs only slew and capacitance, and only when a pin is over its share of the limit on the routes
# that the timing rounds left. Those rounds judge the nets that their own repair makes on placement estimates, and
# the router then lays them: in the second round of run full-11 repair_design put two sg13g2_buf_1 in front of TR1's
# A_DIN[19], one of which reached 129 fF and 1.08 ns of slew at slow on its route, and the other 292 fF against
# 300 fF, where the estimates had kept both under the limits.
set electrical_round [expr {$first_round + $timing_rounds}]
set routed $out/$fix_input.odb
set before [llength [$block getInsts]]
for {set round $first_round} {$round <= $electrical_round} {incr round} {
    extract_routes $out/${fix_output}_round$round
    report_fix_timing "before fix round $round"
    if {$round == $electrical_round && ![llength [electrical_pins 500]]} {
        puts "fix round $round: no pin over $fix_electrical_share of its slew or capacitance limit on the routes"
        # The extraction rewrote the wires, and a later stage that routes again reads paths of wire type NONE in
        # them (DRT-0310 in full-16's fix-last stage, whose input had ended on such a round): the stage writes the
        # router's wires
        puts "fix round $round: [restore_routed_wires $routed {}] wires restored from $routed"
        break
    }

    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    # Chains of single-load sg13g2_buf_1 under rebuffer names whose output misses setup go first, as in the ECO
    # stage, whose own setup repair left 32 of them in a row on the path to RL0's write data in full-19 (4.1 ns of a
    # -1.48 ns path before the second round), which a repair that only sizes cells up cannot take off. They go
    # before the clock steps, after which buffer removal stopped on the parasitics (EST-0104 in full-19), and before
    # incremental global routing starts, which does not take removed buffers (GRT-0703).
    if {$round < $electrical_round} {
        remove_failing_chain_buffers
    }

    if {$round < $electrical_round} {
        if {$round == $clock_round} {
            rehang_port_registers
            retap_macros
            lighten_gate_outputs
        }
        if {$round == 1} {
            shorten_port_reset_subtrees
        }
        # Each round, since the misses that the first round's reroute brings are others (full-10: entry[145]'s paths
        # were at -0.08 ns before the first round and at -0.32 ns before the second)
        if {!$hold_only} {
            advance_launch_registers
        }
    }

    # Incremental global routing follows the nets that change from here on. A clock buffer's branch made before it
    # started got no guides and no wire in run full-9 (clock_fix_net_2_0, open at sign-off), so it starts before the
    # clock buffers. The port register and launch steps above remove buffers, which the incremental update does not
    # take (GRT-0703), so they come before it.
    global_route -start_incremental
    if {$round == $clock_round} {
        hang_port_registers_on_gates
    }
    route_new_branches

    set count [llength [$block getInsts]]
    if {$round < $electrical_round} {
        # Slow clock nets
        # Wires over the tree-store macros and their via stacks make some clock nets slower on the extraction than on
        # the placement estimates that the clock tree was built on (DS4's write data leaf at 0.45 ns and TR0's leaves
        # at 0.24 ns at slow in full-7b). Only sinks count, since a buffer in front of a slow buffer input changes
        # nothing but the delay.
        set clock_buffers 0
        set clock_master [[ord::get_db] findMaster $clock_repeat_buffer]
        foreach net [slow_clock_nets $fix_clock_slew 1] {
            set loads {}
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {[$iterm isOutputSignal]} {
                    set driver_x $x
                    set driver_y $y
                } elseif {[$iterm isInputSignal] && ![is_diode $iterm] && ![is_macro_tap [$iterm getInst]]} {
                    lappend loads [list $x $y $iterm]
                }
            }
            if {![llength $loads]} continue
            # A group holds at most clock_fanout_limit loads (clock_fix_2_6 took nine in full-17's second round)
            set groups {}
            foreach group [clock_load_groups $loads [expr {$fix_clock_span * $dbu}]] {
                set group [lsort -integer -index 0 $group]
                for {set first 0} {$first < [llength $group]} {incr first $clock_fanout_limit} {
                    lappend groups [lrange $group $first [expr {$first + $clock_fanout_limit - 1}]]
                }
            }
            foreach group $groups {
                set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
                set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
                if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $fix_clock_span * $dbu} continue
                set buffer [odb::dbInst_create $block $clock_master clock_fix_${round}_$clock_buffers]
                set branch [odb::dbNet_create $block clock_fix_net_${round}_$clock_buffers]
                $branch setSigType CLOCK
                foreach load $group {
                    set iterm [lindex $load 2]
                    $iterm disconnect
                    $iterm connect $branch
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch
                $buffer setLocation $centre_x $centre_y
                $buffer setPlacementStatus PLACED
                incr clock_buffers
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "fix round $round: $clock_buffers clock buffers added"
        extract_routes $out/${fix_output}_round$round
        report_fix_timing "after the clock buffers"

        # Repair
        # The ECO's full reroute moves what its repair judged, so this repair works on the routes that stay and keeps
        # the plain margins. Setup repair only sizes cells up: buffer removal stops incremental global routing
        # (GRT-0703), and with pin swaps and new buffers as well setup went from -0.56 to -1.05 ns in a trial.
        set fences [take_down_fences]
        repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
        if {$hold_only} {
            delay_shift_pins $::env(FIX_SHIFT_PINS)
        } else {
            repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
                -sequence $fix_setup_moves
        }
        unset_dont_use $fix_delay_cells
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
        set_dont_use $fix_delay_cells
        repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
        repair_electrical $round
        put_up_fences $fences
    } else {
        set fences [take_down_fences]
        repair_electrical $round
        put_up_fences $fences
    }

    # Legalization of the new and resized cells
    # Every other cell is locked meanwhile, so that legalization moves none of them and their nets keep their wires
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    legalize
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$round < $electrical_round} {
        top_up_decap $round
    }
    check_placement -verbose
    puts "fix round $round: [expr {[llength [$block getInsts]] - $count}] cells added"

    # Nets to route again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched $net 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
            dict set touched $net 1
        }
    }

    # Wires of the routed database
    # Extraction rewrites every wire in place as an ordered tree and drops the router's patches, and the router
    # then reads a path that ends in an extended point at an SRAM or tie pin as a diagonal wire (DRT-1010,
    # runs/eco_incremental.rst). Every net that the repair left alone gets its wire back from the database as the
    # router wrote it, and the touched nets lose theirs.
    set restored [restore_routed_wires $routed $touched]
    puts "fix round $round: wires of [dict size $touched] nets taken up, $restored restored"

    global_route -end_incremental -verbose -congestion_report_file $out/reports/${report_name}_congestion_$round.rpt
    set unguided {}
    dict for {net flag} $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "fix round $round: [llength $unguided] nets to route again have no global route: [lrange $unguided 0 9]"
    }
    remove_waiting_branches
    set new_branches {}

    # Routing
    global_connect
    check_supply_pins
    set_routing_layers -signal $route_bottom_layer-$route_top_layer
    set drc_report $out/reports/${report_name}_drc_$round.rpt
    file delete -force $drc_report
    set route_args [list -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1]
    detailed_route {*}$route_args
    repair_routed_antennas $route_args
    # A round whose routes keep violations stops the stage: full-16's first fix round went on to its second with nine
    # shorts left, which no later round routes again
    if {![file exists $drc_report]} {
        error "fix round $round: the router wrote no violation report $drc_report"
    }
    set report [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
    puts "fix round $round: detailed routing left $markers violations"
    if {$markers} {
        error "fix round $round: detailed routing left $markers violations ($drc_report)"
    }

    set routed $out/${fix_output}_round$round.odb
    write_db $routed
}
puts "fix: [expr {[llength [$block getInsts]] - $before}] cells added"
check_antennas -report_file $out/reports/${report_name}_antennas.rpt
report_cell_count
write_db $out/$fix_output.odb

# Timing after the fix
# The extraction rewrites the wires, so it comes after the database is written
extract_routes $out/$fix_output
report_fix_timing "after the fix"
