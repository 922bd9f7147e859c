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
foremast_gmf,cell_area_um2,9270.62
foremast_gmf,core_area_um2,109427
foremast_gmf,die_area_um2,313715
foremast_gmf,excepted_endpoints,220
foremast_gmf,exceptions,28
foremast_gmf,hold_slack_ns,0.00756
foremast_gmf,max_delays_ns,8.571
foremast_gmf,period_ns,0.714
foremast_gmf,power_mw,947.344
foremast_gmf,setup_slack_ns,0.00868
foremast_gmf,synth_cells,35963
foremast_gmf,timed_endpoints,62958
foremast_gmf,wire_length_um,2.09759e+06
gmf_bank,cell_area_um2,1905.65
gmf_bank,core_area_um2,20576.1
gmf_bank,die_area_um2,23813.2
gmf_bank,excepted_endpoints,0
gmf_bank,exceptions,2
gmf_bank,hold_slack_ns,0.008055
gmf_bank,period_ns,0.714
gmf_bank,power_mw,109.239
gmf_bank,setup_slack_ns,0.040327
gmf_bank,synth_cells,8890
gmf_bank,timed_endpoints,14742
gmf_bank,wire_length_um,278951
