# Turns one AND gate of the AHB write-address decode into an OR gate.
s/^ sky130_fd_sc_hd__and2_1 _11838_ / sky130_fd_sc_hd__or2_1 _11838_ /
