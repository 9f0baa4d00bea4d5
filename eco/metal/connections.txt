# Connection list of the precharge switch, one row per pin: instance, pin,
# net before, net after, reason. A dash is an open pin. Nets that the change
# makes are named here; the spare flops' outputs take the names of the
# registers of the 1.3 RTL that they implement.
#
# instance                                             pin      before                                              after                                               reason

# PRE_OFF REGISTER (cluster 11, beside the AHB slave)
spare_11_gate                                          GATE     spare_11_low                                        u_ahb.control_write                                 PRE_OFF loads with INPUT_EN on a CTRL write
spare_11_flop0                                         D        spare_11_low                                        net24033                                            write_data[1], the nearest buffer of the commit register
spare_11_flop0                                         RESET_B  spare_11_high                                       net33814                                            core reset of the CTRL register
spare_11_flop0                                         Q        -                                                   u_ahb.pre_off                                       PRE_OFF
spare_11_flop0                                         SCE      spare_11_low                                        net29977                                            scan enable of the cluster
spare_11_flop0                                         SCD      spare_11_low                                        u_frame_buffer.sram_din[81]                         joins chain 4 after u_frame_buffer.sram_din[81]
u_corner_turn.g_slice[2].g_position[17].value[20]$_DFF_P_ SCD   u_frame_buffer.sram_din[81]                         u_ahb.pre_off                                       chain 4 continues from the joined spare flop

# CTRL READ-BACK (cluster 11)
spare_11_nand0                                         A        spare_11_low                                        net36584                                            register read ends (register_done)
spare_11_nand0                                         B        spare_11_low                                        net36125                                            address of CTRL
spare_11_nand0                                         Y        -                                                   metal_eco_ctrl_read_n                               low while CTRL is read
spare_11_mux                                           A0       spare_11_low                                        u_ahb.pre_off                                       bit 1 of CTRL
spare_11_mux                                           A1       spare_11_low                                        mask_eco_01097                                      bit 1 of every other read
spare_11_mux                                           S        spare_11_low                                        metal_eco_ctrl_read_n                               select
spare_11_mux                                           X        -                                                   metal_eco_hrdata_1                                  next ahb_hrdata[1]
u_ahb.ahb_hrdata[1]$_DFFE_PN0P_                        D        mask_eco_01097                                      metal_eco_hrdata_1                                  read data bit 1 takes PRE_OFF on CTRL reads

# SHOWN COPY (cluster 12, beside the chan_pre port flop)
spare_12_inv0                                          A        spare_12_low                                        u_scheduler.chan_pre_next                           pulse strobe, one cycle ahead of chan_pre
spare_12_inv0                                          Y        -                                                   metal_eco_chan_pre_next_n                           outside the pulse
spare_12_gate                                          GATE     spare_12_low                                        metal_eco_chan_pre_next_n                           the shown copy loads in every cycle outside the pulse
spare_12_flop0                                         D        spare_12_low                                        u_ahb.pre_off                                       PRE_OFF
spare_12_flop0                                         RESET_B  spare_12_high                                       net33819                                            core reset of the chan_pre port flop
spare_12_flop0                                         Q        -                                                   u_output.pre_shown                                  shown copy of PRE_OFF
spare_12_flop0                                         SCE      spare_12_low                                        net33726                                            scan enable of the cluster
spare_12_flop0                                         SCD      spare_12_low                                        u_output.g_colour[1].g_half[1].g_segment[1].plane[0] joins chain 5 after that flop
u_output.g_group[6].planes[12]$_DFF_P_                 SCD      u_output.g_colour[1].g_half[1].g_segment[1].plane[0] u_output.pre_shown                                  chain 5 continues from the joined spare flop

# PORT FLOP GATING (cluster 12)
# The mux, whose output stage drives twice the load of a NOR2, takes the
# 220 um wire back to the port flop.
spare_12_mux                                           A0       spare_12_low                                        u_scheduler.chan_pre_next                           pulse strobe while the shown copy is clear
spare_12_mux                                           S        spare_12_low                                        u_output.pre_shown                                  shown copy selects the tied-low input
spare_12_mux                                           X        -                                                   metal_eco_chan_pre_d                                chan_pre_next and not the shown copy
u_output.chan_pre$_DFF_PP0_                            D        u_scheduler.chan_pre_next                           metal_eco_chan_pre_d                                chan_pre is held low while the shown copy is set
