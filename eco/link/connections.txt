# Connection list of the link reset mend, one row per pin: instance, pin,
# net before, net after, reason. A dash is an open pin. The spares of
# cluster 03 stand beside the input stage, so no row needs a repeater.
#
# instance                                             pin      before                                              after                                               reason

# LINK SIDE HELD UNTIL PIX_READY IS LOW
spare_03_mux                                           A0       spare_03_low                                        _01178_                                             neither link-domain reset holds
spare_03_mux                                           A1       spare_03_low                                        spare_03_high                                       pix_ready high selects the tied-high input
spare_03_mux                                           S        spare_03_low                                        net23585                                            pix_ready
spare_03_mux                                           X        -                                                   link_eco_link_idle_reset_n                          low once a reset holds and pix_ready is low
_22577_                                                B        _01178_                                             link_eco_link_idle_reset_n                          the input register takes every pixel that the port takes
_22578_                                                B1       _01178_                                             link_eco_link_idle_reset_n                          the restart mark is set once pix_ready is low

# FIFO WRITE SIDE HELD UNTIL PIX_READY IS LOW
spare_03_inv0                                          A        spare_03_low                                        net23585                                            pix_ready
spare_03_inv0                                          Y        -                                                   link_eco_pix_ready_n                                pix_ready low
spare_03_inv1                                          A        spare_03_low                                        u_core_reset_link_sync.q                            core reset off, in the link domain
spare_03_inv1                                          Y        -                                                   link_eco_core_sreset                                core reset in the link domain
spare_03_nand0                                         A        spare_03_low                                        link_eco_core_sreset                                core reset
spare_03_nand0                                         B        spare_03_low                                        link_eco_pix_ready_n                                and pix_ready low
spare_03_nand0                                         Y        -                                                   link_eco_core_idle_reset_n                          low while the FIFO's link side is cleared
_12294_                                                A        _01178_                                             link_eco_core_idle_reset_n                          a link reset alone no longer masks the FIFO write
_20660_                                                A        u_core_reset_link_sync.q                            link_eco_core_idle_reset_n                          write pointer, write Gray pointer and read pointer bits 3:0 cleared
_20706_                                                B        u_core_reset_link_sync.q                            link_eco_core_idle_reset_n                          read pointer bit 4 cleared with the others
