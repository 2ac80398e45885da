name,figure,value
svendborg_wdb,bench_drain_phy_cycles_per_line,2
svendborg_wdb,bench_ingest_cycles_per_line,1
svendborg_wdb,cell_area_um2,9372.43
svendborg_wdb,core_area_um2,357128
svendborg_wdb,die_area_um2,357509
svendborg_wdb,excepted_endpoints,340
svendborg_wdb,exceptions,14
svendborg_wdb,hold_slack_ns,-0.409029
svendborg_wdb,max_delays_ns,3
svendborg_wdb,period_ns,1.111
svendborg_wdb,power_mw,256.807
svendborg_wdb,setup_slack_ns,-0.324408
svendborg_wdb,synth_cells,25615
svendborg_wdb,timed_endpoints,43489
svendborg_wdb,wire_length_um,2.93115e+06
wdb_subchannel,bench_drain_phy_cycles_per_line,2
wdb_subchannel,bench_ingest_cycles_per_line,1
wdb_subchannel,cell_area_um2,8817.34
wdb_subchannel,core_area_um2,18632.3
wdb_subchannel,die_area_um2,18664.3
wdb_subchannel,excepted_endpoints,1020
wdb_subchannel,exceptions,18
wdb_subchannel,hold_slack_ns,7.8e-05
wdb_subchannel,max_delays_ns,3
wdb_subchannel,period_ns,1.111
wdb_subchannel,power_mw,14.7727
wdb_subchannel,setup_slack_ns,0.006589
wdb_subchannel,synth_cells,41786
wdb_subchannel,timed_endpoints,49188
wdb_subchannel,wire_length_um,412473
