# FOUR-STATE SIMULATION
# The kit's cell models need FUNCTIONAL and an empty UNIT_DELAY for the
# clock-gate cell that the RTL instantiates.
RUN_FOUR_STATE = $(SIMULATOR) sim --seed 1 --threads 2 +define+FUNCTIONAL +define+UNIT_DELAY=
