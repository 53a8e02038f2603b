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
