name,figure,value
fulmar_mfa,bench_burst_cycles,1062
fulmar_mfa,cell_area_um2,994703
fulmar_mfa,core_area_um2,3.23963e+06
fulmar_mfa,die_area_um2,3.3197e+06
fulmar_mfa,excepted_endpoints,3342
fulmar_mfa,exceptions,18
fulmar_mfa,hold_slack_ns,0.05788
fulmar_mfa,max_delays_ns,8
fulmar_mfa,multicycles,3
fulmar_mfa,period_ns,8.51
fulmar_mfa,power_mw,80.3376
fulmar_mfa,setup_slack_ns,0.156879
fulmar_mfa,synth_cells,52439
fulmar_mfa,timed_endpoints,22204
fulmar_mfa,wire_length_um,3.42846e+06
fulmar_mfa_acs8,bench_burst_cycles,2095
fulmar_mfa_acs8,cell_area_um2,894721
fulmar_mfa_acs8,core_area_um2,3.01621e+06
fulmar_mfa_acs8,die_area_um2,3.09351e+06
fulmar_mfa_acs8,excepted_endpoints,2974
fulmar_mfa_acs8,exceptions,18
fulmar_mfa_acs8,hold_slack_ns,0.053125
fulmar_mfa_acs8,max_delays_ns,8
fulmar_mfa_acs8,multicycles,3
fulmar_mfa_acs8,period_ns,8.51
fulmar_mfa_acs8,power_mw,66.8393
fulmar_mfa_acs8,setup_slack_ns,0.045709
fulmar_mfa_acs8,synth_cells,46283
fulmar_mfa_acs8,timed_endpoints,22298
fulmar_mfa_acs8,wire_length_um,2.93786e+06
fulmar_mfa_eco1,bench_burst_cycles,1062
fulmar_mfa_eco1,cell_area_um2,993281
fulmar_mfa_eco1,core_area_um2,3.23963e+06
fulmar_mfa_eco1,die_area_um2,3.3197e+06
fulmar_mfa_eco1,excepted_endpoints,3316
fulmar_mfa_eco1,exceptions,18
fulmar_mfa_eco1,hold_slack_ns,0.054693
fulmar_mfa_eco1,max_delays_ns,8
fulmar_mfa_eco1,multicycles,3
fulmar_mfa_eco1,period_ns,8.51
fulmar_mfa_eco1,power_mw,79.2503
fulmar_mfa_eco1,setup_slack_ns,0.111073
fulmar_mfa_eco1,synth_cells,52350
fulmar_mfa_eco1,timed_endpoints,22128
fulmar_mfa_eco1,wire_length_um,3.44636e+06
fulmar_mfa_iqc,bench_burst_cycles,1064
fulmar_mfa_iqc,cell_area_um2,1.09115e+06
fulmar_mfa_iqc,core_area_um2,3.23963e+06
fulmar_mfa_iqc,die_area_um2,3.3197e+06
fulmar_mfa_iqc,excepted_endpoints,3866
fulmar_mfa_iqc,exceptions,18
fulmar_mfa_iqc,hold_slack_ns,0.057851
fulmar_mfa_iqc,max_delays_ns,8
fulmar_mfa_iqc,multicycles,3
fulmar_mfa_iqc,period_ns,8.51
fulmar_mfa_iqc,power_mw,84.4612
fulmar_mfa_iqc,setup_slack_ns,0.133428
fulmar_mfa_iqc,synth_cells,57584
fulmar_mfa_iqc,timed_endpoints,24825
fulmar_mfa_iqc,wire_length_um,3.79107e+06
fulmar_mfa_iqc_eco1,bench_burst_cycles,1064
fulmar_mfa_iqc_eco1,cell_area_um2,1.07972e+06
fulmar_mfa_iqc_eco1,core_area_um2,3.23963e+06
fulmar_mfa_iqc_eco1,die_area_um2,3.3197e+06
fulmar_mfa_iqc_eco1,excepted_endpoints,3842
fulmar_mfa_iqc_eco1,exceptions,18
fulmar_mfa_iqc_eco1,hold_slack_ns,0.055692
fulmar_mfa_iqc_eco1,max_delays_ns,8
fulmar_mfa_iqc_eco1,multicycles,3
fulmar_mfa_iqc_eco1,period_ns,8.51
fulmar_mfa_iqc_eco1,power_mw,85.8975
fulmar_mfa_iqc_eco1,setup_slack_ns,0.04124
fulmar_mfa_iqc_eco1,synth_cells,56399
fulmar_mfa_iqc_eco1,timed_endpoints,24282
fulmar_mfa_iqc_eco1,wire_length_um,3.69335e+06
