name,figure,value
lublin_cfar,bench_cycles_per_kpixel,2000
lublin_cfar,bench_tile_cycles_per_kpixel,14050
lublin_cfar,cell_area_um2,981765
lublin_cfar,core_area_um2,4.23645e+06
lublin_cfar,die_area_um2,4.32593e+06
lublin_cfar,excepted_endpoints,3540
lublin_cfar,exceptions,22
lublin_cfar,hold_slack_ns,0.046601
lublin_cfar,max_delays_ns,98.51
lublin_cfar,period_ns,8.51
lublin_cfar,power_mw,52.8555
lublin_cfar,setup_slack_ns,1.09612
lublin_cfar,synth_cells,39003
lublin_cfar,timed_endpoints,41550
lublin_cfar,wire_length_um,3.09045e+06
lublin_cfar_135,bench_cycles_per_kpixel,2000
lublin_cfar_135,bench_tile_cycles_per_kpixel,14050
lublin_cfar_135,cell_area_um2,983802
lublin_cfar_135,core_area_um2,4.23645e+06
lublin_cfar_135,die_area_um2,4.32593e+06
lublin_cfar_135,excepted_endpoints,3540
lublin_cfar_135,exceptions,22
lublin_cfar_135,hold_slack_ns,0.037804
lublin_cfar_135,max_delays_ns,105.917
lublin_cfar_135,period_ns,7.407
lublin_cfar_135,power_mw,59.4523
lublin_cfar_135,setup_slack_ns,0.364332
lublin_cfar_135,synth_cells,39003
lublin_cfar_135,timed_endpoints,41550
lublin_cfar_135,wire_length_um,3.12307e+06
lublin_cfar_compact,bench_cycles_per_kpixel,2000
lublin_cfar_compact,bench_tile_cycles_per_kpixel,14050
lublin_cfar_compact,cell_area_um2,971149
lublin_cfar_compact,core_area_um2,3.61439e+06
lublin_cfar_compact,die_area_um2,3.69708e+06
lublin_cfar_compact,excepted_endpoints,3540
lublin_cfar_compact,exceptions,22
lublin_cfar_compact,hold_slack_ns,0.027354
lublin_cfar_compact,max_delays_ns,98.51
lublin_cfar_compact,period_ns,8.51
lublin_cfar_compact,power_mw,52.284
lublin_cfar_compact,setup_slack_ns,0.732778
lublin_cfar_compact,synth_cells,39003
lublin_cfar_compact,timed_endpoints,41550
lublin_cfar_compact,wire_length_um,3.06917e+06
lublin_cfar_compact_135,bench_cycles_per_kpixel,2000
lublin_cfar_compact_135,bench_tile_cycles_per_kpixel,14050
lublin_cfar_compact_135,cell_area_um2,1.01816e+06
lublin_cfar_compact_135,core_area_um2,3.61439e+06
lublin_cfar_compact_135,die_area_um2,3.69708e+06
lublin_cfar_compact_135,excepted_endpoints,3540
lublin_cfar_compact_135,exceptions,22
lublin_cfar_compact_135,hold_slack_ns,0.019886
lublin_cfar_compact_135,max_delays_ns,105.917
lublin_cfar_compact_135,period_ns,7.407
lublin_cfar_compact_135,power_mw,61.6066
lublin_cfar_compact_135,setup_slack_ns,0.357542
lublin_cfar_compact_135,synth_cells,39003
lublin_cfar_compact_135,timed_endpoints,41550
lublin_cfar_compact_135,wire_length_um,3.30316e+06
lublin_cfar_compact_135_at_117,bench_cycles_per_kpixel,2000
lublin_cfar_compact_135_at_117,bench_tile_cycles_per_kpixel,14050
lublin_cfar_compact_135_at_117,cell_area_um2,1.01816e+06
lublin_cfar_compact_135_at_117,core_area_um2,3.61439e+06
lublin_cfar_compact_135_at_117,die_area_um2,3.69708e+06
lublin_cfar_compact_135_at_117,excepted_endpoints,3540
lublin_cfar_compact_135_at_117,exceptions,22
lublin_cfar_compact_135_at_117,hold_slack_ns,0.019886
lublin_cfar_compact_135_at_117,max_delays_ns,98.51
lublin_cfar_compact_135_at_117,period_ns,8.51
lublin_cfar_compact_135_at_117,power_mw,53.8273
lublin_cfar_compact_135_at_117,setup_slack_ns,1.46054
lublin_cfar_compact_135_at_117,synth_cells,39003
lublin_cfar_compact_135_at_117,timed_endpoints,41550
lublin_cfar_compact_135_at_117,wire_length_um,3.30316e+06
lublin_cfar_eco_decision,bench_cycles_per_kpixel,2000
lublin_cfar_eco_decision,bench_tile_cycles_per_kpixel,14050
lublin_cfar_eco_decision,cell_area_um2,1.01813e+06
lublin_cfar_eco_decision,core_area_um2,3.61439e+06
lublin_cfar_eco_decision,die_area_um2,3.69708e+06
lublin_cfar_eco_decision,excepted_endpoints,3540
lublin_cfar_eco_decision,exceptions,22
lublin_cfar_eco_decision,hold_slack_ns,0.019886
lublin_cfar_eco_decision,max_delays_ns,105.917
lublin_cfar_eco_decision,period_ns,7.407
lublin_cfar_eco_decision,power_mw,61.6075
lublin_cfar_eco_decision,setup_slack_ns,0.357599
lublin_cfar_eco_decision,synth_cells,39109
lublin_cfar_eco_decision,timed_endpoints,41550
lublin_cfar_eco_decision,wire_length_um,3.30367e+06
lublin_cfar_eco_decision_at_117,bench_cycles_per_kpixel,2000
lublin_cfar_eco_decision_at_117,bench_tile_cycles_per_kpixel,14050
lublin_cfar_eco_decision_at_117,cell_area_um2,1.01813e+06
lublin_cfar_eco_decision_at_117,core_area_um2,3.61439e+06
lublin_cfar_eco_decision_at_117,die_area_um2,3.69708e+06
lublin_cfar_eco_decision_at_117,excepted_endpoints,3540
lublin_cfar_eco_decision_at_117,exceptions,22
lublin_cfar_eco_decision_at_117,hold_slack_ns,0.019886
lublin_cfar_eco_decision_at_117,max_delays_ns,98.51
lublin_cfar_eco_decision_at_117,period_ns,8.51
lublin_cfar_eco_decision_at_117,power_mw,53.8281
lublin_cfar_eco_decision_at_117,setup_slack_ns,1.4606
lublin_cfar_eco_decision_at_117,synth_cells,39109
lublin_cfar_eco_decision_at_117,timed_endpoints,41550
lublin_cfar_eco_decision_at_117,wire_length_um,3.30367e+06
