# Flow settings of lyssa_lpd by stage

# Kit
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

proc kit_liberty {corner} {
    set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
    set files [list $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
    foreach master $::sram_masters {
        lappend files $::kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    return $files
}

# Synthesis
set synth_corner slow_1p08V_125C
set synth_period_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# Outline fixed at RTL freeze for 52% utilization at placement. CORE_WIDTH and CORE_HEIGHT (um) override it from make.
set core_width [expr {[info exists ::env(CORE_WIDTH)] ? $::env(CORE_WIDTH) : 3870.0}]
set core_height [expr {[info exists ::env(CORE_HEIGHT)] ? $::env(CORE_HEIGHT) : 1290.0}]
set core_margin 20.0
set macro_halo 20.0
set macro_row_gap 25.0
# Rows above and below a macro keep NWell spacing (NW.b1) from the macro's own NWell, which runs along its edges
set drc_rules_json $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
# Least clearance in front of any macro's pins
set tree_channel 60.0
# Channel between the tree-store pairs' pins. Each of channels A and B carries about 500 nets out of its ends (TR0 and
# TR1's, or TR2 and TR3's, read, write and mask words), and at 60 um global routing overflowed there (first and second
# full passes), so the pairs face each other across twice that.
set tree_pair_channel 120.0
set io_column_width 200.0
set channel_mouth_depth 30.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
# Metal5 runs parallel to the Metal1 rails, so its stripes sit mid-row (16 rows apart, 7.5 rows up) and leave the
# rails' via stacks to TopMetal1 free
set metal5_stripe_width 2.2
set metal5_stripe_pitch 60.48
set metal5_stripe_offset 28.35
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set sram_stripe_width 2.2
set sram_stripe_pitch 40.0
set sram_stripe_offset 9.0

# Placement
set place_density 0.60
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set timing_corner slow_1p08V_125C
set scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Floorplan check
set utilization_target 52.0
set utilization_tolerance 2.0
set outline_fixed 1

# Shared steps

# The flow times the functional clocks with scan_en left free, so that scan shift paths are timed (and later
# repaired) at the functional period. test_mode stays 0, because it switches the reset trees between the
# synchronizers and the pins, which is static in every mode.
set flow_sdc {constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc}

proc read_design_views {} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach master $::sram_masters {
        read_lef $::kit_ref/sg13g2_sram/lef/$master.lef
    }
    foreach lib [kit_liberty $::timing_corner] {
        read_liberty $lib
    }
}

proc read_flow_constraints {} {
    foreach file $::flow_sdc {
        read_sdc $file
    }
    unset_case_analysis [get_ports scan_en]
}

proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected: [lrange $open 0 9]"
    }
}

proc set_parasitics_model {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Unstitched scan inputs (SCD) are the only endpoints allowed without a constraint
proc check_constrained {} {
    set loose {}
    foreach finding [sta::check_timing_cmd 1 1 0 1 1 0 0] {
        foreach pin [lrange $finding 1 end] {
            if {![regexp {/SCD$} $pin]} {
                lappend loose "[lindex $finding 0] $pin"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] unconstrained items: [lrange $loose 0 9]"
    }
}

# Placed standard cells without fill, decap, tap and tie cells, and utilization with the macros over the core
proc report_cell_count {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {fill|decap|tap|tie} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts [format "placed cells: %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# Scan stitching
set scan_chain_count 8
set scan_clock_order {pix_clk core_clk axi_clk}
set scan_port_clock core_clk
set lockup_cell sg13g2_dllrq_1
set port_buffer_cell sg13g2_buf_2
set scan_out_gate_cell sg13g2_and2_1

# Clock tree and timing repair
# Repair runs at the slow and fast corners together, each with the SRAMs' own view. Delay cells are allowed from here
# on, for hold.
set repair_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set clock_fanout_limit 8
set clock_split_buffer sg13g2_buf_8
set cts_cluster_diameter 100
set cts_buffer_distance 400
# Repeaters on long clock nets after the tree builder, whose leaf buffers can sit up to 2 mm from the net that drives
# them: nets with a clock pin slower than clock_repeat_slew at slow (placement estimate) get their loads grouped
# within clock_repeat_span and a chain of buffers every clock_repeat_step toward each group.
set clock_repeat_slew 0.18
set clock_repeat_span 200.0
set clock_repeat_step 400.0
set clock_repeat_buffer sg13g2_buf_16
set clock_repeat_rounds 4

# Clock nets with a load slower than limit, or with sinks set, a load other than a clock buffer
proc slow_clock_nets {limit {sinks 0}} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                set driver $pin
            } elseif {[$iterm isInputSignal]} {
                if {$sinks && [[[$iterm getInst] getMaster] getName] eq $::clock_repeat_buffer} continue
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver ne "" && $worst > $limit && [sta::is_clock $driver]} {
            lappend slow $net
        }
    }
    return $slow
}

# Loads of a clock net split by position, halving the longer side, into groups whose width and height add to at most
# span
proc clock_load_groups {loads span} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || $width + $height <= $span} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [clock_load_groups [lrange $sorted $half end] $span]]
}

set macro_clock_offset 0.9
set macro_clock_buffer sg13g2_buf_8
set macro_tap_delay 0.15
set macro_tap_step 300.0
set macro_tap_repeater_delay 0.1
set macro_tap_radius 250.0
set macro_tap_reach 4000.0
set macro_tap_tolerance 0.1
set axi_delay_buffer sg13g2_buf_8
set axi_delay_step 0.105
set setup_margin 0.0
set setup_repair_moves unbuffer,sizeup,swap,buffer
set setup_repair_iterations 300
set hold_margin 0.05

proc read_corner_views {} {
    read_lef $::tech_lef
    read_lef $::stdcell_lef
    foreach master $::sram_masters {
        read_lef $::kit_ref/sg13g2_sram/lef/$master.lef
    }
    define_corners {*}[dict keys $::repair_corners]
    dict for {corner name} $::repair_corners {
        foreach lib [kit_liberty $name] {
            read_liberty -corner $corner $lib
        }
    }
}

# scan_en switches only in test, where shift runs at 40 ns, and func and mbist hold it at 0. The flow leaves it free so
# that shift paths get hold repair, and drops only its setup at the functional period, which no sign-off mode times.
# With scan_en free it also gates every clock through the clock gates' test enable, ahead of the port budgets'
# reference pins, and the timer's path search then does not end. The flow therefore disables that arc of the
# clock gate. It is static in every mode.
proc read_repair_constraints {} {
    read_flow_constraints
    set_false_path -setup -from [get_ports scan_en]
    set_disable_timing -from SCE -to GCLK [get_lib_cells */$::clock_gate_cell]
}

# Global routing, spares and decap
# Metal3 and Metal5 carry the tree-store channels' buses out of the column, where nothing below Metal5 crosses the
# macros. At 0.5 and 0.15 the channels and the zone under DS4 overflowed by one to three tracks a gcell (run full-2b:
# 3,247, of which 992 in the top zone and 565 in channel B); a region adjustment over the column alone raised the
# overflow to 7,925 instead.
set route_layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.1}
set route_congestion_iterations 30
set spare_cells {
    nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
    inverter0 sg13g2_inv_1 inverter1 sg13g2_inv_1 mux sg13g2_mux2_1 flop sg13g2_sdfrbpq_1
}
set spare_pitch 140.0
set spare_reach 150.0
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
# Decap share of the standard-cell area, tie cells included, with a margin for the cells that the ECO stage adds
set decap_share 0.051
set decap_step 20.0

# Detailed routing
set route_bottom_layer Metal1
set route_top_layer Metal5
set route_iterations 64

# ECO on the routed database
set eco_setup_margin 0.02
set eco_hold_margin 0.05

# Fix stage
# Clock nets with a load slower than fix_clock_slew at slow on the routed extraction get a buffer at the centre of
# each group of loads within fix_clock_span that is farther than that from the driver. Sign-off holds register
# clock pins to 150 ps at typical, which is about 0.18 ns at slow on the same nets (full-7b).
set fix_clock_slew 0.16
set fix_clock_span 100.0
set fix_setup_moves sizeup
set fix_rounds 2
set fix_electrical_share 0.85
set fix_electrical_buffer sg13g2_buf_8

# Finishing
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Metal fill of the project's own: squares of 5, 3 and 2 um, 0.6 um apart (the kit's filler rules, section 5.18 of
# its layout rules: width 1 to 5 um, 0.42 um to each other and to metal, 1 um to transistors), 0.6 um from other metal
# on Metal2 to Metal5 and 1 um on Metal1. full-3 filled 2 by 5 um bars 1.2 um apart and left Metal1 to Metal4 at 27
# to 34% against the global minimum of 35%.
set metal_fill_rules flow/metal_fill.json
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set gds_layer_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
set gds_layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set gds_merge_script $::env(FLOW_HOME)/util/def2stream.py
# The SRAM views hold empty placeholder cells of the bit array
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Registers reset from the ports
# In shift, test_mode bypasses the reset synchronizers, so the reset ports reach every register that they reset, and
# sign-off holds those registers within 1.2 ns (3% of the 40 ns shift period) of their clock's mean arrival. The
# clock tree and fix stages find them here.
set shift_reset_ports {core_rst_n axi_rst_n pix_rst_n}

# Registers whose reset or set pins the given ports reach through logic
proc port_reset_registers {ports} {
    set block [ord::get_db_block]
    set front {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "reset ports: no port $port"
        }
        lappend front [$bterm getNet]
    }
    set seen {}
    set registers {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                        dict set registers $inst 1
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $registers]
}
