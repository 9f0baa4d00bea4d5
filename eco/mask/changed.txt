# Released registers whose next state changes with the mask
u_ahb.*                 the slave decodes CHAN_MASK0..11, sends mask requests and returns their read data
u_output.chan_en[*]     each port flop is cleared by its channel's active mask bit
