# Spare-cell clusters, west to east: number, place in um, logic served.
# Written by eco/spare/clusters.py from the final DEF of the strip revision with the mask;
# every flop is within 428 um of a cluster.
00 17.02 862.24 channel_input
01 359.26 122.40 output_group_0
02 770.96 111.52 output_group_1
03 809.14 892.16 input_stage
04 1201.52 116.96 output_group_2
05 1588.84 709.92 channel_input
06 1639.90 111.52 output_group_3
07 2075.06 114.24 output_group_4
08 2361.64 516.80 corner_turn
09 2424.20 892.16 channel_frame_buffer
10 2481.24 114.24 output_group_5
11 2667.54 391.68 ahb_slave
12 2932.50 119.68 output_group_6
13 3216.32 935.68 channel_frame_buffer
14 3322.58 122.40 output_group_7
15 3764.18 111.52 output_group_8
16 4164.38 739.84 channel_frame_buffer
17 4210.38 111.52 output_group_9
18 4653.82 116.96 output_group_10
19 5029.64 114.24 output_group_11
20 5388.90 734.40 channel_ahb
