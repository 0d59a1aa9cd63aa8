name,figure,value
rohc_gse-base,bench_rtp48_bytes_per_cycle,4
rohc_gse-base,cell_area_um2,955846
rohc_gse-base,core_area_um2,2.88794e+06
rohc_gse-base,die_area_um2,2.99672e+06
rohc_gse-base,excepted_endpoints,5748
rohc_gse-base,exceptions,16
rohc_gse-base,hold_slack_ns,0.065153
rohc_gse-base,max_delays_ns,8
rohc_gse-base,period_ns,8.333
rohc_gse-base,power_mw,53.7544
rohc_gse-base,setup_slack_ns,0.338138
rohc_gse-base,synth_cells,37888
rohc_gse-base,timed_endpoints,41688
rohc_gse-base,wire_length_um,3.42799e+06
