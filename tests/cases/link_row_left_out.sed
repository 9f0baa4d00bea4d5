# The row that drives the FIFO write side's new reset net is left out.
/^spare_03_nand0 .* Y /d
