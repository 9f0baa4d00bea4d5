name,figure,value
quagga_lsc,bench_frame_input_cycles,1024
quagga_lsc,bench_slot_cycles,1152
quagga_lsc,bench_subframe_cycles,18432
quagga_lsc,cell_area_um2,523917
quagga_lsc,core_area_um2,6.0393e+06
quagga_lsc,die_area_um2,6.1764e+06
quagga_lsc,excepted_endpoints,348
quagga_lsc,exceptions,12
quagga_lsc,hold_slack_ns,0.04431
quagga_lsc,max_delays_ns,72.5
quagga_lsc,period_ns,12.5
quagga_lsc,power_mw,81.4089
quagga_lsc,setup_slack_ns,0.60991
quagga_lsc,synth_cells,24454
quagga_lsc,timed_endpoints,59434
quagga_lsc,wire_length_um,3.40947e+06
quagga_lsc_strip,bench_frame_input_cycles,1024
quagga_lsc_strip,bench_slot_cycles,1152
quagga_lsc_strip,bench_subframe_cycles,18432
quagga_lsc_strip,cell_area_um2,546046
quagga_lsc_strip,core_area_um2,5.82715e+06
quagga_lsc_strip,die_area_um2,5.9676e+06
quagga_lsc_strip,excepted_endpoints,348
quagga_lsc_strip,exceptions,12
quagga_lsc_strip,hold_slack_ns,0.089752
quagga_lsc_strip,max_delays_ns,72.5
quagga_lsc_strip,period_ns,12.5
quagga_lsc_strip,power_mw,82.104
quagga_lsc_strip,setup_slack_ns,0.580968
quagga_lsc_strip,synth_cells,24454
quagga_lsc_strip,timed_endpoints,59434
quagga_lsc_strip,wire_length_um,3.52802e+06
