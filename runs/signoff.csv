name,figure,value
pe_cluster_100mhz,cell_area_um2,220926
pe_cluster_100mhz,core_area_um2,706187
pe_cluster_100mhz,die_area_um2,728000
pe_cluster_100mhz,excepted_endpoints,0
pe_cluster_100mhz,exceptions,4
pe_cluster_100mhz,hold_slack_ns,0.097991
pe_cluster_100mhz,period_ns,10
pe_cluster_100mhz,power_mw,33.2373
pe_cluster_100mhz,setup_slack_ns,0.251749
pe_cluster_100mhz,synth_cells,17550
pe_cluster_100mhz,timed_endpoints,18330
pe_cluster_100mhz,wire_length_um,755401
pe_cluster_100mhz_operating_point,cell_area_um2,220926
pe_cluster_100mhz_operating_point,core_area_um2,706187
pe_cluster_100mhz_operating_point,die_area_um2,728000
pe_cluster_100mhz_operating_point,excepted_endpoints,0
pe_cluster_100mhz_operating_point,exceptions,4
pe_cluster_100mhz_operating_point,hold_slack_ns,0.097991
pe_cluster_100mhz_operating_point,period_ns,10
pe_cluster_100mhz_operating_point,power_mw,24.1563
pe_cluster_100mhz_operating_point,setup_slack_ns,0.251749
pe_cluster_100mhz_operating_point,synth_cells,17550
pe_cluster_100mhz_operating_point,timed_endpoints,18330
pe_cluster_100mhz_operating_point,wire_length_um,755401
read_until_filter_100mhz,bench_chunk_cycles,14744
read_until_filter_100mhz,cell_area_um2,145246
read_until_filter_100mhz,core_area_um2,5.61077e+06
read_until_filter_100mhz,die_area_um2,5.67e+06
read_until_filter_100mhz,excepted_endpoints,728
read_until_filter_100mhz,exceptions,8
read_until_filter_100mhz,hold_slack_ns,0.057747
read_until_filter_100mhz,max_delays_ns,10
read_until_filter_100mhz,period_ns,10
read_until_filter_100mhz,power_mw,173.618
read_until_filter_100mhz,setup_slack_ns,0.585212
read_until_filter_100mhz,synth_cells,7141
read_until_filter_100mhz,timed_endpoints,11918
read_until_filter_100mhz,wire_length_um,1.34443e+06
read_until_filter_100mhz_operating_point,bench_chunk_cycles,14744
read_until_filter_100mhz_operating_point,cell_area_um2,145246
read_until_filter_100mhz_operating_point,core_area_um2,5.61077e+06
read_until_filter_100mhz_operating_point,die_area_um2,5.67e+06
read_until_filter_100mhz_operating_point,excepted_endpoints,728
read_until_filter_100mhz_operating_point,exceptions,8
read_until_filter_100mhz_operating_point,hold_slack_ns,0.057747
read_until_filter_100mhz_operating_point,max_delays_ns,10
read_until_filter_100mhz_operating_point,period_ns,10
read_until_filter_100mhz_operating_point,power_mw,137.705
read_until_filter_100mhz_operating_point,setup_slack_ns,0.585212
read_until_filter_100mhz_operating_point,synth_cells,7141
read_until_filter_100mhz_operating_point,timed_endpoints,11918
read_until_filter_100mhz_operating_point,wire_length_um,1.34443e+06
