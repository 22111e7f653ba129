name,figure,value
pcc_demap,bench_cycles_per_sample,4
pcc_demap,cell_area_um2,2.11411e+06
pcc_demap,core_area_um2,4.52704e+06
pcc_demap,die_area_um2,4.80368e+06
pcc_demap,excepted_endpoints,7209
pcc_demap,exceptions,20
pcc_demap,hold_slack_ns,0.075485
pcc_demap,max_delays_ns,87.2594
pcc_demap,period_ns,7.299
pcc_demap,setup_slack_ns,-0.564497
pcc_demap,synth_cells,108741
pcc_demap,timed_endpoints,66557
pcc_demap,wire_length_um,7.94754e+06
