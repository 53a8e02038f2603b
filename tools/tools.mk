# The four tools of the flow and their options, included by the Makefile

# every run is pinned to this many threads
override THREADS := 8

# synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_EFFORT ?= medium

# place and route; its scripts are plain OpenROAD Tcl
PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
# Hold repair pads the ends that already meet its margin unless told not to: at the top that
# took 1,401 buffers for 52 failing ends on global routes.
PNR_HOLD_REPAIR_OPTIONS = -hold_missed_only
# The ECO's second setup repair runs at laypnr's higher effort (set_effort, its own command),
# from this hook
PNR_ECO_REPAIR_HOOK = tools/eco_repair_effort.tcl

# simulation and equivalence
SIM = poppy
EQUIV = eqcheck

# the versions that the tools report; every stamp holds them, so a new version reruns each stage
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

# equivalence of the placed netlists with the RTL
include tools/equiv.mk
