name,figure,value
pe_cluster_100mhz,cell_area_um2,220924
pe_cluster_100mhz,core_area_um2,706187
pe_cluster_100mhz,die_area_um2,728000
pe_cluster_100mhz,excepted_endpoints,0
pe_cluster_100mhz,exceptions,4
pe_cluster_100mhz,hold_slack_ns,0.107361
pe_cluster_100mhz,period_ns,10
pe_cluster_100mhz,power_mw,33.2332
pe_cluster_100mhz,setup_slack_ns,0.301122
pe_cluster_100mhz,synth_cells,17550
pe_cluster_100mhz,timed_endpoints,18330
pe_cluster_100mhz,wire_length_um,755153
pe_cluster_100mhz_operating_point,cell_area_um2,220924
pe_cluster_100mhz_operating_point,core_area_um2,706187
pe_cluster_100mhz_operating_point,die_area_um2,728000
pe_cluster_100mhz_operating_point,excepted_endpoints,0
pe_cluster_100mhz_operating_point,exceptions,4
pe_cluster_100mhz_operating_point,hold_slack_ns,0.107361
pe_cluster_100mhz_operating_point,period_ns,10
pe_cluster_100mhz_operating_point,power_mw,24.1583
pe_cluster_100mhz_operating_point,setup_slack_ns,0.301122
pe_cluster_100mhz_operating_point,synth_cells,17550
pe_cluster_100mhz_operating_point,timed_endpoints,18330
pe_cluster_100mhz_operating_point,wire_length_um,755153
read_until_filter_100mhz,bench_chunk_cycles,14744
read_until_filter_100mhz,cell_area_um2,144449
read_until_filter_100mhz,core_area_um2,5.61077e+06
read_until_filter_100mhz,die_area_um2,5.67e+06
read_until_filter_100mhz,excepted_endpoints,728
read_until_filter_100mhz,exceptions,8
read_until_filter_100mhz,hold_slack_ns,0.076578
read_until_filter_100mhz,max_delays_ns,10
read_until_filter_100mhz,period_ns,10
read_until_filter_100mhz,power_mw,173.705
read_until_filter_100mhz,setup_slack_ns,0.34539
read_until_filter_100mhz,synth_cells,7301
read_until_filter_100mhz,timed_endpoints,11854
read_until_filter_100mhz,wire_length_um,1.34686e+06
read_until_filter_100mhz_operating_point,bench_chunk_cycles,14744
read_until_filter_100mhz_operating_point,cell_area_um2,144449
read_until_filter_100mhz_operating_point,core_area_um2,5.61077e+06
read_until_filter_100mhz_operating_point,die_area_um2,5.67e+06
read_until_filter_100mhz_operating_point,excepted_endpoints,728
read_until_filter_100mhz_operating_point,exceptions,8
read_until_filter_100mhz_operating_point,hold_slack_ns,0.076578
read_until_filter_100mhz_operating_point,max_delays_ns,10
read_until_filter_100mhz_operating_point,period_ns,10
read_until_filter_100mhz_operating_point,power_mw,137.833
read_until_filter_100mhz_operating_point,setup_slack_ns,0.34539
read_until_filter_100mhz_operating_point,synth_cells,7301
read_until_filter_100mhz_operating_point,timed_endpoints,11854
read_until_filter_100mhz_operating_point,wire_length_um,1.34686e+06
