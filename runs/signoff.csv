name,figure,value
fulmar_mfa,bench_burst_cycles,1062
fulmar_mfa,cell_area_um2,1.00736e+06
fulmar_mfa,core_area_um2,3.23963e+06
fulmar_mfa,die_area_um2,3.3197e+06
fulmar_mfa,excepted_endpoints,2412
fulmar_mfa,exceptions,16
fulmar_mfa,hold_slack_ns,-0.045671
fulmar_mfa,max_delays_ns,8
fulmar_mfa,period_ns,8.51
fulmar_mfa,power_mw,78.5372
fulmar_mfa,setup_slack_ns,-0.705081
fulmar_mfa,synth_cells,53818
fulmar_mfa,timed_endpoints,22132
fulmar_mfa,wire_length_um,3.44461e+06
fulmar_mfa_iqc,bench_burst_cycles,1066
fulmar_mfa_iqc,cell_area_um2,1.08375e+06
fulmar_mfa_iqc,core_area_um2,3.23963e+06
fulmar_mfa_iqc,die_area_um2,3.3197e+06
fulmar_mfa_iqc,excepted_endpoints,2944
fulmar_mfa_iqc,exceptions,16
fulmar_mfa_iqc,hold_slack_ns,0.033909
fulmar_mfa_iqc,max_delays_ns,8
fulmar_mfa_iqc,period_ns,8.51
fulmar_mfa_iqc,power_mw,83.6913
fulmar_mfa_iqc,setup_slack_ns,-1.01763
fulmar_mfa_iqc,synth_cells,57871
fulmar_mfa_iqc,timed_endpoints,24544
fulmar_mfa_iqc,wire_length_um,3.6243e+06
