name,figure,value
mfc_pipe,bench_header_cycles,4
mfc_pipe,bench_latency_cycles,10
mfc_pipe,cell_area_um2,4584.56
mfc_pipe,core_area_um2,19127.3
mfc_pipe,die_area_um2,19765.6
mfc_pipe,excepted_endpoints,0
mfc_pipe,exceptions,1
mfc_pipe,hold_slack_ns,0.009797
mfc_pipe,period_ns,1
mfc_pipe,power_mw,19.3243
mfc_pipe,setup_slack_ns,0.04745
mfc_pipe,synth_cells,24039
mfc_pipe,timed_endpoints,29087
mfc_pipe,wire_length_um,272441
mfc_pipe_eco,bench_header_cycles,4
mfc_pipe_eco,bench_latency_cycles,10
mfc_pipe_eco,cell_area_um2,4638.16
mfc_pipe_eco,core_area_um2,19127.3
mfc_pipe_eco,die_area_um2,19765.6
mfc_pipe_eco,excepted_endpoints,0
mfc_pipe_eco,exceptions,1
mfc_pipe_eco,hold_slack_ns,0.0099
mfc_pipe_eco,period_ns,1
mfc_pipe_eco,power_mw,19.4787
mfc_pipe_eco,setup_slack_ns,0.042076
mfc_pipe_eco,synth_cells,24357
mfc_pipe_eco,timed_endpoints,29297
mfc_pipe_eco,wire_length_um,291406
mfc_pipe_metal,bench_header_cycles,4
mfc_pipe_metal,bench_latency_cycles,10
mfc_pipe_metal,cell_area_um2,4638.16
mfc_pipe_metal,core_area_um2,19127.3
mfc_pipe_metal,die_area_um2,19765.6
mfc_pipe_metal,excepted_endpoints,0
mfc_pipe_metal,exceptions,1
mfc_pipe_metal,hold_slack_ns,0.009903
mfc_pipe_metal,period_ns,1
mfc_pipe_metal,power_mw,19.4809
mfc_pipe_metal,setup_slack_ns,0.003102
mfc_pipe_metal,synth_cells,24326
mfc_pipe_metal,timed_endpoints,29297
mfc_pipe_metal,wire_length_um,291540
mfc_top,bench_aging_wait_age_ticks,3063
mfc_top,bench_aging_wait_timeout,1023
mfc_top,bench_header_cycles,3.999
mfc_top,bench_header_cycles_mixed,3.998
mfc_top,bench_header_cycles_similar,3.999
mfc_top,bench_latency_cycles,16
mfc_top,cell_area_um2,5963.64
mfc_top,core_area_um2,115362
mfc_top,die_area_um2,116868
mfc_top,excepted_endpoints,0
mfc_top,exceptions,1
mfc_top,hold_slack_ns,0.004549
mfc_top,period_ns,1
mfc_top,power_mw,94.2182
mfc_top,setup_slack_ns,0.022644
mfc_top,synth_cells,20839
mfc_top,timed_endpoints,54126
mfc_top,wire_length_um,539682
mfc_top_eco,bench_aging_wait_age_ticks,3063
mfc_top_eco,bench_aging_wait_timeout,1023
mfc_top_eco,bench_header_cycles,3.999
mfc_top_eco,bench_header_cycles_mixed,3.998
mfc_top_eco,bench_header_cycles_similar,3.999
mfc_top_eco,bench_latency_cycles,16
mfc_top_eco,cell_area_um2,5963.64
mfc_top_eco,core_area_um2,115362
mfc_top_eco,die_area_um2,116868
mfc_top_eco,excepted_endpoints,0
mfc_top_eco,exceptions,1
mfc_top_eco,hold_slack_ns,0.004549
mfc_top_eco,period_ns,1
mfc_top_eco,power_mw,94.8364
mfc_top_eco,setup_slack_ns,0.022644
mfc_top_eco,synth_cells,20839
mfc_top_eco,timed_endpoints,54126
mfc_top_eco,wire_length_um,539682
mfc_top_metal,bench_aging_wait_age_ticks,3063
mfc_top_metal,bench_aging_wait_timeout,1023
mfc_top_metal,bench_header_cycles,3.999
mfc_top_metal,bench_header_cycles_mixed,3.998
mfc_top_metal,bench_header_cycles_similar,3.999
mfc_top_metal,bench_latency_cycles,16
mfc_top_metal,cell_area_um2,5963.64
mfc_top_metal,core_area_um2,115362
mfc_top_metal,die_area_um2,116868
mfc_top_metal,excepted_endpoints,0
mfc_top_metal,exceptions,1
mfc_top_metal,hold_slack_ns,0.004549
mfc_top_metal,period_ns,1
mfc_top_metal,power_mw,94.8452
mfc_top_metal,setup_slack_ns,0.022644
mfc_top_metal,synth_cells,20839
mfc_top_metal,timed_endpoints,54126
mfc_top_metal,wire_length_um,539682
