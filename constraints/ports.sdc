# Port budgets of lyssa_lpd, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set pix_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set axi_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set result_inputs [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]

set pix_budget 5.0
set axi_budget 8.0
set result_budget 3.75
if {$scan_shift} {
    set pix_budget [expr {0.4 * $pix_period}]
    set axi_budget [expr {0.4 * $axi_period}]
    set result_budget [expr {0.4 * $core_period}]
}

# Pixel stream
set pix_arrival [at_mean_arrival pix_clk]
set_input_delay {*}$pix_arrival -max $pix_budget $pix_inputs
set_input_delay {*}$pix_arrival -min 0.0 $pix_inputs

# AXI4-Lite
set axi_arrival [at_mean_arrival axi_clk]
set_input_delay {*}$axi_arrival -max $axi_budget $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max $axi_budget $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# Results
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max $result_budget $result_inputs
set_input_delay {*}$core_arrival -min 0.0 $result_inputs
set_output_delay {*}$core_arrival -max $result_budget $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# Test
set_input_delay {*}$core_arrival -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_arrival -min 0.0 $test_inputs
set_output_delay {*}$core_arrival -max [expr {0.4 * $core_period}] $test_outputs
set_output_delay {*}$core_arrival -min 0.0 $test_outputs

# Resets and BIST enable
# Outside shift these inputs are asynchronous to every register, so their budgets count from the clock edge at the
# pins. Counted from the mean register arrival, the tree's latency would fall inside the one-period bound below, which
# leaves out clock latency only at the registers.
set pix_async $pix_arrival
set core_async $core_arrival
set axi_async $axi_arrival
if {!$scan_shift} {
    set pix_async {-clock pix_clk}
    set core_async {-clock core_clk}
    set axi_async {-clock axi_clk}
}
set_input_delay {*}$pix_async -max [expr {0.4 * $pix_period}] [get_ports pix_rst_n]
set_input_delay {*}$pix_async -min 0.0 [get_ports pix_rst_n]
set_input_delay {*}$core_async -max [expr {0.4 * $core_period}] [get_ports {core_rst_n mbist_en}]
set_input_delay {*}$core_async -min 0.0 [get_ports {core_rst_n mbist_en}]
set_input_delay {*}$axi_async -max [expr {0.4 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_async -min 0.0 [get_ports axi_rst_n]

if {!$scan_shift} {
    # Resets are asserted asynchronously and released through two-flop synchronizers, and mbist_en enters through one.
    # Bound each to one period of its clock and drop hold, which a synchronizer does not need. In shift they are
    # timed as ordinary inputs, because the tester drives them from the same source as the clocks.
    set_max_delay $pix_period -ignore_clock_latency -from [get_ports pix_rst_n]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n mbist_en}]
    set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
    set_false_path -hold -from [get_ports {pix_rst_n core_rst_n axi_rst_n mbist_en}]
} else {
    # The reset pins reach their synchronizers' first stage as data. In shift, scan_en holds every scan flop on its
    # scan input, so these D inputs capture nothing and we drop their hold (-0.31 ns at slow on axi_rst_n in run
    # full-6). The three flops are in the chains, and the scan shift simulation of the final netlist (make
    # check-scan) shows every chain flop taking its scan input while scan_en is high. The pins keep their removal
    # checks at the registers that they reset.
    set_false_path -hold -from [get_ports {pix_rst_n core_rst_n axi_rst_n}] \
        -to [get_pins {u_pix_reset.u_sync.stage*/D u_core_reset.u_sync.stage*/D u_axi_reset.u_sync.stage*/D}]
}
