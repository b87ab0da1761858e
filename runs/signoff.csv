name,figure,value
fulmar_mfa,bench_burst_cycles,1062
fulmar_mfa,cell_area_um2,1.00127e+06
fulmar_mfa,core_area_um2,3.23963e+06
fulmar_mfa,die_area_um2,3.3197e+06
fulmar_mfa,excepted_endpoints,2420
fulmar_mfa,exceptions,16
fulmar_mfa,hold_slack_ns,0.051798
fulmar_mfa,max_delays_ns,8
fulmar_mfa,period_ns,8.51
fulmar_mfa,power_mw,79.5806
fulmar_mfa,setup_slack_ns,-0.076452
fulmar_mfa,synth_cells,52331
fulmar_mfa,timed_endpoints,22128
fulmar_mfa,wire_length_um,3.4013e+06
fulmar_mfa_iqc,bench_burst_cycles,1064
fulmar_mfa_iqc,cell_area_um2,1.08673e+06
fulmar_mfa_iqc,core_area_um2,3.23963e+06
fulmar_mfa_iqc,die_area_um2,3.3197e+06
fulmar_mfa_iqc,excepted_endpoints,2946
fulmar_mfa_iqc,exceptions,16
fulmar_mfa_iqc,hold_slack_ns,0.050975
fulmar_mfa_iqc,max_delays_ns,8
fulmar_mfa_iqc,period_ns,8.51
fulmar_mfa_iqc,power_mw,84.6155
fulmar_mfa_iqc,setup_slack_ns,-0.158998
fulmar_mfa_iqc,synth_cells,56107
fulmar_mfa_iqc,timed_endpoints,24282
fulmar_mfa_iqc,wire_length_um,3.70896e+06
