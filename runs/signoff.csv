name,figure,value
rohc_gse-base,bench_rtp48_bytes_per_cycle,4
rohc_gse-base,cell_area_um2,889368
rohc_gse-base,core_area_um2,2.88794e+06
rohc_gse-base,die_area_um2,2.99672e+06
rohc_gse-base,excepted_endpoints,5728
rohc_gse-base,exceptions,16
rohc_gse-base,hold_slack_ns,0.062853
rohc_gse-base,max_delays_ns,8
rohc_gse-base,period_ns,8.333
rohc_gse-base,power_mw,34.579
rohc_gse-base,setup_slack_ns,0.245683
rohc_gse-base,synth_cells,39255
rohc_gse-base,timed_endpoints,40314
rohc_gse-base,wire_length_um,3.24601e+06
rohc_gse_final,bench_rtp48_bytes_per_cycle,4
rohc_gse_final,cell_area_um2,934478
rohc_gse_final,core_area_um2,2.88794e+06
rohc_gse_final,die_area_um2,2.99672e+06
rohc_gse_final,excepted_endpoints,6318
rohc_gse_final,exceptions,16
rohc_gse_final,hold_slack_ns,0.059542
rohc_gse_final,max_delays_ns,8
rohc_gse_final,period_ns,8.333
rohc_gse_final,power_mw,37.7199
rohc_gse_final,setup_slack_ns,0.204975
rohc_gse_final,synth_cells,42026
rohc_gse_final,timed_endpoints,42286
rohc_gse_final,wire_length_um,3.56522e+06
