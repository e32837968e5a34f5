name,figure,value
montargis_icp,bench_cycles,91676
montargis_icp,bench_full_load_end_ns,61779
montargis_icp,bench_full_load_start_ns,3302
montargis_icp,bench_idle_end_ns,65438
montargis_icp,bench_idle_start_ns,62439
montargis_icp,bench_points_per_kcycle,125
montargis_icp,cell_area_um2,14618.2
montargis_icp,core_area_um2,85929.7
montargis_icp,die_area_um2,88533.6
montargis_icp,excepted_endpoints,1776
montargis_icp,exceptions,14
montargis_icp,hold_slack_ns,0.005006
montargis_icp,max_delays_ns,9.714
montargis_icp,period_ns,0.714
montargis_icp,power_mw,88.2802
montargis_icp,setup_slack_ns,0.017163
montargis_icp,synth_cells,80604
montargis_icp,timed_endpoints,71010
montargis_icp,wire_length_um,898443
montargis_icp_1600,bench_cycles,92504
montargis_icp_1600,bench_full_load_end_ns,54232
montargis_icp_1600,bench_full_load_start_ns,2963
montargis_icp_1600,bench_idle_end_ns,57886
montargis_icp_1600,bench_idle_start_ns,54887
montargis_icp_1600,bench_points_per_kcycle,125
montargis_icp_1600,cell_area_um2,15645.8
montargis_icp_1600,core_area_um2,85929.7
montargis_icp_1600,die_area_um2,88533.6
montargis_icp_1600,excepted_endpoints,1776
montargis_icp_1600,exceptions,14
montargis_icp_1600,hold_slack_ns,0.005128
montargis_icp_1600,max_delays_ns,9.625
montargis_icp_1600,period_ns,0.625
montargis_icp_1600,power_mw,104.247
montargis_icp_1600,setup_slack_ns,0.016567
montargis_icp_1600,synth_cells,86818
montargis_icp_1600,timed_endpoints,78930
montargis_icp_1600,wire_length_um,931285
montargis_icp_status,bench_cycles,91676
montargis_icp_status,bench_full_load_end_ns,61779
montargis_icp_status,bench_full_load_start_ns,3302
montargis_icp_status,bench_idle_end_ns,65438
montargis_icp_status,bench_idle_start_ns,62439
montargis_icp_status,bench_points_per_kcycle,125
montargis_icp_status,cell_area_um2,14618.2
montargis_icp_status,core_area_um2,85929.7
montargis_icp_status,die_area_um2,88533.6
montargis_icp_status,excepted_endpoints,1776
montargis_icp_status,exceptions,14
montargis_icp_status,hold_slack_ns,0.005006
montargis_icp_status,max_delays_ns,9.714
montargis_icp_status,period_ns,0.714
montargis_icp_status,power_mw,88.2844
montargis_icp_status,setup_slack_ns,0.017165
montargis_icp_status,synth_cells,81712
montargis_icp_status,timed_endpoints,71010
montargis_icp_status,wire_length_um,899594
