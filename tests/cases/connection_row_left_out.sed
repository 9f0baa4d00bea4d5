# The row that drives the port flop's new data net is left out.
/^spare_12_mux .* X /d
