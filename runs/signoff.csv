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
quagga_lsc_fast,bench_frame_input_cycles,1024
quagga_lsc_fast,bench_pre_off_landing_last,1093
quagga_lsc_fast,bench_slot_cycles,1152
quagga_lsc_fast,bench_subframe_cycles,18432
quagga_lsc_fast,cell_area_um2,531201
quagga_lsc_fast,core_area_um2,6.15838e+06
quagga_lsc_fast,die_area_um2,6.30358e+06
quagga_lsc_fast,excepted_endpoints,382
quagga_lsc_fast,exceptions,14
quagga_lsc_fast,hold_slack_ns,0.046176
quagga_lsc_fast,max_delays_ns,70
quagga_lsc_fast,multicycles,3
quagga_lsc_fast,period_ns,10
quagga_lsc_fast,power_mw,106.869
quagga_lsc_fast,setup_slack_ns,-0.058907
quagga_lsc_fast,synth_cells,22712
quagga_lsc_fast,timed_endpoints,56784
quagga_lsc_fast,wire_length_um,3.73308e+06
quagga_lsc_mask,bench_frame_input_cycles,1024
quagga_lsc_mask,bench_slot_cycles,1152
quagga_lsc_mask,bench_subframe_cycles,18432
quagga_lsc_mask,cell_area_um2,568476
quagga_lsc_mask,core_area_um2,6.37832e+06
quagga_lsc_mask,die_area_um2,6.52001e+06
quagga_lsc_mask,excepted_endpoints,348
quagga_lsc_mask,exceptions,12
quagga_lsc_mask,hold_slack_ns,0.00988
quagga_lsc_mask,max_delays_ns,72.5
quagga_lsc_mask,period_ns,12.5
quagga_lsc_mask,power_mw,87.9537
quagga_lsc_mask,setup_slack_ns,0.050205
quagga_lsc_mask,synth_cells,25661
quagga_lsc_mask,timed_endpoints,63950
quagga_lsc_mask,wire_length_um,4.09642e+06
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
quagga_lsc_strip_mask,bench_frame_input_cycles,1024
quagga_lsc_strip_mask,bench_slot_cycles,1152
quagga_lsc_strip_mask,bench_subframe_cycles,18432
quagga_lsc_strip_mask,cell_area_um2,573970
quagga_lsc_strip_mask,core_area_um2,6.15838e+06
quagga_lsc_strip_mask,die_area_um2,6.30358e+06
quagga_lsc_strip_mask,excepted_endpoints,348
quagga_lsc_strip_mask,exceptions,12
quagga_lsc_strip_mask,hold_slack_ns,0.020482
quagga_lsc_strip_mask,max_delays_ns,72.5
quagga_lsc_strip_mask,period_ns,12.5
quagga_lsc_strip_mask,power_mw,87.9915
quagga_lsc_strip_mask,setup_slack_ns,0.025612
quagga_lsc_strip_mask,synth_cells,25661
quagga_lsc_strip_mask,timed_endpoints,64196
quagga_lsc_strip_mask,wire_length_um,4.12401e+06
quagga_lsc_strip_metal,bench_frame_input_cycles,1024
quagga_lsc_strip_metal,bench_pre_off_landing_last,1093
quagga_lsc_strip_metal,bench_slot_cycles,1152
quagga_lsc_strip_metal,bench_subframe_cycles,18432
quagga_lsc_strip_metal,cell_area_um2,573604
quagga_lsc_strip_metal,core_area_um2,6.15838e+06
quagga_lsc_strip_metal,die_area_um2,6.30358e+06
quagga_lsc_strip_metal,excepted_endpoints,348
quagga_lsc_strip_metal,exceptions,12
quagga_lsc_strip_metal,hold_slack_ns,0.019116
quagga_lsc_strip_metal,max_delays_ns,72.5
quagga_lsc_strip_metal,period_ns,12.5
quagga_lsc_strip_metal,power_mw,88.388
quagga_lsc_strip_metal,setup_slack_ns,0.072751
quagga_lsc_strip_metal,synth_cells,25141
quagga_lsc_strip_metal,timed_endpoints,64212
quagga_lsc_strip_metal,wire_length_um,4.14801e+06
quagga_lsc_strip_spare,bench_frame_input_cycles,1024
quagga_lsc_strip_spare,bench_slot_cycles,1152
quagga_lsc_strip_spare,bench_subframe_cycles,18432
quagga_lsc_strip_spare,cell_area_um2,573604
quagga_lsc_strip_spare,core_area_um2,6.15838e+06
quagga_lsc_strip_spare,die_area_um2,6.30358e+06
quagga_lsc_strip_spare,excepted_endpoints,348
quagga_lsc_strip_spare,exceptions,12
quagga_lsc_strip_spare,hold_slack_ns,0.019116
quagga_lsc_strip_spare,max_delays_ns,72.5
quagga_lsc_strip_spare,period_ns,12.5
quagga_lsc_strip_spare,power_mw,88.3732
quagga_lsc_strip_spare,setup_slack_ns,0.072752
quagga_lsc_strip_spare,synth_cells,25661
quagga_lsc_strip_spare,timed_endpoints,64196
quagga_lsc_strip_spare,wire_length_um,4.14535e+06
