# FAST GRADE BENCH
# The kit's models serve the clock-gate cell that the RTL instantiates, as
# in the bench's own file list.
RUN_FAST_BENCH = $(SIMULATOR) sim --seed 1 --threads 2 +define+FUNCTIONAL +define+UNIT_DELAY= --timescale $(FAST_TIMESCALE) \
	-v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v

# The port trace is a second top beside the bench. It names the bench's top
# through a define, which the swap-edge bench sets to its own.
RUN_PORT_COMPARE = $(RUN_FAST_BENCH) --top quagga_tb --top port_trace
RUN_SWAP_COMPARE = $(RUN_FAST_BENCH) +define+PORT_TRACE_BENCH=quagga_swap_edge_tb --top quagga_swap_edge_tb --top port_trace
RUN_RESET_ASSERTION = $(RUN_FAST_BENCH) --top quagga_tb

# FAST GRADE SYNTHESIS
# The 100 MHz grade is built at high effort, which the synthesis tool
# gives about 2.5% in period times area for five times its run time.
FAST_SYNTH_OPTIONS := -effort high
