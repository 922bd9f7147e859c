name,figure,value
foremast_gmf,bench_beats_per_cycle,1
foremast_gmf,bench_full512_dispatch_beats_per_cycle,1
foremast_gmf,bench_nopad_beats_per_cycle,1
foremast_gmf,bench_nopad_padded_beats,0
foremast_gmf,bench_nopad_slices_per_cycle,1
foremast_gmf,bench_padded_beats,0
foremast_gmf,bench_random64_beats_per_cycle,1
foremast_gmf,bench_random64_padded_beats,44544
foremast_gmf,bench_random64_slices_per_cycle,0.2689
foremast_gmf,bench_slices_per_cycle,1
foremast_gmf,cell_area_um2,9340.52
foremast_gmf,core_area_um2,109427
foremast_gmf,die_area_um2,313715
foremast_gmf,excepted_endpoints,220
foremast_gmf,exceptions,28
foremast_gmf,hold_slack_ns,0.007567
foremast_gmf,max_delays_ns,8.571
foremast_gmf,period_ns,0.714
foremast_gmf,power_mw,947.651
foremast_gmf,setup_slack_ns,0.008909
foremast_gmf,synth_cells,35963
foremast_gmf,timed_endpoints,63062
foremast_gmf,wire_length_um,2.09937e+06
foremast_gmf_eco,bench_beats_per_cycle,1
foremast_gmf_eco,bench_full512_dispatch_beats_per_cycle,1
foremast_gmf_eco,bench_nopad_beats_per_cycle,1
foremast_gmf_eco,bench_nopad_padded_beats,0
foremast_gmf_eco,bench_nopad_slices_per_cycle,1
foremast_gmf_eco,bench_padded_beats,0
foremast_gmf_eco,bench_random64_beats_per_cycle,1
foremast_gmf_eco,bench_random64_padded_beats,44544
foremast_gmf_eco,bench_random64_slices_per_cycle,0.2689
foremast_gmf_eco,bench_slices_per_cycle,1
foremast_gmf_eco,cell_area_um2,9340.52
foremast_gmf_eco,core_area_um2,109427
foremast_gmf_eco,die_area_um2,313715
foremast_gmf_eco,excepted_endpoints,220
foremast_gmf_eco,exceptions,28
foremast_gmf_eco,hold_slack_ns,0.007563
foremast_gmf_eco,max_delays_ns,8.571
foremast_gmf_eco,period_ns,0.714
foremast_gmf_eco,power_mw,947.653
foremast_gmf_eco,setup_slack_ns,0.008987
foremast_gmf_eco,synth_cells,35716
foremast_gmf_eco,timed_endpoints,63064
foremast_gmf_eco,wire_length_um,2.10033e+06
foremast_gmf_n4,bench_beats_per_cycle,1
foremast_gmf_n4,bench_full512_dispatch_beats_per_cycle,0.9394
foremast_gmf_n4,bench_nopad_beats_per_cycle,1
foremast_gmf_n4,bench_nopad_padded_beats,0
foremast_gmf_n4,bench_nopad_slices_per_cycle,1
foremast_gmf_n4,bench_padded_beats,0
foremast_gmf_n4,bench_random64_beats_per_cycle,1
foremast_gmf_n4,bench_random64_padded_beats,44544
foremast_gmf_n4,bench_random64_slices_per_cycle,0.2689
foremast_gmf_n4,bench_slices_per_cycle,1
foremast_gmf_n4,cell_area_um2,8149.26
foremast_gmf_n4,core_area_um2,114498
foremast_gmf_n4,die_area_um2,305067
foremast_gmf_n4,excepted_endpoints,220
foremast_gmf_n4,exceptions,28
foremast_gmf_n4,hold_slack_ns,0.005765
foremast_gmf_n4,max_delays_ns,8.571
foremast_gmf_n4,period_ns,0.714
foremast_gmf_n4,power_mw,882.204
foremast_gmf_n4,setup_slack_ns,0.007127
foremast_gmf_n4,synth_cells,32013
foremast_gmf_n4,timed_endpoints,54350
foremast_gmf_n4,wire_length_um,1.36038e+06
gmf_bank,cell_area_um2,1925.22
gmf_bank,core_area_um2,20576.1
gmf_bank,die_area_um2,23813.2
gmf_bank,excepted_endpoints,0
gmf_bank,exceptions,2
gmf_bank,hold_slack_ns,0.008696
gmf_bank,period_ns,0.714
gmf_bank,power_mw,109.263
gmf_bank,setup_slack_ns,0.040346
gmf_bank,synth_cells,8890
gmf_bank,timed_endpoints,14762
gmf_bank,wire_length_um,279364
gmf_bank_n4,cell_area_um2,2245.23
gmf_bank_n4,core_area_um2,38533.5
gmf_bank_n4,die_area_um2,44939.1
gmf_bank_n4,excepted_endpoints,0
gmf_bank_n4,exceptions,2
gmf_bank_n4,hold_slack_ns,0.006223
gmf_bank_n4,period_ns,0.714
gmf_bank_n4,power_mw,205.375
gmf_bank_n4,setup_slack_ns,0.029984
gmf_bank_n4,synth_cells,9541
gmf_bank_n4,timed_endpoints,17278
gmf_bank_n4,wire_length_um,523503
