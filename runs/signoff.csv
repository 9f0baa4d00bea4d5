name,figure,value
quagga_lsc,bench_frame_input_cycles,1024
quagga_lsc,bench_slot_cycles,1152
quagga_lsc,bench_subframe_cycles,18432
quagga_lsc,cell_area_um2,548054
quagga_lsc,core_area_um2,6.37832e+06
quagga_lsc,die_area_um2,6.52001e+06
quagga_lsc,excepted_endpoints,348
quagga_lsc,exceptions,12
quagga_lsc,hold_slack_ns,0.039997
quagga_lsc,max_delays_ns,72.5
quagga_lsc,period_ns,12.5
quagga_lsc,power_mw,85.7296
quagga_lsc,setup_slack_ns,0.625249
quagga_lsc,synth_cells,24454
quagga_lsc,timed_endpoints,61750
quagga_lsc,wire_length_um,3.48795e+06
quagga_lsc_strip,bench_frame_input_cycles,1024
quagga_lsc_strip,bench_slot_cycles,1152
quagga_lsc_strip,bench_subframe_cycles,18432
quagga_lsc_strip,cell_area_um2,557725
quagga_lsc_strip,core_area_um2,6.15838e+06
quagga_lsc_strip,die_area_um2,6.30358e+06
quagga_lsc_strip,excepted_endpoints,348
quagga_lsc_strip,exceptions,12
quagga_lsc_strip,hold_slack_ns,0.043878
quagga_lsc_strip,max_delays_ns,72.5
quagga_lsc_strip,period_ns,12.5
quagga_lsc_strip,power_mw,85.86
quagga_lsc_strip,setup_slack_ns,0.573571
quagga_lsc_strip,synth_cells,24454
quagga_lsc_strip,timed_endpoints,61996
quagga_lsc_strip,wire_length_um,3.59345e+06
