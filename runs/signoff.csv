name,figure,value
nannygai_acq,bench_cycles_per_bin,59796
nannygai_acq,cell_area_um2,10904
nannygai_acq,core_area_um2,74032.8
nannygai_acq,die_area_um2,76422.5
nannygai_acq,excepted_endpoints,15568
nannygai_acq,exceptions,15
nannygai_acq,hold_slack_ns,0.007925
nannygai_acq,max_delays_ns,10.9766
nannygai_acq,period_ns,0.976562
nannygai_acq,power_mw,110.298
nannygai_acq,setup_slack_ns,0.086853
nannygai_acq,synth_cells,53408
nannygai_acq,timed_endpoints,46604
nannygai_acq,wire_length_um,722063
nannygai_acq_b0,bench_cycles_per_bin,59796
nannygai_acq_b0,cell_area_um2,10904
nannygai_acq_b0,core_area_um2,74032.8
nannygai_acq_b0,die_area_um2,76422.5
nannygai_acq_b0,excepted_endpoints,15573
nannygai_acq_b0,exceptions,15
nannygai_acq_b0,hold_slack_ns,0.007925
nannygai_acq_b0,max_delays_ns,10.9766
nannygai_acq_b0,period_ns,0.976562
nannygai_acq_b0,power_mw,110.3
nannygai_acq_b0,setup_slack_ns,0.086853
nannygai_acq_b0,synth_cells,53425
nannygai_acq_b0,timed_endpoints,46607
nannygai_acq_b0,wire_length_um,722565
nannygai_acq_c0,bench_cycles_per_bin,59796
nannygai_acq_c0,cell_area_um2,10495.2
nannygai_acq_c0,core_area_um2,74032.8
nannygai_acq_c0,die_area_um2,76422.5
nannygai_acq_c0,excepted_endpoints,15587
nannygai_acq_c0,exceptions,15
nannygai_acq_c0,hold_slack_ns,0.009628
nannygai_acq_c0,max_delays_ns,10.9766
nannygai_acq_c0,period_ns,0.976562
nannygai_acq_c0,power_mw,73.912
nannygai_acq_c0,setup_slack_ns,0.055176
nannygai_acq_c0,synth_cells,53531
nannygai_acq_c0,timed_endpoints,46705
nannygai_acq_c0,wire_length_um,700541
nannygai_acq_d0,bench_cycles_per_bin,59824
nannygai_acq_d0,cell_area_um2,11446.4
nannygai_acq_d0,core_area_um2,74032.8
nannygai_acq_d0,die_area_um2,76422.5
nannygai_acq_d0,excepted_endpoints,16327
nannygai_acq_d0,exceptions,15
nannygai_acq_d0,hold_slack_ns,0.007445
nannygai_acq_d0,max_delays_ns,10.9766
nannygai_acq_d0,period_ns,0.813802
nannygai_acq_d0,power_mw,85.0369
nannygai_acq_d0,setup_slack_ns,0.023857
nannygai_acq_d0,synth_cells,59597
nannygai_acq_d0,timed_endpoints,48889
nannygai_acq_d0,wire_length_um,733593
nannygai_acq_e0,bench_cycles_per_bin,59796
nannygai_acq_e0,cell_area_um2,10517.2
nannygai_acq_e0,core_area_um2,61724.8
nannygai_acq_e0,die_area_um2,63908.5
nannygai_acq_e0,excepted_endpoints,15587
nannygai_acq_e0,exceptions,15
nannygai_acq_e0,hold_slack_ns,0.007043
nannygai_acq_e0,max_delays_ns,10.9766
nannygai_acq_e0,period_ns,0.976562
nannygai_acq_e0,power_mw,74.5412
nannygai_acq_e0,setup_slack_ns,0.048016
nannygai_acq_e0,synth_cells,53531
nannygai_acq_e0,timed_endpoints,46705
nannygai_acq_e0,wire_length_um,693263
