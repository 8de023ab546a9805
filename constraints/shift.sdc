# Scan shift mode, in which the tester drives every clock port at 25 MHz from one source

set pix_period 40.0
set core_period 40.0
set axi_period 40.0
set pix_clock_asynchronous 0
set scan_shift 1

# Chains select their scan inputs and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
