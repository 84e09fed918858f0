name,figure,value
tcc_bank,bench_export_cycles_per_record,1.9995
tcc_bank,bench_update_mups,1060.4
tcc_bank,cell_area_um2,5180.38
tcc_bank,core_area_um2,16040.8
tcc_bank,die_area_um2,16674.7
tcc_bank,excepted_endpoints,0
tcc_bank,exceptions,4
tcc_bank,hold_slack_ns,0.006837
tcc_bank,period_ns,0.943
tcc_bank,power_mw,36.9907
tcc_bank,setup_slack_ns,0.013577
tcc_bank,synth_cells,23632
tcc_bank,timed_endpoints,33220
tcc_bank,wire_length_um,291732
