name,figure,value
nannygai_acq,bench_cycles_per_bin,59792
nannygai_acq,cell_area_um2,10893
nannygai_acq,core_area_um2,74058.6
nannygai_acq,die_area_um2,76448.8
nannygai_acq,excepted_endpoints,15482
nannygai_acq,exceptions,15
nannygai_acq,hold_slack_ns,-0.004094
nannygai_acq,max_delays_ns,10.9766
nannygai_acq,period_ns,0.976562
nannygai_acq,power_mw,109.774
nannygai_acq,setup_slack_ns,0.04134
nannygai_acq,synth_cells,54636
nannygai_acq,timed_endpoints,46348
nannygai_acq,wire_length_um,721638
