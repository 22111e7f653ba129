name,figure,value
pcc_demap,bench_cycles_per_sample,4
pcc_demap,cell_area_um2,2.11759e+06
pcc_demap,core_area_um2,4.66419e+06
pcc_demap,die_area_um2,4.86613e+06
pcc_demap,excepted_endpoints,7241
pcc_demap,exceptions,21
pcc_demap,hold_slack_ns,0.048068
pcc_demap,max_delays_ns,126.996
pcc_demap,period_ns,7.299
pcc_demap,power_mw,179.562
pcc_demap,setup_slack_ns,-0.834095
pcc_demap,synth_cells,109937
pcc_demap,timed_endpoints,66023
pcc_demap,wire_length_um,8.00808e+06
