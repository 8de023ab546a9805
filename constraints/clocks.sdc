# Clocks of lyssa_lpd, with periods and the pixel clock relation set by the mode file

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk is core_clk divided by two outside the block, with rising edges aligned at the pins, so both are timed together
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Pixel FIFO crossing
if {$pix_clock_asynchronous} {
    # pix_clk is asynchronous to core_clk. Only the Gray pointers, the FIFO's reset handshake and FIFO words that a
    # synchronized pointer qualifies cross here. We bound their skew to one core_clk period and drop hold, which has
    # no meaning across an asynchronous crossing.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
}

# Pixel FIFO words and synchronizers in shift
if {$scan_shift} {
    # In shift, scan_en holds every scan flop on its scan input, so the D inputs of the FIFO's core-side read register
    # and of the synchronizers' stages capture nothing, and what reaches them from the other clock's registers has no
    # hold to meet. The two trees are balanced apart, by 2.7 ns at the slow corner in the first full pass and 2.3 ns
    # on the synchronizers in the third. Scan data crosses between the two clocks only through the chains' lockup
    # latches, whose checks stay.
    set_false_path -hold -from [get_clocks pix_clk] -to [get_pins {u_pixel_in.fifo_data*/D}]
    set_false_path -hold -from [get_clocks pix_clk] \
        -to [get_pins {u_pixel_in.u_sync_valid.stage*/D u_pixel_in.u_sync_write_gray.stage*/D}]
    set_false_path -hold -from [get_clocks core_clk] \
        -to [get_pins {u_pixel_in.u_sync_ready.stage*/D u_pixel_in.u_sync_read_gray.stage*/D}]
}
