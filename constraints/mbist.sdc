# Memory BIST mode, with the core clock at speed and the other clocks running

set pix_period 12.5
set core_period 8.333
set axi_period 16.666
set pix_clock_asynchronous 1
set scan_shift 0

# BIST runs with scan and the reset bypass off. mbist_en itself stays free, since it enters through a synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
