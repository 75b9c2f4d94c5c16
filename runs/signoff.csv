name,figure,value
chert_zsa,bench_bin_cycles,629
chert_zsa,bench_header_hit_cycles,7
chert_zsa,cell_area_um2,6561.77
chert_zsa,core_area_um2,101630
chert_zsa,die_area_um2,103046
chert_zsa,excepted_endpoints,384
chert_zsa,exceptions,10
chert_zsa,hold_slack_ns,-0.011154
chert_zsa,max_delays_ns,0.888
chert_zsa,period_ns,0.888
chert_zsa,power_mw,114.014
chert_zsa,setup_slack_ns,-0.178035
chert_zsa,synth_cells,30023
chert_zsa,timed_endpoints,46678
chert_zsa,wire_length_um,804097
zsa_channel,bench_bin_cycles,629
zsa_channel,bench_header_hit_cycles,7
zsa_channel,cell_area_um2,6462.73
zsa_channel,core_area_um2,13566.6
zsa_channel,die_area_um2,14086.4
zsa_channel,excepted_endpoints,0
zsa_channel,exceptions,2
zsa_channel,hold_slack_ns,0.002088
zsa_channel,period_ns,0.888
zsa_channel,power_mw,26.6053
zsa_channel,setup_slack_ns,0.004053
zsa_channel,synth_cells,33831
zsa_channel,timed_endpoints,35998
zsa_channel,wire_length_um,319499
zsa_channel_eco,bench_bin_cycles,629
zsa_channel_eco,bench_header_hit_cycles,7
zsa_channel_eco,cell_area_um2,6462.73
zsa_channel_eco,core_area_um2,13566.6
zsa_channel_eco,die_area_um2,14086.4
zsa_channel_eco,excepted_endpoints,0
zsa_channel_eco,exceptions,2
zsa_channel_eco,hold_slack_ns,0.002088
zsa_channel_eco,period_ns,0.888
zsa_channel_eco,power_mw,26.6074
zsa_channel_eco,setup_slack_ns,0.004053
zsa_channel_eco,synth_cells,33831
zsa_channel_eco,timed_endpoints,35998
zsa_channel_eco,wire_length_um,319499
zsa_header,bench_bin_cycles,629
zsa_header,bench_header_hit_cycles,7
zsa_header,cell_area_um2,4513.12
zsa_header,core_area_um2,15768.8
zsa_header,die_area_um2,16340.8
zsa_header,excepted_endpoints,0
zsa_header,exceptions,2
zsa_header,hold_slack_ns,0.003007
zsa_header,period_ns,0.888
zsa_header,power_mw,45.1986
zsa_header,setup_slack_ns,-0.010523
zsa_header,synth_cells,22635
zsa_header,timed_endpoints,24724
zsa_header,wire_length_um,380123
zsa_header_eco,bench_bin_cycles,629
zsa_header_eco,bench_header_hit_cycles,7
zsa_header_eco,cell_area_um2,4904.38
zsa_header_eco,core_area_um2,17384
zsa_header_eco,die_area_um2,17981.2
zsa_header_eco,excepted_endpoints,0
zsa_header_eco,exceptions,2
zsa_header_eco,hold_slack_ns,0.003056
zsa_header_eco,period_ns,0.888
zsa_header_eco,power_mw,44.4545
zsa_header_eco,setup_slack_ns,0.000203
zsa_header_eco,synth_cells,22635
zsa_header_eco,timed_endpoints,24420
zsa_header_eco,wire_length_um,394029
