name,figure,value
pcc_demap,bench_cycles_per_sample,4
pcc_demap,cell_area_um2,2.12644e+06
pcc_demap,core_area_um2,4.39123e+06
pcc_demap,die_area_um2,4.58722e+06
pcc_demap,excepted_endpoints,6677
pcc_demap,exceptions,21
pcc_demap,hold_slack_ns,0.067489
pcc_demap,max_delays_ns,127.895
pcc_demap,period_ns,7.299
pcc_demap,power_mw,188.526
pcc_demap,setup_slack_ns,-1.35541
pcc_demap,synth_cells,108527
pcc_demap,timed_endpoints,63755
pcc_demap,wire_length_um,8.01724e+06
