# Equivalence of a level's placed netlist with its RTL: eqcheck against a reference that
# gatesyn writes, guided by the stages of the synthesis run that made the netlist

# the checker's wall budget in seconds
EQUIV_WALL_S ?= 600

# Every clock of a level is listed. The top's two clocks need the control rule off, which
# leaves glitches and crossings there to the timing and crossing checks.
EQUIV_CLOCKS_mfc_pipe := clk
EQUIV_CLOCKS_mfc_top := clk clk_reg
EQUIV_OPTIONS_mfc_top := --several-clocks

# equiv_run LEVEL: the check in the level's folder under the build, with the scan enable held
# low and the scan outputs, which the chains drive, taken off both designs; the SRAMs and the
# hardened blocks are compared at their pins
equiv_run = $(PYTHON) tools/equiv.py --checker $(EQUIV) --synthesis $(SYNTH) --threads $(THREADS) \
  --wall $(EQUIV_WALL_S) --top $(1) --work $(BUILD)/$(1)/equiv --netlist $(BUILD)/$(1)/placed.v \
  --stages $(BUILD)/$(1)/stages --file-list $(BUILD)/$(1)/files.f \
  --lib $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$(1)) --boxes $(SRAM) $(BLACKBOXES_$(1)) \
  --remove-port scan_out --constant scan_en=0 --clock $(EQUIV_CLOCKS_$(1)) $(EQUIV_OPTIONS_$(1))
