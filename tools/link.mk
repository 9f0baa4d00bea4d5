# LINK RESET BENCH
# One run of the delivered copy's bench, with the kit's models for the
# clock-gate cell that the RTL instantiates.
RUN_LINK_BENCH = $(SIMULATOR) sim --seed 1 --threads 2 +define+FUNCTIONAL +define+UNIT_DELAY= --timescale $(LINK_TIMESCALE) \
	-v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v --top quagga_tb
