name,figure,value
lre,bench_cycles,10036
lre,bench_fg_req_beats_per_cycle,1
lre,bench_fg_rsp_beats_per_cycle,1
lre,bench_intake_to_command_cycles,7
lre,bench_media_beats_per_cycle,1
lre,bench_mem_cmd_beats_per_cycle,1
lre,bench_mem_rsp_beats_per_cycle,1
lre,bench_read_return_cycles,1
lre,bench_replay_share_pace_4000,0.704
lre,bench_shortest_core_phase_ps,416.7
lre,bench_workload_end_ns,8083
lre,bench_workload_start_ns,3082.6
lre,cell_area_um2,14605.7
lre,core_area_um2,45416.8
lre,die_area_um2,47327.8
lre,excepted_endpoints,1232
lre,exceptions,28
lre,hold_slack_ns,0.0132
lre,max_delays_ns,0.8333
lre,period_ns,0.8333
lre,power_mw,279.29
lre,setup_slack_ns,0.030847
lre,synth_cells,84807
lre,timed_endpoints,126546
lre,wire_length_um,915142
lre_eco1,bench_cycles,10036
lre_eco1,bench_fg_req_beats_per_cycle,1
lre_eco1,bench_fg_rsp_beats_per_cycle,1
lre_eco1,bench_intake_to_command_cycles,7
lre_eco1,bench_media_beats_per_cycle,1
lre_eco1,bench_mem_cmd_beats_per_cycle,1
lre_eco1,bench_mem_rsp_beats_per_cycle,1
lre_eco1,bench_read_return_cycles,1
lre_eco1,bench_replay_share_pace_4000,0.704
lre_eco1,bench_shortest_core_phase_ps,416.7
lre_eco1,bench_workload_end_ns,8083
lre_eco1,bench_workload_start_ns,3082.6
lre_eco1,cell_area_um2,14625.7
lre_eco1,core_area_um2,45416.8
lre_eco1,die_area_um2,47327.8
lre_eco1,excepted_endpoints,1232
lre_eco1,exceptions,28
lre_eco1,hold_slack_ns,0.0132
lre_eco1,max_delays_ns,0.8333
lre_eco1,period_ns,0.8333
lre_eco1,power_mw,279.296
lre_eco1,setup_slack_ns,0.022795
lre_eco1,synth_cells,85329
lre_eco1,timed_endpoints,126546
lre_eco1,wire_length_um,917872
lre_respin,bench_cycles,10036
lre_respin,bench_fg_req_beats_per_cycle,1
lre_respin,bench_fg_rsp_beats_per_cycle,1
lre_respin,bench_intake_to_command_cycles,7
lre_respin,bench_media_beats_per_cycle,1
lre_respin,bench_mem_cmd_beats_per_cycle,1
lre_respin,bench_mem_rsp_beats_per_cycle,1
lre_respin,bench_read_return_cycles,1
lre_respin,bench_replay_share_pace_4000,0.704
lre_respin,bench_shortest_core_phase_ps,416.7
lre_respin,bench_workload_end_ns,8083
lre_respin,bench_workload_start_ns,3082.6
lre_respin,cell_area_um2,14555.8
lre_respin,core_area_um2,45416.8
lre_respin,die_area_um2,47327.8
lre_respin,excepted_endpoints,1240
lre_respin,exceptions,28
lre_respin,hold_slack_ns,0.013602
lre_respin,max_delays_ns,0.8333
lre_respin,period_ns,0.8333
lre_respin,power_mw,279.844
lre_respin,setup_slack_ns,0.034145
lre_respin,synth_cells,83405
lre_respin,timed_endpoints,126555
lre_respin,wire_length_um,907708
