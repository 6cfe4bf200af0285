name,figure,value
kiln_mip,bench_cycles_per_mode,32
kiln_mip,bench_cycles_per_mode_4x4,2
kiln_mip,bench_cycles_per_mode_4x4_four,4.929
kiln_mip,bench_cycles_per_mode_4x4_six,3.333
kiln_mip,bench_cycles_per_mode_4x4_two,10.229
kiln_mip,bench_cycles_per_mode_8x8,8
kiln_mip,bench_cycles_per_mode_8x8_two,13.171
kiln_mip,bench_cycles_per_mode_lists,32
kiln_mip,bench_cycles_per_mode_no_dc,32
kiln_mip,bench_cycles_per_mode_one_bottom,32
kiln_mip,bench_cycles_per_mode_one_inner,32
kiln_mip,bench_cycles_per_mode_one_phase,32
kiln_mip,bench_cycles_per_mode_one_top,32
kiln_mip,bench_cycles_per_mode_pairs,32
kiln_mip,bench_cycles_per_mode_pairs_bottom,32
kiln_mip,bench_cycles_per_mode_pairs_inner,32
kiln_mip,bench_cycles_per_mode_pairs_top,32
kiln_mip,bench_cycles_per_mode_peak,2
kiln_mip,bench_cycles_per_mode_tiles,32
kiln_mip,bench_peak_end_ns,119936
kiln_mip,bench_peak_start_ns,117824
kiln_mip,cell_area_um2,2495.51
kiln_mip,core_area_um2,8943.31
kiln_mip,die_area_um2,9041.82
kiln_mip,excepted_endpoints,0
kiln_mip,exceptions,2
kiln_mip,hold_slack_ns,0.007787
kiln_mip,period_ns,1
kiln_mip,power_mw,24.9685
kiln_mip,setup_slack_ns,0.013166
kiln_mip,synth_cells,12446
kiln_mip,timed_endpoints,15202
kiln_mip,wire_length_um,183108
kiln_rmd,bench_cycles_per_mode,32
kiln_rmd,bench_cycles_per_mode_4x4,2
kiln_rmd,bench_cycles_per_mode_4x4_four,4.929
kiln_rmd,bench_cycles_per_mode_4x4_six,3.333
kiln_rmd,bench_cycles_per_mode_4x4_two,10.229
kiln_rmd,bench_cycles_per_mode_8x8,8
kiln_rmd,bench_cycles_per_mode_8x8_two,13.171
kiln_rmd,bench_cycles_per_mode_lists,32
kiln_rmd,bench_cycles_per_mode_no_dc,32
kiln_rmd,bench_cycles_per_mode_one_bottom,32
kiln_rmd,bench_cycles_per_mode_one_inner,32
kiln_rmd,bench_cycles_per_mode_one_phase,32
kiln_rmd,bench_cycles_per_mode_one_top,32
kiln_rmd,bench_cycles_per_mode_pairs,32
kiln_rmd,bench_cycles_per_mode_pairs_bottom,32
kiln_rmd,bench_cycles_per_mode_pairs_inner,32
kiln_rmd,bench_cycles_per_mode_pairs_top,32
kiln_rmd,bench_cycles_per_mode_peak,2
kiln_rmd,bench_cycles_per_mode_tiles,32
kiln_rmd,bench_peak_end_ns,119936
kiln_rmd,bench_peak_start_ns,117824
kiln_rmd,cell_area_um2,20211.5
kiln_rmd,core_area_um2,57794.5
kiln_rmd,die_area_um2,58051.9
kiln_rmd,excepted_endpoints,2930
kiln_rmd,exceptions,11
kiln_rmd,hold_slack_ns,0.002924
kiln_rmd,max_delays_ns,1
kiln_rmd,period_ns,1
kiln_rmd,power_mw,102.967
kiln_rmd,setup_slack_ns,0.018862
kiln_rmd,synth_cells,119626
kiln_rmd,timed_endpoints,142785
kiln_rmd,wire_length_um,908377
