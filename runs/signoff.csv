name,figure,value
pcc_demap,bench_cycles_per_sample,4
pcc_demap,cell_area_um2,2.11461e+06
pcc_demap,core_area_um2,4.57229e+06
pcc_demap,die_area_um2,4.77225e+06
pcc_demap,excepted_endpoints,7241
pcc_demap,exceptions,21
pcc_demap,hold_slack_ns,0.00757
pcc_demap,max_delays_ns,127.338
pcc_demap,period_ns,7.299
pcc_demap,power_mw,179.664
pcc_demap,setup_slack_ns,-1.08143
pcc_demap,synth_cells,109937
pcc_demap,timed_endpoints,66023
pcc_demap,wire_length_um,7.92074e+06
