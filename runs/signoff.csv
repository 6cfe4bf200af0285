name,figure,value
kiln_mip,bench_cycles_per_mode,32
kiln_mip,bench_cycles_per_mode_4x4,2
kiln_mip,bench_cycles_per_mode_8x8,8
kiln_mip,bench_cycles_per_mode_no_dc,32
kiln_mip,bench_cycles_per_mode_pairs,43.5
kiln_mip,bench_cycles_per_mode_peak,2
kiln_mip,bench_peak_end_ns,119766
kiln_mip,bench_peak_start_ns,117654
kiln_mip,cell_area_um2,2511.97
kiln_mip,core_area_um2,8976.94
kiln_mip,die_area_um2,9075.55
kiln_mip,excepted_endpoints,0
kiln_mip,exceptions,2
kiln_mip,hold_slack_ns,0.003744
kiln_mip,period_ns,1
kiln_mip,power_mw,24.7846
kiln_mip,setup_slack_ns,0.018353
kiln_mip,synth_cells,12508
kiln_mip,timed_endpoints,15202
kiln_mip,wire_length_um,181381
kiln_rmd,bench_cycles_per_mode,32
kiln_rmd,bench_cycles_per_mode_4x4,2
kiln_rmd,bench_cycles_per_mode_8x8,8
kiln_rmd,bench_cycles_per_mode_no_dc,32
kiln_rmd,bench_cycles_per_mode_pairs,43.5
kiln_rmd,bench_cycles_per_mode_peak,2
kiln_rmd,bench_peak_end_ns,119766
kiln_rmd,bench_peak_start_ns,117654
kiln_rmd,cell_area_um2,17825.9
kiln_rmd,core_area_um2,57794.5
kiln_rmd,die_area_um2,58051.9
kiln_rmd,excepted_endpoints,2972
kiln_rmd,exceptions,11
kiln_rmd,hold_slack_ns,0.002433
kiln_rmd,max_delays_ns,1
kiln_rmd,period_ns,1
kiln_rmd,power_mw,105.01
kiln_rmd,setup_slack_ns,0.007777
kiln_rmd,synth_cells,103742
kiln_rmd,timed_endpoints,124201
kiln_rmd,wire_length_um,812444
