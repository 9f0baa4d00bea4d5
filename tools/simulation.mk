# FOUR-STATE SIMULATION
# The kit's cell models need FUNCTIONAL and an empty UNIT_DELAY for the
# clock-gate cell that the RTL instantiates.
RUN_FOUR_STATE = $(SIMULATOR) sim --seed 1 --threads 2 +define+FUNCTIONAL +define+UNIT_DELAY=

# FRAME CHECKS
# One bench run on a copy's RTL, with the kit's models for the clock-gate
# cell that the RTL instantiates. The bench's top is given after it.
RUN_FRAME_BENCH = $(SIMULATOR) sim --seed 1 --threads 2 +define+FUNCTIONAL +define+UNIT_DELAY= --timescale $(FRAME_TIMESCALE) \
	-v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v
