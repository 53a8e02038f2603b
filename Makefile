# Synthesis and layout of the pipe partition and the top

include tools/tools.mk

BUILD := build
BLOCKS := mfc_pipe mfc_top
PYTHON ?= python3
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all ci synth floorplan scan place picture check abstract-mfc_pipe $(BLOCKS) FORCE

all: $(BLOCKS)
ci: place-mfc_pipe check-mfc_pipe equiv-mfc_pipe

# ASAP7 views: slow corner, three Vt flavours, the SRAM last
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
SRAM := fakeram_256x128
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(SRAM).lef
MACRO_LIBS := $(LIB_DIR)/$(SRAM).lib

# Synthesis bars the flops without a scan twin (every flop must become an SDFH) and the
# platform's smallest sizes; layout may size flops among the SDFH cells. The full adder is
# barred too: used as a three-input XOR in the CRC trees it took 150 to 186 ps a level with
# slews near 180 ps, and left the key-to-hash paths 9 ps of the 70 that the ECO needs.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* FAx1*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFL* DFFASR* DHL* DLL* FAx1*

# Sources: the package first, then the rest
COMMON_RTL := rtl/common/mfc_pkg.sv $(filter-out rtl/common/mfc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_mfc_pipe ?= $(COMMON_RTL) $(sort $(wildcard rtl/pipe/*.sv))
RTL_mfc_top ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
SDC_mfc_pipe ?= constraints/mfc_pipe.sdc
SDC_mfc_top ?= constraints/mfc_top.sdc

# the sign-off command's SDC helpers, which the constraints source
SDC_HELPERS ?= /opt/signoff

# The top sees the pipe as a hardened block: its placed abstract and its timing views, of
# which synthesis and layout read the slow one
VIEW_CORNERS := SS TT FF
PIPE_VIEWS_DIR := $(BUILD)/mfc_pipe/views
PIPE_VIEWS := $(PIPE_VIEWS_DIR)/mfc_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(PIPE_VIEWS_DIR)/mfc_pipe_$(corner).lib)
BLOCK_LEFS_mfc_top := $(PIPE_VIEWS_DIR)/mfc_pipe.lef
BLOCK_LIBS_mfc_top := $(PIPE_VIEWS_DIR)/mfc_pipe_SS.lib
BLACKBOXES_mfc_top := mfc_pipe

export PLATFORM_DIR TECH_LEF THREADS

# stamp TEXT, FILES: the target holds a hash of TEXT and of the FILES' contents, and is
# rewritten only when that changes, so a stage reruns on new content, never on new dates
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FLOW_LIB := flow/lib/flow.tcl
VIEWS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SS_LIBS) $(MACRO_LIBS)

# run_stage LEVEL, STAGE[, LOG, VARIABLES]: a layout stage with the variables that it reads;
# a failure shows the end of its log
run_stage = BLOCK=$(1) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) NETLIST=$(BUILD)/$(1)/synth.v \
  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$(1))" \
  SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(BLOCK_LEFS_$(1))" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(4) \
  $(PNR_RUN) -log $(BUILD)/$(1)/reports/$(or $(3),$(2)).log flow/stages/$(2).tcl > /dev/null \
  || { tail -20 $(BUILD)/$(1)/reports/$(or $(3),$(2)).log; exit 1; }

# 1 synthesis
$(BUILD)/%/synth.stamp: $$(BLOCK_LIBS_$$*) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SYNTH_RUN) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(RTL_$*) $(BLACKBOXES_$*), \
	  tools/synth.tcl $(RTL_$*) $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$*) $(TECH_LEF) $(SC_LEFS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/reports
	printf '%s\n' $(RTL_$*) > $(@D)/files.f
	DESIGN=$* REPORTS_DIR=$(@D)/reports FILE_LIST=$(@D)/files.f SDC=$(SDC_$*) SDC_HELPERS=$(SDC_HELPERS) \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$*)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  SC_LEFS="$(SC_LEFS) $(MACRO_LEFS)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) NETLIST=$@.tmp \
	  $(SYNTH_RUN) > $(@D)/reports/synth.log 2>&1 || { tail -30 $(@D)/reports/synth.log; exit 1; }
	mv $@.tmp $@

# 2 floorplan: outline, macros, pins, taps and power grid
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $$(BLOCK_LEFS_$$*) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(LAYOUT_DONT_USE), \
	  $< $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(FLOW_LIB) flow/lib/floorplan.tcl flow/stages/floorplan.tcl \
	  flow/$*/setup.tcl flow/$*/floorplan.tcl $(VIEWS) $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_stage,$*,floorplan)

# 3 scan flops in place of plain ones
$(BUILD)/%/scan.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(LAYOUT_DONT_USE), $< $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(FLOW_LIB) \
	  flow/stages/scan.tcl flow/$*/setup.tcl $(VIEWS) $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*))

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	$(call run_stage,$*,scan)

# 4 global placement, timing-driven, with its timing and congestion reports
$(BUILD)/%/place.stamp: $(BUILD)/%/scan.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(LAYOUT_DONT_USE), $< $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(FLOW_LIB) \
	  flow/stages/place.tcl flow/$*/setup.tcl $(VIEWS) $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*))

$(BUILD)/%/placed.odb: $(BUILD)/%/place.stamp
	$(call run_stage,$*,place)

# the placed netlist in Verilog, which the equivalence check proves against the RTL
$(BUILD)/%/placed.v: $(BUILD)/%/placed.odb flow/stages/netlist.tcl
	$(call run_stage,$*,netlist,netlist,STAGE=placed)

# Each stage writes its DEF before its database, so the database stands for both.
# picture of the placed layout
$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/stages/picture.tcl
	BLOCK=$* RESULTS_DIR=$(@D) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(BLOCK_LEFS_$*)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(@D)/reports/picture.log flow/stages/picture.tcl > /dev/null

# abstract and timing views of the placed pipe, for the top; each corner's view is written in
# a session of its own, with that corner's libraries alone
$(BUILD)/mfc_pipe/abstract.stamp: $(BUILD)/mfc_pipe/placed.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(LAYOUT_DONT_USE), $< $(SDC_mfc_pipe) $(SDC_HELPERS)/sdc.tcl \
	  $(FLOW_LIB) flow/stages/abstract.tcl flow/mfc_pipe/setup.tcl $(VIEWS) \
	  $(call corner_libs,TT) $(call corner_libs,FF))

$(PIPE_VIEWS_DIR)/mfc_pipe.lef: $(BUILD)/mfc_pipe/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe,abstract,abstract_lef,VIEW=lef VIEWS_DIR=$(@D))

$(PIPE_VIEWS_DIR)/mfc_pipe_%.lib: $(BUILD)/mfc_pipe/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe,abstract,abstract_$*,VIEW=$* VIEWS_DIR=$(@D) \
	  LIB_FILES="$(call corner_libs,$*) $(MACRO_LIBS)")

# the placed layout held to the floorplan and scan targets
$(BUILD)/%/check_floorplan.txt: $(BUILD)/%/placed.odb scripts/check_floorplan.py flow/%/setup.tcl
	$(PYTHON) scripts/check_floorplan.py --block $* --def $(@D)/placed.def --setup flow/$*/setup.tcl \
	  --lef $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*) > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# the placed netlist proved equal to the RTL
EQUIV_TARGETS := $(addprefix equiv-,$(BLOCKS))
.PHONY: $(EQUIV_TARGETS)
$(EQUIV_TARGETS): equiv-%: $(BUILD)/%/placed.v
	$(call equiv_run,$*)

# targets by stage and level
STAGE_FILES := synth:synth.v floorplan:floorplan.odb scan:scan.odb place:placed.odb \
  picture:placed.png check:check_floorplan.txt
$(foreach b,$(BLOCKS),$(foreach f,$(STAGE_FILES), \
  $(eval .PHONY: $(word 1,$(subst :, ,$(f)))-$(b)) \
  $(eval $(word 1,$(subst :, ,$(f)))-$(b): $(BUILD)/$(b)/$(word 2,$(subst :, ,$(f))))))
abstract-mfc_pipe: $(PIPE_VIEWS) ;
STAGES := synth floorplan scan place picture check
$(foreach s,$(STAGES),$(eval $(s): $(addprefix $(s)-,$(BLOCKS))))
mfc_pipe: place-mfc_pipe picture-mfc_pipe check-mfc_pipe abstract-mfc_pipe
mfc_top: place-mfc_top picture-mfc_top check-mfc_top

FORCE:

# Sign-off checks that need no layout: the lock, the design descriptions and the benches,
# each level in its own folder, since a run empties its folder first
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench
.PHONY: $(addprefix function-,$(BLOCKS)) $(addprefix early-,$(BLOCKS)) test
$(addprefix function-,$(BLOCKS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# constraints and taps on the placed layouts, before routing; the top's run reads the
# pipe's views at every corner
early-mfc_top: abstract-mfc_pipe
$(addprefix early-,$(BLOCKS)): early-%: $(BUILD)/%/placed.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(SIGNOFF_JOBS)

# the README's test command, which CI runs
test: function-mfc_pipe function-mfc_top ci place-mfc_top check-mfc_top early-mfc_pipe early-mfc_top
