name,figure,value
tcc_bank,bench_export_cycles_per_record,1.9995
tcc_bank,bench_update_mups,1060.4
tcc_bank,cell_area_um2,5097.66
tcc_bank,core_area_um2,16040.8
tcc_bank,die_area_um2,16674.7
tcc_bank,excepted_endpoints,0
tcc_bank,exceptions,4
tcc_bank,hold_slack_ns,0.007058
tcc_bank,period_ns,0.943
tcc_bank,power_mw,37.1838
tcc_bank,setup_slack_ns,0.015553
tcc_bank,synth_cells,23632
tcc_bank,timed_endpoints,33220
tcc_bank,wire_length_um,305347
tcc_bank-rev2,bench_export_cycles_per_record,1.9995
tcc_bank-rev2,bench_update_mups,1060.4
tcc_bank-rev2,cell_area_um2,5246.9
tcc_bank-rev2,core_area_um2,15463.6
tcc_bank-rev2,die_area_um2,16080.6
tcc_bank-rev2,excepted_endpoints,0
tcc_bank-rev2,exceptions,4
tcc_bank-rev2,hold_slack_ns,0.002527
tcc_bank-rev2,period_ns,0.943
tcc_bank-rev2,power_mw,37.1759
tcc_bank-rev2,setup_slack_ns,0.017178
tcc_bank-rev2,synth_cells,23632
tcc_bank-rev2,timed_endpoints,33220
tcc_bank-rev2,wire_length_um,314410
tcc_top,bench_export_cycles_per_record,1.9995
tcc_top,bench_update_mups,1060.4
tcc_top,cell_area_um2,6312.35
tcc_top,core_area_um2,101769
tcc_top,die_area_um2,103211
tcc_top,excepted_endpoints,612
tcc_top,exceptions,10
tcc_top,hold_slack_ns,0.000601
tcc_top,max_delays_ns,0.943
tcc_top,period_ns,0.943
tcc_top,power_mw,171.043
tcc_top,setup_slack_ns,0.020416
tcc_top,synth_cells,17573
tcc_top,timed_endpoints,30664
tcc_top,wire_length_um,669045
tcc_top-rev2,bench_export_cycles_per_record,1.9995
tcc_top-rev2,bench_update_mups,1060.4
tcc_top-rev2,cell_area_um2,6928.87
tcc_top-rev2,core_area_um2,98430.7
tcc_top-rev2,die_area_um2,99855
tcc_top-rev2,excepted_endpoints,612
tcc_top-rev2,exceptions,10
tcc_top-rev2,hold_slack_ns,0.003446
tcc_top-rev2,max_delays_ns,0.943
tcc_top-rev2,period_ns,0.943
tcc_top-rev2,power_mw,171.894
tcc_top-rev2,setup_slack_ns,0.016211
tcc_top-rev2,synth_cells,17573
tcc_top-rev2,timed_endpoints,30664
tcc_top-rev2,wire_length_um,821644
