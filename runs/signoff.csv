name,figure,value
pcc_demap,bench_cycles_per_sample,4
pcc_demap,cell_area_um2,2.00622e+06
pcc_demap,core_area_um2,4.52704e+06
pcc_demap,die_area_um2,4.80368e+06
pcc_demap,excepted_endpoints,7231
pcc_demap,exceptions,21
pcc_demap,hold_slack_ns,0.03985
pcc_demap,max_delays_ns,127.526
pcc_demap,period_ns,7.299
pcc_demap,power_mw,173
pcc_demap,setup_slack_ns,0.020631
pcc_demap,synth_cells,108261
pcc_demap,timed_endpoints,66542
pcc_demap,wire_length_um,7.22442e+06
