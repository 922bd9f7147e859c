name,figure,value
gmf_bank,bench_beats_per_cycle,1
gmf_bank,bench_padded_beats,0
gmf_bank,bench_slices_per_cycle,1
gmf_bank,cell_area_um2,2288.96
gmf_bank,core_area_um2,21320.3
gmf_bank,die_area_um2,24559.7
gmf_bank,excepted_endpoints,0
gmf_bank,exceptions,2
gmf_bank,hold_slack_ns,0.012033
gmf_bank,period_ns,0.714
gmf_bank,power_mw,97.9147
gmf_bank,setup_slack_ns,0.032477
gmf_bank,synth_cells,8890
gmf_bank,timed_endpoints,14742
gmf_bank,wire_length_um,292895
