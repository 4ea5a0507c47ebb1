name,figure,value
honfleur_drb,bench_realtime_ratio,1.7578
honfleur_drb,cell_area_um2,11288.3
honfleur_drb,core_area_um2,82873
honfleur_drb,die_area_um2,85744.4
honfleur_drb,excepted_endpoints,234
honfleur_drb,exceptions,17
honfleur_drb,hold_slack_ns,0.007942
honfleur_drb,max_delays_ns,7.00445
honfleur_drb,period_ns,0.888889
honfleur_drb,power_mw,101.249
honfleur_drb,setup_slack_ns,0.137592
honfleur_drb,synth_cells,49329
honfleur_drb,timed_endpoints,76340
honfleur_drb,wire_length_um,662817
honfleur_drb_1250,bench_realtime_ratio,1.7578
honfleur_drb_1250,cell_area_um2,11288.3
honfleur_drb_1250,core_area_um2,82873
honfleur_drb_1250,die_area_um2,85744.4
honfleur_drb_1250,excepted_endpoints,234
honfleur_drb_1250,exceptions,17
honfleur_drb_1250,hold_slack_ns,0.007942
honfleur_drb_1250,max_delays_ns,6.56
honfleur_drb_1250,period_ns,0.8
honfleur_drb_1250,power_mw,112.302
honfleur_drb_1250,setup_slack_ns,0.05137
honfleur_drb_1250,synth_cells,49329
honfleur_drb_1250,timed_endpoints,76340
honfleur_drb_1250,wire_length_um,662817
