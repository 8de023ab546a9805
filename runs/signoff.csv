name,figure,value
lyssa_lpd,bench_lanes,4
lyssa_lpd,bench_score_cycles,65557
lyssa_lpd,bench_score_end_ns,937470
lyssa_lpd,bench_score_start_ns,391118
lyssa_lpd,bench_tail_cycles,85785
lyssa_lpd,bench_tail_end_ns,969565
lyssa_lpd,bench_tail_start_ns,254640
lyssa_lpd,cell_area_um2,1.49204e+06
lyssa_lpd,core_area_um2,4.98804e+06
lyssa_lpd,die_area_um2,5.21738e+06
lyssa_lpd,excepted_endpoints,275
lyssa_lpd,exceptions,18
lyssa_lpd,hold_slack_ns,-0.087603
lyssa_lpd,max_delays_ns,37.499
lyssa_lpd,period_ns,8.333
lyssa_lpd,power_mw,80.4765
lyssa_lpd,score_cycles_over_ideal,1.00032
lyssa_lpd,setup_slack_ns,0.095972
lyssa_lpd,synth_cells,49332
lyssa_lpd,timed_endpoints,94234
lyssa_lpd,wire_length_um,5.47178e+06
