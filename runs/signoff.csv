name,figure,value
mfc_pipe,bench_header_cycles,4
mfc_pipe,bench_latency_cycles,10
mfc_pipe,cell_area_um2,4884.97
mfc_pipe,core_area_um2,19723.4
mfc_pipe,die_area_um2,20371.6
mfc_pipe,excepted_endpoints,0
mfc_pipe,exceptions,2
mfc_pipe,hold_slack_ns,0.006408
mfc_pipe,period_ns,1
mfc_pipe,power_mw,20.4585
mfc_pipe,setup_slack_ns,0.029693
mfc_pipe,synth_cells,23991
mfc_pipe,timed_endpoints,23556
mfc_pipe,wire_length_um,271706
mfc_pipe_eco,bench_header_cycles,4
mfc_pipe_eco,bench_latency_cycles,10
mfc_pipe_eco,cell_area_um2,4941.48
mfc_pipe_eco,core_area_um2,19723.4
mfc_pipe_eco,die_area_um2,20371.6
mfc_pipe_eco,excepted_endpoints,0
mfc_pipe_eco,exceptions,2
mfc_pipe_eco,hold_slack_ns,0.006796
mfc_pipe_eco,period_ns,1
mfc_pipe_eco,power_mw,20.628
mfc_pipe_eco,setup_slack_ns,0.028915
mfc_pipe_eco,synth_cells,24388
mfc_pipe_eco,timed_endpoints,23724
mfc_pipe_eco,wire_length_um,290802
mfc_top,bench_header_cycles,3.999
mfc_top,bench_latency_cycles,16
mfc_top,cell_area_um2,5589.83
mfc_top,core_area_um2,118337
mfc_top,die_area_um2,119863
mfc_top,excepted_endpoints,0
mfc_top,exceptions,2
mfc_top,hold_slack_ns,0.002988
mfc_top,period_ns,1
mfc_top,power_mw,98.8158
mfc_top,setup_slack_ns,0.040388
mfc_top,synth_cells,18888
mfc_top,timed_endpoints,39760
mfc_top,wire_length_um,510918
mfc_top_eco,bench_header_cycles,3.999
mfc_top_eco,bench_latency_cycles,16
mfc_top_eco,cell_area_um2,5589.83
mfc_top_eco,core_area_um2,118337
mfc_top_eco,die_area_um2,119863
mfc_top_eco,excepted_endpoints,0
mfc_top_eco,exceptions,2
mfc_top_eco,hold_slack_ns,0.002988
mfc_top_eco,period_ns,1
mfc_top_eco,power_mw,99.4943
mfc_top_eco,setup_slack_ns,0.040388
mfc_top_eco,synth_cells,18888
mfc_top_eco,timed_endpoints,39760
mfc_top_eco,wire_length_um,510918
