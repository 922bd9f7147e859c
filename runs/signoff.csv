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
foremast_gmf,cell_area_um2,10744.4
foremast_gmf,core_area_um2,106986
foremast_gmf,die_area_um2,313715
foremast_gmf,excepted_endpoints,220
foremast_gmf,exceptions,28
foremast_gmf,hold_slack_ns,0.00648
foremast_gmf,max_delays_ns,8.571
foremast_gmf,period_ns,0.714
foremast_gmf,power_mw,949.062
foremast_gmf,setup_slack_ns,0.009001
foremast_gmf,synth_cells,35953
foremast_gmf,timed_endpoints,62958
foremast_gmf,wire_length_um,2.09672e+06
gmf_bank,cell_area_um2,1940.7
gmf_bank,core_area_um2,20873.8
gmf_bank,die_area_um2,24111.8
gmf_bank,excepted_endpoints,0
gmf_bank,exceptions,2
gmf_bank,hold_slack_ns,0.011941
gmf_bank,period_ns,0.714
gmf_bank,power_mw,108.866
gmf_bank,setup_slack_ns,0.043786
gmf_bank,synth_cells,8890
gmf_bank,timed_endpoints,14742
gmf_bank,wire_length_um,266456
