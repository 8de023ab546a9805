# Functional mode, with clocks at speed and the test inputs held inactive

set pix_period 12.5
set core_period 8.333
set axi_period 16.666
set pix_clock_asynchronous 1
set scan_shift 0

# Scan muxes and clock gate test enables stay in their functional position
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
