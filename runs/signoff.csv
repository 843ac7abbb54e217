name,figure,value
tfe,bench_cycles,37688
tfe,bench_sample_msps,1280
tfe,bench_virus_mean_abs_residual,2727
tfe,cell_area_um2,2.45129e+06
tfe,core_area_um2,5.24861e+06
tfe,die_area_um2,5.35001e+06
tfe,excepted_endpoints,26
tfe,exceptions,16
tfe,hold_slack_ns,0.053349
tfe,max_delays_ns,18.75
tfe,period_ns,6.25
tfe,power_mw,299.838
tfe,setup_slack_ns,0.113705
tfe,synth_cells,110856
tfe,timed_endpoints,173139
tfe,wire_length_um,8.44615e+06
tfe-eco,bench_cycles,37688
tfe-eco,bench_sample_msps,1280
tfe-eco,bench_virus_mean_abs_residual,2727
tfe-eco,cell_area_um2,2.45373e+06
tfe-eco,core_area_um2,5.24861e+06
tfe-eco,die_area_um2,5.35001e+06
tfe-eco,excepted_endpoints,26
tfe-eco,exceptions,16
tfe-eco,hold_slack_ns,0.053349
tfe-eco,max_delays_ns,18.75
tfe-eco,period_ns,6.25
tfe-eco,power_mw,299.563
tfe-eco,setup_slack_ns,0.113461
tfe-eco,synth_cells,110683
tfe-eco,timed_endpoints,172811
tfe-eco,wire_length_um,8.4643e+06
tfe-lp,bench_cycles,37688
tfe-lp,bench_sample_msps,1280
tfe-lp,bench_virus_mean_abs_residual,2727
tfe-lp,cell_area_um2,2.39749e+06
tfe-lp,core_area_um2,5.24861e+06
tfe-lp,die_area_um2,5.35001e+06
tfe-lp,excepted_endpoints,22
tfe-lp,exceptions,16
tfe-lp,hold_slack_ns,0.068284
tfe-lp,max_delays_ns,18.75
tfe-lp,period_ns,6.25
tfe-lp,power_mw,277.894
tfe-lp,setup_slack_ns,0.161945
tfe-lp,synth_cells,112604
tfe-lp,timed_endpoints,173049
tfe-lp,wire_length_um,8.48974e+06
