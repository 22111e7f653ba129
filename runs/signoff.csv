name,figure,value
pcc_demap,bench_cycles_per_sample,4
pcc_demap,cell_area_um2,2.01335e+06
pcc_demap,core_area_um2,4.66419e+06
pcc_demap,die_area_um2,4.86613e+06
pcc_demap,excepted_endpoints,7279
pcc_demap,exceptions,21
pcc_demap,hold_slack_ns,0.038876
pcc_demap,max_delays_ns,127.4
pcc_demap,period_ns,7.299
pcc_demap,power_mw,173.278
pcc_demap,setup_slack_ns,-0.965987
pcc_demap,synth_cells,108374
pcc_demap,timed_endpoints,66170
pcc_demap,wire_length_um,7.32502e+06
