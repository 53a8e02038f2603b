# The simulator's command for the gate-level checks of the routed netlists

SIM ?= poppy

# Four states from unknown flops, zero delay with the cells' specify blocks off, and a
# time unit for the netlists and models that set none. The harness and top are given after.
GATESIM_THREADS ?= 4
GATESIM_RUN = $(SIM) sim --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
  -nospecify --timescale 1ns/1ps

# the simulator's own lines that the checks pass over (it printed none in these runs)
GATESIM_QUIET :=

# the seconds that one simulation may take
GATESIM_TIMEOUT ?= 600
