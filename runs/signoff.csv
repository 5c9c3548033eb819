name,figure,value
pe_cluster,cell_area_um2,214517
pe_cluster,core_area_um2,706187
pe_cluster,die_area_um2,728000
pe_cluster,excepted_endpoints,0
pe_cluster,exceptions,4
pe_cluster,hold_slack_ns,0.086888
pe_cluster,period_ns,12.12
pe_cluster,power_mw,28.1786
pe_cluster,setup_slack_ns,0.519082
pe_cluster,synth_cells,16335
pe_cluster,timed_endpoints,18330
pe_cluster,wire_length_um,732910
pe_cluster_operating_point,cell_area_um2,214517
pe_cluster_operating_point,core_area_um2,706187
pe_cluster_operating_point,die_area_um2,728000
pe_cluster_operating_point,excepted_endpoints,0
pe_cluster_operating_point,exceptions,4
pe_cluster_operating_point,hold_slack_ns,0.086888
pe_cluster_operating_point,period_ns,12.12
pe_cluster_operating_point,power_mw,20.7775
pe_cluster_operating_point,setup_slack_ns,0.519082
pe_cluster_operating_point,synth_cells,16335
pe_cluster_operating_point,timed_endpoints,18330
pe_cluster_operating_point,wire_length_um,732910
read_until_filter,bench_chunk_cycles,14744
read_until_filter,cell_area_um2,131502
read_until_filter,core_area_um2,5.61077e+06
read_until_filter,die_area_um2,5.67e+06
read_until_filter,excepted_endpoints,724
read_until_filter,exceptions,8
read_until_filter,hold_slack_ns,0.070664
read_until_filter,max_delays_ns,12.12
read_until_filter,period_ns,12.12
read_until_filter,power_mw,150.031
read_until_filter,setup_slack_ns,0.699023
read_until_filter,synth_cells,6811
read_until_filter,timed_endpoints,12066
read_until_filter,wire_length_um,1.3436e+06
read_until_filter_eco,bench_chunk_cycles,14744
read_until_filter_eco,cell_area_um2,131502
read_until_filter_eco,core_area_um2,5.61077e+06
read_until_filter_eco,die_area_um2,5.67e+06
read_until_filter_eco,excepted_endpoints,728
read_until_filter_eco,exceptions,8
read_until_filter_eco,hold_slack_ns,0.070664
read_until_filter_eco,max_delays_ns,12.12
read_until_filter_eco,period_ns,12.12
read_until_filter_eco,power_mw,150.037
read_until_filter_eco,setup_slack_ns,0.695314
read_until_filter_eco,synth_cells,6805
read_until_filter_eco,timed_endpoints,12072
read_until_filter_eco,wire_length_um,1.34501e+06
read_until_filter_eco_operating_point,bench_chunk_cycles,14744
read_until_filter_eco_operating_point,cell_area_um2,131502
read_until_filter_eco_operating_point,core_area_um2,5.61077e+06
read_until_filter_eco_operating_point,die_area_um2,5.67e+06
read_until_filter_eco_operating_point,excepted_endpoints,728
read_until_filter_eco_operating_point,exceptions,8
read_until_filter_eco_operating_point,hold_slack_ns,0.070664
read_until_filter_eco_operating_point,max_delays_ns,12.12
read_until_filter_eco_operating_point,period_ns,12.12
read_until_filter_eco_operating_point,power_mw,120.802
read_until_filter_eco_operating_point,setup_slack_ns,0.695314
read_until_filter_eco_operating_point,synth_cells,6805
read_until_filter_eco_operating_point,timed_endpoints,12072
read_until_filter_eco_operating_point,wire_length_um,1.34501e+06
read_until_filter_operating_point,bench_chunk_cycles,14744
read_until_filter_operating_point,cell_area_um2,131502
read_until_filter_operating_point,core_area_um2,5.61077e+06
read_until_filter_operating_point,die_area_um2,5.67e+06
read_until_filter_operating_point,excepted_endpoints,724
read_until_filter_operating_point,exceptions,8
read_until_filter_operating_point,hold_slack_ns,0.070664
read_until_filter_operating_point,max_delays_ns,12.12
read_until_filter_operating_point,period_ns,12.12
read_until_filter_operating_point,power_mw,120.796
read_until_filter_operating_point,setup_slack_ns,0.699023
read_until_filter_operating_point,synth_cells,6811
read_until_filter_operating_point,timed_endpoints,12066
read_until_filter_operating_point,wire_length_um,1.3436e+06
