# Synthesis and layout of the pipe partition and the top

include tools/tools.mk
include tools/gatesim.mk

BUILD := build
BLOCKS := mfc_pipe mfc_top
PYTHON ?= python3
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all ci synth floorplan scan place picture check abstract-mfc_pipe $(BLOCKS) FORCE

all: $(BLOCKS)
ci: place-mfc_pipe check-mfc_pipe check_chains-mfc_pipe equiv-mfc_pipe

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
FF_LIBS := $(call corner_libs,FF)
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
# which synthesis and layout read the slow one, and beside each view the mean clock arrival
# at the pipe's registers, which the top's clock tree balances against
VIEW_CORNERS := SS TT FF
PIPE_VIEWS_DIR := $(BUILD)/mfc_pipe/views
PIPE_VIEWS := $(PIPE_VIEWS_DIR)/mfc_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(PIPE_VIEWS_DIR)/mfc_pipe_$(corner).lib \
  $(PIPE_VIEWS_DIR)/mfc_pipe_$(corner).clock)
BLOCK_LEFS_mfc_top := $(PIPE_VIEWS_DIR)/mfc_pipe.lef
BLOCK_LIBS_mfc_top := $(PIPE_VIEWS_DIR)/mfc_pipe_SS.lib
BLOCK_LIBS_mfc_top_FF := $(PIPE_VIEWS_DIR)/mfc_pipe_FF.lib
BLOCK_ARRIVALS_mfc_top := $(PIPE_VIEWS_DIR)/mfc_pipe_SS.clock $(PIPE_VIEWS_DIR)/mfc_pipe_FF.clock
BLACKBOXES_mfc_top := mfc_pipe

export PLATFORM_DIR TECH_LEF THREADS

# stamp TEXT, FILES: the target holds a hash of TEXT and of the FILES' contents, and is
# rewritten only when that changes, so a stage reruns on new content, never on new dates
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FLOW_LIB := flow/lib/flow.tcl flow/lib/spares.tcl
VIEWS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SS_LIBS) $(MACRO_LIBS)

# run_stage LEVEL, STAGE[, LOG, VARIABLES]: a layout stage with the variables that it reads;
# a failure shows the end of its log
run_stage = BLOCK=$(or $(TOP_$(1)),$(1)) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) NETLIST=$(BUILD)/$(1)/synth.v \
  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$(1))" \
  SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(BLOCK_LEFS_$(1))" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" HOLD_REPAIR_OPTIONS="$(PNR_HOLD_REPAIR_OPTIONS)" $(4) \
  $(PNR_RUN) -log $(BUILD)/$(1)/reports/$(or $(3),$(2)).log flow/stages/$(2).tcl > /dev/null \
  || { tail -20 $(BUILD)/$(1)/reports/$(or $(3),$(2)).log; exit 1; }

# Stages from the clock tree to routing repair and time at the slow and fast corners at once
# (each LEVEL's slow block views are its BLOCK_LIBS, the fast ones BLOCK_LIBS_LEVEL_FF).
both_corners = CORNERS="SS FF" LIB_FILES_SS="$(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$(1))" \
  LIB_FILES_FF="$(FF_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$(1)_FF)"

# what every layout stage of a level reads besides the database of the stage before
stage_inputs = $(SDC_$(1)) $(SDC_HELPERS)/sdc.tcl $(FLOW_LIB) flow/$(or $(TOP_$(1)),$(1))/setup.tcl $(VIEWS) \
  $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) $(BLOCK_LIBS_$(1)_FF)

# 1 synthesis
$(BUILD)/%/synth.stamp: $$(BLOCK_LIBS_$$*) $$(BLOCK_LIBS_$$*_FF) $$(BLOCK_ARRIVALS_$$*) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SYNTH_RUN) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(RTL_$*) $(BLACKBOXES_$*), \
	  tools/synth.tcl $(RTL_$*) $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$*) $(TECH_LEF) $(SC_LEFS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/reports
	printf '%s\n' $(RTL_$*) > $(@D)/files.f
	DESIGN=$(or $(TOP_$*),$*) REPORTS_DIR=$(@D)/reports FILE_LIST=$(@D)/files.f SDC=$(SDC_$*) SDC_HELPERS=$(SDC_HELPERS) \
	  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$*)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  SC_LEFS="$(SC_LEFS) $(MACRO_LEFS)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) NETLIST=$@.tmp \
	  $(SYNTH_RUN) > $(@D)/reports/synth.log 2>&1 || { tail -30 $(@D)/reports/synth.log; exit 1; }
	mv $@.tmp $@

# 2 floorplan: outline, macros, pins, taps and power grid
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $$(BLOCK_LEFS_$$*) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), \
	  $< $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(FLOW_LIB) flow/lib/floorplan.tcl flow/stages/floorplan.tcl \
	  flow/$*/setup.tcl flow/$*/floorplan.tcl $(VIEWS) $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_stage,$*,floorplan)

# 3 scan flops in place of plain ones
$(BUILD)/%/scan.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(FLOW_LIB) \
	  flow/stages/scan.tcl flow/$*/setup.tcl $(VIEWS) $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*))

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	$(call run_stage,$*,scan)

# 4 global placement, timing-driven, with its timing and congestion reports
$(BUILD)/%/place.stamp: $(BUILD)/%/scan.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(SDC_$*) $(SDC_HELPERS)/sdc.tcl $(FLOW_LIB) \
	  flow/stages/place.tcl flow/$*/setup.tcl $(VIEWS) $(BLOCK_LEFS_$*) $(BLOCK_LIBS_$*))

$(BUILD)/%/placed.odb: $(BUILD)/%/place.stamp
	$(call run_stage,$*,place)

# the placed netlist in Verilog, which the equivalence check proves against the RTL
$(BUILD)/%/placed.v: $(BUILD)/%/placed.odb flow/stages/netlist.tcl
	$(call run_stage,$*,netlist,netlist,STAGE=placed)

# 5 scan chains stitched by location, port buffers, design repair and legalization
$(BUILD)/%/chains.stamp: $(BUILD)/%/placed.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) flow/stages/chains.tcl)

$(BUILD)/%/chains.odb: $(BUILD)/%/chains.stamp
	$(call run_stage,$*,chains)

# 6 clock tree, with port budgets that follow it
$(BUILD)/%/tree.stamp: $(BUILD)/%/chains.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) $(FF_LIBS) \
	  $(BLOCK_ARRIVALS_$*) flow/stages/tree.tcl flow/$*/clock.tcl)

$(BUILD)/%/tree.odb: $(BUILD)/%/tree.stamp
	$(call run_stage,$*,tree,,$(call both_corners,$*))

# 7 setup and hold repair behind the tree
$(BUILD)/%/repair.stamp: $(BUILD)/%/tree.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) $(FF_LIBS) \
	  flow/stages/repair.tcl)

$(BUILD)/%/repaired.odb: $(BUILD)/%/repair.stamp
	$(call run_stage,$*,repair,,$(call both_corners,$*))

# 8 global route without overflow, and repair on its parasitics
$(BUILD)/%/global_route.stamp: $(BUILD)/%/repaired.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) $(FF_LIBS) \
	  flow/stages/global_route.tcl)

$(BUILD)/%/global_route.odb: $(BUILD)/%/global_route.stamp
	$(call run_stage,$*,global_route,,$(call both_corners,$*))

# 9 fill, detailed route and antenna check
$(BUILD)/%/route.stamp: $(BUILD)/%/global_route.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) $(FF_LIBS) \
	  flow/stages/route.tcl)

$(BUILD)/%/routed.odb: $(BUILD)/%/route.stamp
	$(call run_stage,$*,route,,$(call both_corners,$*))

# 9a each level's hold on its routed layout's extracted wires; its final stage starts from there
HELD_STAMPS := $(foreach b,$(BLOCKS),$(BUILD)/$(b)/route_hold.stamp)
$(HELD_STAMPS): $(BUILD)/%/route_hold.stamp: $(BUILD)/%/routed.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) $(FF_LIBS) \
	  flow/stages/route_hold.tcl flow/lib/eco.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(foreach b,$(BLOCKS),$(BUILD)/$(b)/held.odb): $(BUILD)/%/held.odb: $(BUILD)/%/route_hold.stamp
	$(call run_stage,$*,route_hold,,$(call both_corners,$*))

$(foreach b,$(BLOCKS),$(BUILD)/$(b)/final.stamp): $(BUILD)/%/final.stamp: $(BUILD)/%/held.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) \
	  flow/stages/final.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

# 10 final database, DEF, netlist and parasitics, DRC count and wire length
$(BUILD)/%/final.stamp: $(BUILD)/%/routed.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,$*) \
	  flow/stages/final.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

# the ECO levels' final stages start from their own routed databases
$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.stamp
	$(call run_stage,$*,final,,ROUTED_STAGE=$(if $(filter $*,$(BLOCKS)),held,routed))

# Setup slack at SS into the pipe's key and hash registers, which the ECO's key change
# reaches; the plan keeps 70 ps there
MARGIN_GROUPS_mfc_pipe := key_register u_front.u_select.key_field*/D \
  hash_register {u_front.u_hash.lookup*/D u_front.u_hash.raw_signature*/D}
$(BUILD)/mfc_pipe/margins.stamp: $(BUILD)/mfc_pipe/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(MARGIN_GROUPS_mfc_pipe), $< $(BUILD)/mfc_pipe/final.spef \
	  $(call stage_inputs,mfc_pipe) $(SS_LIBS) flow/stages/margins.tcl)

$(BUILD)/mfc_pipe/reports/margins_SS.txt: $(BUILD)/mfc_pipe/margins.stamp
	$(call run_stage,mfc_pipe,margins,margins_SS,CORNERS=SS LIB_FILES_SS="$(SS_LIBS) $(MACRO_LIBS)" \
	  MARGINS_FILE=$@ MARGIN_GROUPS="$(MARGIN_GROUPS_mfc_pipe)")

.PHONY: margins-mfc_pipe
margins-mfc_pipe: $(BUILD)/mfc_pipe/reports/margins_SS.txt
	@cat $<

# timing of the routed layout, one corner a session: setup at SS, hold at SS and FF
define corner_report
$$(BUILD)/%/report_$(1).stamp: $$(BUILD)/%/final.odb FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(PNR_RUN) $$(LAYOUT_DONT_USE), $$< $$(BUILD)/$$*/final.spef \
	  $$(call stage_inputs,$$*) $$(call corner_libs,$(1)) flow/stages/report.tcl)

$$(BUILD)/%/reports/final_$(1)_summary.txt: $$(BUILD)/%/report_$(1).stamp
	$$(call run_stage,$$*,report,report_$(1),CORNERS=$(1) \
	  LIB_FILES_$(1)="$$(call corner_libs,$(1)) $$(MACRO_LIBS) $$(BLOCK_LIBS_$$*_$(1))")
endef
REPORT_CORNERS := SS FF
$(foreach corner,$(REPORT_CORNERS),$(eval $(call corner_report,$(corner))))

# Leakage at SS of each routed level, where the cells that recovery removes show first (sign-off
# gives power at TT); the top's figure counts its own cells, and the pipes' come from their runs
$(BUILD)/%/leakage.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN), $< $(BUILD)/$*/final.spef $(call stage_inputs,$*) \
	  $(SS_LIBS) $(MACRO_LIBS) flow/stages/leakage.tcl)

$(BUILD)/%/reports/leakage_SS.txt: $(BUILD)/%/leakage.stamp
	$(call run_stage,$*,leakage,leakage_SS,CORNERS=SS LIB_FILES_SS="$(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS_$*)" \
	  LEAKAGE_FILE=$@)

.PHONY: leakage
leakage: $(BUILD)/mfc_pipe/reports/leakage_SS.txt $(BUILD)/mfc_top/reports/leakage_SS.txt
	@$(PYTHON) -c "import sys; read = lambda p: dict(l.split() for l in open(p) if l.strip()); \
	  pipe, top = read(sys.argv[1]), read(sys.argv[2]); \
	  print('leakage at SS: pipe %s mW, top own %s mW, top with its four pipes %.4f mW' % \
	  (pipe['leakage_mw'], top['leakage_mw'], float(top['leakage_mw']) + 4 * float(pipe['leakage_mw'])))" $^
BLOCK_LIBS_mfc_pipe_SS :=
BLOCK_LIBS_mfc_top_SS := $(BLOCK_LIBS_mfc_top)

# GDS: the final DEF with the kit's cell layouts, in the platform's layer map. No fakeram GDS
# ships with the platform, so the SRAM cells stay empty unless MACRO_GDS names one. The top
# takes the routed pipe's GDS for its four copies.
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS ?=
GDS_EMPTY_CELLS := $(if $(MACRO_GDS),,$(SRAM))
BLOCK_GDS_mfc_top := $(BUILD)/mfc_pipe/final.gds
$(BUILD)/%/gds.stamp: $(BUILD)/%/final.odb $$(BLOCK_GDS_$$*) FORCE
	$(call stamp,$(shell $(KLAYOUT) -v) $(GDS_EMPTY_CELLS), $(BUILD)/$*/final.def flow/stages/gds.py \
	  $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*) $(CELL_GDS) $(MACRO_GDS) $(BLOCK_GDS_$*))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	$(KLAYOUT) -zz -r flow/stages/gds.py -rd def_file=$(@D)/final.def -rd gds_file=$(@D)/final.tmp.gds \
	  -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)" \
	  -rd cell_gds_files="$(CELL_GDS) $(MACRO_GDS) $(BLOCK_GDS_$*)" -rd empty_cells="$(or $(GDS_EMPTY_CELLS),none)" \
	  > $(@D)/reports/gds.log 2>&1 || { tail -20 $(@D)/reports/gds.log; exit 1; }
	mv $(@D)/final.tmp.gds $@

# Each stage writes its DEF before its database, so the database stands for both.
# pictures of the placed and the routed layout
$(BUILD)/%.png: $(BUILD)/%.odb flow/stages/picture.tcl
	BLOCK=$(notdir $(*D)) RESULTS_DIR=$(@D) STAGE=$(notdir $*) SC_LEFS="$(SC_LEFS)" \
	  MACRO_LEFS="$(MACRO_LEFS) $(BLOCK_LEFS_$(notdir $(*D)))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(@D)/reports/picture_$(notdir $*).log flow/stages/picture.tcl > /dev/null

# abstract and timing views of the routed pipe, for the top; each corner's view is written in
# a session of its own, with that corner's libraries alone
$(BUILD)/mfc_pipe/abstract.stamp: $(BUILD)/mfc_pipe/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(BUILD)/mfc_pipe/final.spef \
	  $(call stage_inputs,mfc_pipe) flow/stages/abstract.tcl $(call corner_libs,TT) $(FF_LIBS))

$(PIPE_VIEWS_DIR)/mfc_pipe.lef: $(BUILD)/mfc_pipe/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe,abstract,abstract_lef,VIEW=lef VIEWS_DIR=$(@D) DATABASE=$(BUILD)/mfc_pipe/final.odb)

$(PIPE_VIEWS_DIR)/mfc_pipe_%.lib $(PIPE_VIEWS_DIR)/mfc_pipe_%.clock: $(BUILD)/mfc_pipe/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe,abstract,abstract_$*,VIEW=$* VIEWS_DIR=$(@D) DATABASE=$(BUILD)/mfc_pipe/final.odb \
	  SPEF_FILE=$(BUILD)/mfc_pipe/final.spef CORNERS=$* LIB_FILES_$*="$(call corner_libs,$*) $(MACRO_LIBS)")

# the placed layout held to the floorplan and scan targets
$(BUILD)/%/check_floorplan.txt: $(BUILD)/%/placed.odb scripts/check_floorplan.py flow/%/setup.tcl
	$(PYTHON) scripts/check_floorplan.py --block $* --def $(@D)/placed.def --setup flow/$*/setup.tcl \
	  --lef $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*) > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The spare check must fail on a spare input taken off its tie net, a group moved off its lattice
# point and a group left out, each on the placed layout.
SPARE_DAMAGE := untie:spare%tie-off move:spare%lattice drop:spare%groups
.PHONY: $(addprefix check_spares_selftest-,$(BLOCKS))
$(addprefix check_spares_selftest-,$(BLOCKS)): check_spares_selftest-%: $(BUILD)/%/placed.odb scripts/check_floorplan.py
	@mkdir -p $(BUILD)/$*/spares_selftest
	@for case in $(SPARE_DAMAGE); do damage=$${case%%:*}; check=$$(echo $${case#*:} | tr '%' ' '); \
	  if $(PYTHON) scripts/check_floorplan.py --block $* --def $(BUILD)/$*/placed.def --setup flow/$*/setup.tcl \
	    --lef $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*) --damage $$damage > $(BUILD)/$*/spares_selftest/$$damage.txt; then \
	    echo "spare check self-test: $$damage passed"; exit 1; fi; \
	  grep -q "^FAIL $$check:" $(BUILD)/$*/spares_selftest/$$damage.txt \
	    || { echo "spare check self-test: $$damage did not fail $$check"; exit 1; }; \
	done
	@echo "spare check self-test $*: an untied input, a moved group and a missing group each fail"

# the placed netlist proved equal to the RTL
EQUIV_TARGETS := $(addprefix equiv-,$(BLOCKS))
.PHONY: $(EQUIV_TARGETS)
$(EQUIV_TARGETS): equiv-%: $(BUILD)/%/placed.v
	$(call equiv_run,$*)

# the legalized layout with its stitched chains, held to the same targets
$(BUILD)/%/check_chains.txt: $(BUILD)/%/chains.odb scripts/check_floorplan.py flow/%/setup.tcl
	$(PYTHON) scripts/check_floorplan.py --block $* --def $(@D)/chains.def --setup flow/$*/setup.tcl \
	  --lef $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*) > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# targets by stage and level
STAGE_FILES := synth:synth.v floorplan:floorplan.odb scan:scan.odb place:placed.odb \
  picture:placed.png check:check_floorplan.txt chains:chains.odb check_chains:check_chains.txt \
  tree:tree.odb repair:repaired.odb global_route:global_route.odb route:routed.odb final:final.odb \
  gds:final.gds final_picture:final.png
$(foreach b,$(BLOCKS) mfc_pipe_eco mfc_pipe_metal,$(foreach f,$(STAGE_FILES), \
  $(eval .PHONY: $(word 1,$(subst :, ,$(f)))-$(b)) \
  $(eval $(word 1,$(subst :, ,$(f)))-$(b): $(BUILD)/$(b)/$(word 2,$(subst :, ,$(f))))))
abstract-mfc_pipe: $(PIPE_VIEWS) ;
TIMING_TARGETS := $(addprefix timing-,$(BLOCKS) mfc_pipe_eco mfc_pipe_metal)
.PHONY: $(TIMING_TARGETS)
$(TIMING_TARGETS): timing-%: $(foreach corner,$(REPORT_CORNERS),$(BUILD)/%/reports/final_$(corner)_summary.txt)
	@for corner in $(REPORT_CORNERS); do echo "$$corner:"; grep '_ps ' $(BUILD)/$*/reports/final_$${corner}_summary.txt; done
STAGES := synth floorplan scan place picture check
$(foreach s,$(STAGES),$(eval $(s): $(addprefix $(s)-,$(BLOCKS))))
mfc_pipe: place-mfc_pipe picture-mfc_pipe check-mfc_pipe check_chains-mfc_pipe final-mfc_pipe \
  timing-mfc_pipe gds-mfc_pipe final_picture-mfc_pipe abstract-mfc_pipe
mfc_top: place-mfc_top picture-mfc_top check-mfc_top check_chains-mfc_top final-mfc_top \
  timing-mfc_top gds-mfc_top final_picture-mfc_top

FORCE:

# Sign-off checks that need no layout: the lock, the design descriptions and the benches,
# each level in its own folder, since a run empties its folder first
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --release or --record for the whole runs of make signoff
SIGNOFF_OPTIONS ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: $(addprefix function-,$(BLOCKS)) $(addprefix early-,$(BLOCKS)) test
$(addprefix function-,$(BLOCKS)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# the ECO's patched RTL under the patched benches
ECO_FUNCTION_CHECKS ?= lock,design,bench
.PHONY: function-mfc_pipe_eco function-mfc_top_eco
function-mfc_pipe_eco function-mfc_top_eco: function-%: eco-source
	$(SIGNOFF) run signoff/$*.toml --only $(ECO_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# constraints and taps on the placed layouts, before routing; the top's run reads the
# pipe's views at every corner
early-mfc_top: abstract-mfc_pipe
$(addprefix early-,$(BLOCKS)): early-%: $(BUILD)/%/placed.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.early

# Feed points of both levels' IR runs, taken from the routed layouts: the chip's M9 bumps
# at the top, and at the pipe the crossings of the top's M7 straps over its M6 pins. The
# generated files are committed, since the sign-off configurations include them.
.PHONY: power-sources
power-sources: $(BUILD)/mfc_top/final.def $(BUILD)/mfc_pipe/final.def
	$(PYTHON) scripts/power_sources.py --top-def $(BUILD)/mfc_top/final.def --pipe-def $(BUILD)/mfc_pipe/final.def \
	  --top-out signoff/mfc_top.sources.toml --pipe-out signoff/mfc_pipe.sources.toml

# The project's own checks read the frozen pipe unless PIPE_LEVEL names the ECO'd one, and the
# top's sign-off report of TOP_LEVEL
PIPE_LEVEL ?= mfc_pipe
TOP_LEVEL ?= mfc_top

# Flat timing of the top with its four routed pipe copies, on the parasitics of both levels, one
# mode and corner a session: each mode at SS (setup and hold) and FF (hold)
FLAT_DIR := $(BUILD)/flat
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_LEVELS := $(BUILD)/mfc_top/final.odb $(BUILD)/$(PIPE_LEVEL)/final.odb
FLAT_FILES := $(foreach level,mfc_top $(PIPE_LEVEL),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

# flat_run MODE, CORNER, RESULTS_DIR, SDC[, VARIABLES]: one session, whose log lies beside its
# folder, which the session empties first; VARIABLES can replace any of the inputs. A session
# takes under a minute, so one that runs for ten is stopped.
FLAT_TIME_LIMIT := 600
flat_run = BLOCK=mfc_top MODE=$(1) CORNERS=$(2) RESULTS_DIR=$(3) SDC_FILE=$(4) \
  LIB_FILES_$(2)="$(call corner_libs,$(2)) $(MACRO_LIBS)" SRAM_MASTER=$(SRAM) \
  TOP_NETLIST=$(BUILD)/mfc_top/final.v TOP_SPEF=$(BUILD)/mfc_top/final.spef \
  PIPE_NETLIST=$(BUILD)/$(PIPE_LEVEL)/final.v PIPE_SPEF=$(BUILD)/$(PIPE_LEVEL)/final.spef $(5) \
  timeout $(FLAT_TIME_LIMIT) $(PNR_RUN) -log $(3)/$(1)_$(2).log flow/stages/flat_timing.tcl > /dev/null

define flat_timing_run
$$(FLAT_DIR)/$(1)_$(2).stamp: $$(FLAT_LEVELS) FORCE
	$$(call stamp,$$(TOOL_VERSIONS), $$(FLAT_FILES) constraints/mfc_top.$(1).sdc $$(SDC_mfc_top) \
	  $$(SDC_HELPERS)/sdc.tcl $$(FLOW_LIB) flow/mfc_top/setup.tcl flow/stages/flat_timing.tcl \
	  $$(call corner_libs,$(2)) $$(MACRO_LIBS))

$$(FLAT_DIR)/$(1)_$(2)/summary.txt: $$(FLAT_DIR)/$(1)_$(2).stamp
	$$(call flat_run,$(1),$(2),$$(FLAT_DIR),constraints/mfc_top.$(1).sdc) \
	  || { tail -20 $$(FLAT_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_timing_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# the check of every run against the pipe's own routed figures
FLAT_PIPE_SUMMARIES := $(foreach corner,$(REPORT_CORNERS),$(BUILD)/$(PIPE_LEVEL)/reports/final_$(corner)_summary.txt)
# A miss that can't be met stands in signoff/pending as FLAT_DIR's name:MODE_CORNER:SIDE.
$(FLAT_DIR)/check.txt: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt) $(FLAT_PIPE_SUMMARIES) \
  scripts/check_flat_timing.py signoff/pending
	$(PYTHON) scripts/check_flat_timing.py --pipe-reports $(BUILD)/$(PIPE_LEVEL)/reports \
	  --listed signoff/pending --name $(notdir $(FLAT_DIR)) \
	  $(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The pipe's port budgets by mode beside the worst setup slack at SS and hold slack at FF of each
# port group in each copy; pipe-budgets copies the table into the integration notes.
FLAT_MODES := func shift
$(FLAT_DIR)/pipe_budgets.inc: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt) signoff/mfc_pipe.toml \
  scripts/pipe_budgets.py
	$(PYTHON) scripts/pipe_budgets.py --config signoff/mfc_pipe.toml --out $@.tmp \
	  $(foreach mode,$(FLAT_MODES),--setup $(mode)=$(FLAT_DIR)/$(mode)_SS --hold $(mode)=$(FLAT_DIR)/$(mode)_FF) \
	  > $(FLAT_DIR)/pipe_budgets.txt || { cat $(FLAT_DIR)/pipe_budgets.txt; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $(FLAT_DIR)/pipe_budgets.txt

.PHONY: flat_timing flat_timing_selftest pipe-budgets
flat_timing: $(FLAT_DIR)/check.txt $(FLAT_DIR)/pipe_budgets.inc

pipe-budgets: $(FLAT_DIR)/pipe_budgets.inc
	cp $< doc/pipe_budgets.inc

# The check and the budget table must fail on constraints that leave setup short, and the
# session must stop on a pipe SPEF that does not fit the copies (here the top's own).
FLAT_SELFTEST_DIR := $(FLAT_DIR)/selftest
flat_timing_selftest: $(FLAT_LEVELS) $(FLAT_PIPE_SUMMARIES) tests/cases/flat_timing/short_period.sdc \
  $(foreach run,func_FF shift_SS shift_FF,$(FLAT_DIR)/$(run)/summary.txt)
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)
	$(call flat_run,short,SS,$(FLAT_SELFTEST_DIR),tests/cases/flat_timing/short_period.sdc)
	if $(PYTHON) scripts/check_flat_timing.py --pipe-reports $(BUILD)/$(PIPE_LEVEL)/reports \
	  $(FLAT_SELFTEST_DIR)/short_SS > $(FLAT_SELFTEST_DIR)/short_check.txt; then \
	  echo "flat timing self-test: the check passed a run that fails setup"; exit 1; fi
	grep -q '^FAIL short_SS: setup WNS -' $(FLAT_SELFTEST_DIR)/short_check.txt
	printf '%s\n' 'selftest:short_SS:setup -1.0 ps at 1 endpoints, a row better than the run' \
	  'selftest:func_FF:setup -1.0 ps at 1 endpoints, a row for a run that passes' > $(FLAT_SELFTEST_DIR)/listed
	if $(PYTHON) scripts/check_flat_timing.py --pipe-reports $(BUILD)/$(PIPE_LEVEL)/reports \
	  --listed $(FLAT_SELFTEST_DIR)/listed --name selftest $(FLAT_SELFTEST_DIR)/short_SS $(FLAT_DIR)/func_FF \
	  > $(FLAT_SELFTEST_DIR)/listed_check.txt; then \
	  echo "flat timing self-test: the check passed listed misses that are worse or gone"; exit 1; fi
	grep -q '^FAIL listed: selftest:short_SS:setup is worse than its row' $(FLAT_SELFTEST_DIR)/listed_check.txt
	grep -q '^FAIL listed: selftest:func_FF:setup no longer fails' $(FLAT_SELFTEST_DIR)/listed_check.txt
	printf '%s\n' 'selftest:short_SS:setup the figure left out' > $(FLAT_SELFTEST_DIR)/listed
	if $(PYTHON) scripts/check_flat_timing.py --pipe-reports $(BUILD)/$(PIPE_LEVEL)/reports \
	  --listed $(FLAT_SELFTEST_DIR)/listed --name selftest $(FLAT_SELFTEST_DIR)/short_SS \
	  > $(FLAT_SELFTEST_DIR)/listed_check.txt; then \
	  echo "flat timing self-test: the check read a listed miss without its figure"; exit 1; fi
	grep -q '^FAIL listed: .* does not start with its figure' $(FLAT_SELFTEST_DIR)/listed_check.txt
	if $(PYTHON) scripts/pipe_budgets.py --config signoff/mfc_pipe.toml --out $(FLAT_SELFTEST_DIR)/short_budgets.inc \
	  --setup func=$(FLAT_SELFTEST_DIR)/short_SS --hold func=$(FLAT_DIR)/func_FF \
	  --setup shift=$(FLAT_DIR)/shift_SS --hold shift=$(FLAT_DIR)/shift_FF > $(FLAT_SELFTEST_DIR)/short_budgets.txt; then \
	  echo "flat timing self-test: the budget table passed a run that fails setup"; exit 1; fi
	grep -q '^FAIL func hdr input: setup -' $(FLAT_SELFTEST_DIR)/short_budgets.txt
	if $(call flat_run,func,SS,$(FLAT_SELFTEST_DIR),constraints/mfc_top.func.sdc, \
	  PIPE_SPEF=$(BUILD)/mfc_top/final.spef); then \
	  echo "flat timing self-test: the session read a pipe SPEF that does not fit"; exit 1; fi
	grep -q 'parasitics: STA-' $(FLAT_SELFTEST_DIR)/func_SS.log
	echo "flat timing self-test: both bad inputs fail, the budget table too, and listed misses that are worse, gone or without a figure" > $(FLAT_SELFTEST_DIR)/result.txt
	cat $(FLAT_SELFTEST_DIR)/result.txt

# Gate-level checks of the routed netlists: a scan shift through every chain, and a four-state
# run through reset in which every control output must stay known. The top runs with the
# routed pipe netlist in its four copies.
GATESIM_DIR := $(BUILD)/gatesim
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
OWN_MODELS := tb/models/fakeram_256x128.sv
GATESIM_NETLISTS_mfc_pipe := $(BUILD)/$(PIPE_LEVEL)/final.v
GATESIM_NETLISTS_mfc_top := $(BUILD)/$(PIPE_LEVEL)/final.v $(BUILD)/mfc_top/final.v
gatesim_common = --level $(1) --pipe-netlist $(BUILD)/$(PIPE_LEVEL)/final.v \
  $(if $(filter mfc_top,$(1)),--top-netlist $(BUILD)/mfc_top/final.v) \
  --cell-models $(CELL_MODELS) --own-models $(OWN_MODELS) --sim "$(GATESIM_RUN)" \
  --timeout $(GATESIM_TIMEOUT) $(if $(GATESIM_QUIET),--quiet $(GATESIM_QUIET))
scan_shift_inputs = $(call gatesim_common,$(1)) --pipe-chains $(BUILD)/$(PIPE_LEVEL)/reports/scan_chains.txt \
  $(if $(filter mfc_top,$(1)),--top-chains $(BUILD)/mfc_top/reports/scan_chains.txt) \
  --harness tb/gate/$(1)_scan_tb.sv
reset_states_inputs = $(call gatesim_common,$(1)) --harness tb/gate/$(1)_reset_tb.sv

# Each self-test damages a copy of the level's netlist and must see its check fail on exactly
# that chain or output: one flop left out of a chain, or the flop behind an output without reset.
SCAN_SHIFT_DAMAGE_mfc_pipe := 3
SCAN_SHIFT_DAMAGE_mfc_top := 39
RESET_STATES_DAMAGE_mfc_pipe := res_valid
RESET_STATES_DAMAGE_mfc_top := axi_bvalid

GATESIM_TARGETS := $(foreach check,scan_shift reset_states,$(foreach b,$(BLOCKS),$(check)-$(b) $(check)_selftest-$(b)))
.PHONY: $(GATESIM_TARGETS) gatesim gatesim_selftest
gatesim: $(foreach b,$(BLOCKS),scan_shift-$(b) reset_states-$(b))
gatesim_selftest: $(foreach b,$(BLOCKS),scan_shift_selftest-$(b) reset_states_selftest-$(b))

$(addprefix scan_shift-,$(BLOCKS)): scan_shift-%: $$(GATESIM_NETLISTS_$$*)
	$(PYTHON) scripts/check_scan_shift.py $(call scan_shift_inputs,$*) --work $(GATESIM_DIR)/$*/scan_shift

$(addprefix reset_states-,$(BLOCKS)): reset_states-%: $$(GATESIM_NETLISTS_$$*)
	$(PYTHON) scripts/check_reset_states.py $(call reset_states_inputs,$*) --work $(GATESIM_DIR)/$*/reset_states

$(addprefix scan_shift_selftest-,$(BLOCKS)): scan_shift_selftest-%: $$(GATESIM_NETLISTS_$$*)
	@mkdir -p $(GATESIM_DIR)/$*/scan_shift_damaged
	! $(PYTHON) scripts/check_scan_shift.py $(call scan_shift_inputs,$*) --work $(GATESIM_DIR)/$*/scan_shift_damaged \
	  --damage $(SCAN_SHIFT_DAMAGE_$*) > $(GATESIM_DIR)/$*/scan_shift_damaged/result.txt
	cat $(GATESIM_DIR)/$*/scan_shift_damaged/result.txt
	grep -qx 'scan shift $*: FAIL in chains $(SCAN_SHIFT_DAMAGE_$*)' $(GATESIM_DIR)/$*/scan_shift_damaged/result.txt

$(addprefix reset_states_selftest-,$(BLOCKS)): reset_states_selftest-%: $$(GATESIM_NETLISTS_$$*)
	@mkdir -p $(GATESIM_DIR)/$*/reset_states_damaged
	! $(PYTHON) scripts/check_reset_states.py $(call reset_states_inputs,$*) --work $(GATESIM_DIR)/$*/reset_states_damaged \
	  --damage $(RESET_STATES_DAMAGE_$*) > $(GATESIM_DIR)/$*/reset_states_damaged/result.txt
	cat $(GATESIM_DIR)/$*/reset_states_damaged/result.txt
	grep -q '^reset states $*: FAIL in .*\b$(RESET_STATES_DAMAGE_$*)\b' $(GATESIM_DIR)/$*/reset_states_damaged/result.txt

# Flow-label ECO. The frozen sources stay as they are: the patch in eco/ is applied to a copy
# of the RTL, benches and design descriptions, which synthesis and the ECO's sign-off read.
ECO_PATCH := eco/flow_label.patch
ECO_SRC := $(BUILD)/eco/src
ECO_COPIED := $(shell git ls-files rtl tb designs 2>/dev/null)
$(ECO_SRC)/source.stamp: FORCE
	$(call stamp,, $(ECO_PATCH) $(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_SRC)/source.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/designs
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SRC)/patch.log \
	  || { cat $(ECO_SRC)/patch.log; exit 1; }
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

# design descriptions whose sources and benches are the patched copy's
ECO_DESIGNS := $(ECO_SRC)/mfc_pipe_eco.json $(ECO_SRC)/mfc_top_eco.json
$(ECO_SRC)/%_eco.json: $(ECO_SRC)/patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/designs/$*.json $@ --prefix $(ECO_SRC)
eco-source: $(ECO_DESIGNS)

# Metal-only ECO. Its patch applies after the flow-label patch, to a copy of its own, with
# design descriptions that point into that copy.
METAL_PATCH := eco/vlan_9100.patch
METAL_SRC := $(BUILD)/metal/src
$(METAL_SRC)/source.stamp: FORCE
	$(call stamp,, $(ECO_PATCH) $(METAL_PATCH) $(ECO_COPIED))

$(METAL_SRC)/patched: $(METAL_SRC)/source.stamp
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/designs
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(METAL_SRC)
	patch -d $(METAL_SRC) -p1 -F 0 --no-backup-if-mismatch < $(ECO_PATCH) > $(METAL_SRC)/patch.log \
	  || { cat $(METAL_SRC)/patch.log; exit 1; }
	patch -d $(METAL_SRC) -p1 -F 0 --no-backup-if-mismatch < $(METAL_PATCH) >> $(METAL_SRC)/patch.log \
	  || { cat $(METAL_SRC)/patch.log; exit 1; }
	touch $@

METAL_DESIGNS := $(METAL_SRC)/mfc_pipe_metal.json $(METAL_SRC)/mfc_top_metal.json
$(METAL_SRC)/%_metal.json: $(METAL_SRC)/patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(METAL_SRC)/designs/$*.json $@ --prefix $(METAL_SRC)

.PHONY: metal-source function-mfc_pipe_metal function-mfc_top_metal
metal-source: $(METAL_DESIGNS)

# the doubly patched RTL under its benches
function-mfc_pipe_metal function-mfc_top_metal: function-%: metal-source
	$(SIGNOFF) run signoff/$*.toml --only $(ECO_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*.function

# the patched pipe, synthesized like the frozen one
RTL_mfc_pipe_eco := $(addprefix $(ECO_SRC)/,$(RTL_mfc_pipe))
SDC_mfc_pipe_eco := $(SDC_mfc_pipe)
TOP_mfc_pipe_eco := mfc_pipe
$(BUILD)/mfc_pipe_eco/synth.stamp: $(ECO_SRC)/patched

# the changed registers and their cones, by simulating the frozen layout's netlist and the patched
# one on the same values
ECO_LEFS := $(SC_LEFS) $(MACRO_LEFS)
$(BUILD)/mfc_pipe_eco/cones.json: $(BUILD)/mfc_pipe_eco/synth.v $(BUILD)/mfc_pipe/final.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --frozen $(BUILD)/mfc_pipe/final.v --patched $< --lef $(ECO_LEFS) \
	  --ignore-ports 'scan_out*' \
	  --lib $(SS_LIBS) $(MACRO_LIBS) --out $@.tmp --tcl $(@D)/cones.tcl > $(@D)/reports/cones.txt \
	  || { cat $(@D)/reports/cones.txt; exit 1; }
	mv $@.tmp $@
	cat $(@D)/reports/cones.txt

# The ECO on the frozen routed pipe: cones in, dead logic out, new cells placed and chained,
# repaired and routed. Its database then goes through the frozen flow's final stages.
$(BUILD)/mfc_pipe_eco/eco.stamp: $(BUILD)/mfc_pipe/final.odb $(BUILD)/mfc_pipe_eco/cones.json FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $(BUILD)/mfc_pipe/final.def \
	  $(BUILD)/mfc_pipe/reports/scan_chains.txt $(BUILD)/mfc_pipe_eco/cones.json $(call stage_inputs,mfc_pipe) \
	  $(FF_LIBS) flow/stages/eco.tcl flow/lib/eco.tcl flow/mfc_pipe/eco.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(BUILD)/mfc_pipe_eco/eco_routed.odb: $(BUILD)/mfc_pipe_eco/eco.stamp
	@mkdir -p $(@D)/reports
	$(call run_stage,mfc_pipe_eco,eco,,$(call both_corners,mfc_pipe) FROZEN_DB=$(BUILD)/mfc_pipe/final.odb \
	  FROZEN_CHAINS=$(BUILD)/mfc_pipe/reports/scan_chains.txt CONES=$(BUILD)/mfc_pipe_eco/cones.tcl)

# setup repaired on the extracted ECO layout at the slow corner, on the ECO's cells alone
$(BUILD)/mfc_pipe_eco/eco_repair.stamp: $(BUILD)/mfc_pipe_eco/eco_routed.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(call stage_inputs,mfc_pipe) \
	  flow/stages/eco_repair.tcl flow/lib/eco.tcl flow/mfc_pipe/eco.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PNR_ECO_REPAIR_HOOK))

$(BUILD)/mfc_pipe_eco/routed.odb: $(BUILD)/mfc_pipe_eco/eco_repair.stamp
	$(call run_stage,mfc_pipe_eco,eco_repair,,CORNERS=SS LIB_FILES_SS="$(SS_LIBS) $(MACRO_LIBS)" \
	  ECO_REPAIR_HOOK="$(PNR_ECO_REPAIR_HOOK)")

# The frozen cells that the ECO takes out, for the ECO's sign-off, which must match the run
.PHONY: eco-frozen eco_frozen_check
eco-frozen: $(BUILD)/mfc_pipe_eco/eco_routed.odb
	$(PYTHON) scripts/eco_frozen.py $(BUILD)/mfc_pipe_eco/reports/eco_removed.txt signoff/mfc_pipe_eco.cones.toml
eco_frozen_check: $(BUILD)/mfc_pipe_eco/eco_routed.odb
	$(PYTHON) scripts/eco_frozen.py $(BUILD)/mfc_pipe_eco/reports/eco_removed.txt $(BUILD)/mfc_pipe_eco/cones.toml
	cmp signoff/mfc_pipe_eco.cones.toml $(BUILD)/mfc_pipe_eco/cones.toml

# The ECO'd pipe's views for the top, and the top's GDS with the ECO'd pipe in its four places;
# the top's own layout is the frozen one
ECO_VIEWS_DIR := $(BUILD)/mfc_pipe_eco/views
ECO_VIEWS := $(ECO_VIEWS_DIR)/mfc_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/mfc_pipe_$(corner).lib \
  $(ECO_VIEWS_DIR)/mfc_pipe_$(corner).clock)
$(BUILD)/mfc_pipe_eco/abstract.stamp: $(BUILD)/mfc_pipe_eco/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(BUILD)/mfc_pipe_eco/final.spef \
	  $(call stage_inputs,mfc_pipe) flow/stages/abstract.tcl $(call corner_libs,TT) $(FF_LIBS))

$(ECO_VIEWS_DIR)/mfc_pipe.lef: $(BUILD)/mfc_pipe_eco/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe_eco,abstract,abstract_lef,VIEW=lef VIEWS_DIR=$(@D) DATABASE=$(BUILD)/mfc_pipe_eco/final.odb)

$(ECO_VIEWS_DIR)/mfc_pipe_%.lib $(ECO_VIEWS_DIR)/mfc_pipe_%.clock: $(BUILD)/mfc_pipe_eco/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe_eco,abstract,abstract_$*,VIEW=$* VIEWS_DIR=$(@D) DATABASE=$(BUILD)/mfc_pipe_eco/final.odb \
	  SPEF_FILE=$(BUILD)/mfc_pipe_eco/final.spef CORNERS=$* LIB_FILES_$*="$(call corner_libs,$*) $(MACRO_LIBS)")

# the top's own layout, unchanged
$(BUILD)/mfc_top_eco/final.odb $(BUILD)/mfc_top_eco/final.def $(BUILD)/mfc_top_eco/final.v \
  $(BUILD)/mfc_top_eco/final.spef: $(BUILD)/mfc_top_eco/final.%: $(BUILD)/mfc_top/final.%
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(BUILD)/mfc_top_eco/gds.stamp: $(BUILD)/mfc_top/final.odb $(BUILD)/mfc_pipe_eco/final.gds $(ECO_VIEWS_DIR)/mfc_pipe.lef FORCE
	$(call stamp,$(shell $(KLAYOUT) -v) $(GDS_EMPTY_CELLS), $(BUILD)/mfc_top/final.def flow/stages/gds.py \
	  $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(ECO_VIEWS_DIR)/mfc_pipe.lef $(CELL_GDS) $(MACRO_GDS) \
	  $(BUILD)/mfc_pipe_eco/final.gds)

$(BUILD)/mfc_top_eco/final.gds: $(BUILD)/mfc_top_eco/gds.stamp
	@mkdir -p $(@D)/reports
	$(KLAYOUT) -zz -r flow/stages/gds.py -rd def_file=$(BUILD)/mfc_top/final.def -rd gds_file=$(@D)/final.tmp.gds \
	  -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(ECO_VIEWS_DIR)/mfc_pipe.lef" \
	  -rd cell_gds_files="$(CELL_GDS) $(MACRO_GDS) $(BUILD)/mfc_pipe_eco/final.gds" \
	  -rd empty_cells="$(or $(GDS_EMPTY_CELLS),none)" > $(@D)/reports/gds.log 2>&1 || { tail -20 $(@D)/reports/gds.log; exit 1; }
	mv $(@D)/final.tmp.gds $@

# setup slack into the key and hash registers after the ECO, beside the frozen figures
$(BUILD)/mfc_pipe_eco/margins.stamp: $(BUILD)/mfc_pipe_eco/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(MARGIN_GROUPS_mfc_pipe), $< $(BUILD)/mfc_pipe_eco/final.spef \
	  $(call stage_inputs,mfc_pipe) $(SS_LIBS) flow/stages/margins.tcl)

$(BUILD)/mfc_pipe_eco/reports/margins_SS.txt: $(BUILD)/mfc_pipe_eco/margins.stamp
	$(call run_stage,mfc_pipe_eco,margins,margins_SS,CORNERS=SS LIB_FILES_SS="$(SS_LIBS) $(MACRO_LIBS)" \
	  MARGINS_FILE=$@ MARGIN_GROUPS="$(MARGIN_GROUPS_mfc_pipe)")

.PHONY: eco margins-mfc_pipe_eco
margins-mfc_pipe_eco: $(BUILD)/mfc_pipe_eco/reports/margins_SS.txt
	@cat $<

# the ECO from the patched sources to both levels' GDS, views and figures
eco: eco-source final-mfc_pipe_eco timing-mfc_pipe_eco gds-mfc_pipe_eco $(ECO_VIEWS) \
  $(addprefix $(BUILD)/mfc_top_eco/final.,gds odb def v spef) margins-mfc_pipe_eco final_picture-mfc_pipe_eco

# Sign-off, outside CI: both levels and both ECOs from the committed files to GDS and views, the
# feed points and the ECO's list of removed cells held to the routed layouts, then for the
# frozen design, the flow-label ECO'd one and the metal-only ECO'd one in turn the sign-off
# command on the pipe and then on the top
# (one whole run at a time, since the top reads the pipe's) and the project's own checks. Every
# step runs even when an earlier one fails, and the target fails if any did.
ECO_CHECK_LEVELS := PIPE_LEVEL=mfc_pipe_eco TOP_LEVEL=mfc_top_eco FLAT_DIR=$(BUILD)/flat_eco \
  GATESIM_DIR=$(BUILD)/gatesim_eco TARGETS_DIR=$(BUILD)/targets_eco
SIGNOFF_STEPS := sources_check eco_frozen_check signoff-mfc_pipe signoff-mfc_top flat_timing \
  flat_timing_selftest gatesim gatesim_selftest targets targets_selftest signoff-mfc_pipe_eco \
  signoff-mfc_top_eco eco_checks signoff-mfc_pipe_metal signoff-mfc_top_metal metal_checks
.PHONY: signoff sources_check eco_checks $(addprefix signoff-,$(BLOCKS) mfc_pipe_eco mfc_top_eco)
signoff: mfc_pipe mfc_top eco metal
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi

sources_check: $(BUILD)/mfc_top/final.def $(BUILD)/mfc_pipe/final.def
	@mkdir -p $(BUILD)/sources
	$(PYTHON) scripts/power_sources.py --top-def $(BUILD)/mfc_top/final.def --pipe-def $(BUILD)/mfc_pipe/final.def \
	  --top-out $(BUILD)/sources/mfc_top.sources.toml --pipe-out $(BUILD)/sources/mfc_pipe.sources.toml
	cmp signoff/mfc_top.sources.toml $(BUILD)/sources/mfc_top.sources.toml
	cmp signoff/mfc_pipe.sources.toml $(BUILD)/sources/mfc_pipe.sources.toml

# whole runs, in the command's default folders, where the top's run finds the pipe's
signoff-mfc_top: abstract-mfc_pipe
signoff-mfc_pipe_eco signoff-mfc_top_eco: eco
$(addprefix signoff-,$(BLOCKS) mfc_pipe_eco mfc_top_eco): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# The project's own checks on the ECO'd pipe in its four places, and that the top's own layout
# and netlist are the frozen ones byte for byte, which the sign-off command's frozen check cannot
# judge (signoff/pending). Its self-test must see a changed copy fail.
eco_checks: eco eco_top_kept eco_top_kept_selftest
	$(MAKE) --no-print-directory flat_timing gatesim targets $(ECO_CHECK_LEVELS)

ECO_TOP_KEPT := final.def final.v
ECO_TOP_DIR ?= $(BUILD)/mfc_top_eco
.PHONY: eco_top_kept eco_top_kept_selftest
eco_top_kept: $(addprefix $(BUILD)/mfc_top_eco/,$(ECO_TOP_KEPT))
	for file in $(ECO_TOP_KEPT); do cmp $(BUILD)/mfc_top/$$file $(ECO_TOP_DIR)/$$file || exit 1; done
	@echo "eco top kept: the top's own layout and netlist in $(ECO_TOP_DIR) are the frozen ones"

# a copy with one cell moved by one database unit must fail
ECO_TOP_SELFTEST := $(BUILD)/mfc_top_eco/selftest
eco_top_kept_selftest: $(addprefix $(BUILD)/mfc_top_eco/,$(ECO_TOP_KEPT))
	rm -rf $(ECO_TOP_SELFTEST)
	mkdir -p $(ECO_TOP_SELFTEST)
	cp $(BUILD)/mfc_top/final.v $(ECO_TOP_SELFTEST)/final.v
	$(PYTHON) -c "import re,sys; t=open(sys.argv[1]).read(); t=re.sub(r'(PLACED \( )(\d+)', lambda m: m.group(1)+str(int(m.group(2))+1), t, count=1); open(sys.argv[2],'w').write(t)" \
	  $(BUILD)/mfc_top/final.def $(ECO_TOP_SELFTEST)/final.def
	if $(MAKE) --no-print-directory eco_top_kept ECO_TOP_DIR=$(ECO_TOP_SELFTEST) > $(ECO_TOP_SELFTEST)/result.txt 2>&1; then \
	  echo "eco top kept self-test: a moved cell passed"; exit 1; fi
	grep -q 'final.def.*differ' $(ECO_TOP_SELFTEST)/result.txt
	@echo "eco top kept self-test: a moved cell fails"

# Metal-only ECO (doc/floorplan.rst, The metal-only ECO): 0x9100 as a VLAN tag, on the
# flow-label ECO'd pipe, from its spare cells and on the lower metal layers alone. Synthesis of
# the doubly patched sources gives the netlist that the equivalence check compares with.
RTL_mfc_pipe_metal := $(addprefix $(METAL_SRC)/,$(RTL_mfc_pipe))
SDC_mfc_pipe_metal := $(SDC_mfc_pipe)
TOP_mfc_pipe_metal := mfc_pipe
$(BUILD)/mfc_pipe_metal/synth.stamp: $(METAL_SRC)/patched

# The search for the fixes: the chosen ethertypes go into the three ethertype positions (bytes
# 12, 16 and 20 of the window, from the input register and the first window slot), and nets
# with wires on the held layers are left alone.
METAL_HELD := M5 M6 VIA45 VIA56
METAL_SEARCH := --field 96 --field 128 --field 160 --neighbours --pair u_window.input_data u_window.g_slot[0].g_first.slot_data \
  --bit-registers 'u_front\.u_window\.(input_data|g_slot\[0\]\.g_first\.slot_data)\[\d+\]\$$_DFF_P_' \
  $(foreach value,0x8100 0x88A8 0x9100 0x8847 0x8848,--value $(value)) \
  --leaf 'register u_front\.u_window\.input_data\[(?P<bit>\d+)\]\$$_DFF_P_ (?P<pin>QN?)' \
  --leaf 'register u_front\.u_window\.g_slot\[0\]\.g_first\.slot_data\[(?P<bit>\d+)\]\$$_DFF_P_ (?P<pin>QN?)'
$(BUILD)/mfc_pipe_metal/fixes.tcl: $(BUILD)/mfc_pipe_metal/synth.v $(BUILD)/mfc_pipe_eco/final.v \
  $(BUILD)/mfc_pipe_eco/final.def scripts/eco_metal.py scripts/eco_cones.py
	@mkdir -p $(@D)/reports
	$(PYTHON) scripts/eco_metal.py --start $(BUILD)/mfc_pipe_eco/final.v --patched $< --def $(BUILD)/mfc_pipe_eco/final.def \
	  --held $(METAL_HELD) --lef $(ECO_LEFS) --lib $(SS_LIBS) $(MACRO_LIBS) $(METAL_SEARCH) \
	  --out $(@D)/fixes.json --tcl $@.tmp > $(@D)/reports/fixes.txt || { cat $(@D)/reports/fixes.txt; exit 1; }
	mv $@.tmp $@
	cat $(@D)/reports/fixes.txt

# the fixes wired from spares on the ECO'd pipe's routed database; then the frozen flow's final
# stages
$(BUILD)/mfc_pipe_metal/metal.stamp: $(BUILD)/mfc_pipe_eco/final.odb $(BUILD)/mfc_pipe_metal/fixes.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(LAYOUT_DONT_USE), $(BUILD)/mfc_pipe_eco/final.def \
	  $(BUILD)/mfc_pipe_metal/fixes.tcl $(call stage_inputs,mfc_pipe) flow/stages/eco_metal.tcl flow/mfc_pipe/eco.tcl)

$(BUILD)/mfc_pipe_metal/routed.odb: $(BUILD)/mfc_pipe_metal/metal.stamp
	$(call run_stage,mfc_pipe_metal,eco_metal,,$(call both_corners,mfc_pipe) START_DB=$(BUILD)/mfc_pipe_eco/final.odb \
	  FIXES=$(BUILD)/mfc_pipe_metal/fixes.tcl)

# the metal-only ECO keeps the ECO'd pipe's scan chains as they are
$(BUILD)/mfc_pipe_metal/reports/scan_chains.txt: $(BUILD)/mfc_pipe_eco/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# the metal-ECO'd pipe's views, and the top's GDS with it in the four places; the top's own
# layout is the frozen one
METAL_VIEWS_DIR := $(BUILD)/mfc_pipe_metal/views
METAL_VIEWS := $(METAL_VIEWS_DIR)/mfc_pipe.lef $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS_DIR)/mfc_pipe_$(corner).lib \
  $(METAL_VIEWS_DIR)/mfc_pipe_$(corner).clock)
$(BUILD)/mfc_pipe_metal/abstract.stamp: $(BUILD)/mfc_pipe_metal/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE), $< $(BUILD)/mfc_pipe_metal/final.spef \
	  $(call stage_inputs,mfc_pipe) flow/stages/abstract.tcl $(call corner_libs,TT) $(FF_LIBS))

$(METAL_VIEWS_DIR)/mfc_pipe.lef: $(BUILD)/mfc_pipe_metal/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe_metal,abstract,abstract_lef,VIEW=lef VIEWS_DIR=$(@D) DATABASE=$(BUILD)/mfc_pipe_metal/final.odb)

$(METAL_VIEWS_DIR)/mfc_pipe_%.lib $(METAL_VIEWS_DIR)/mfc_pipe_%.clock: $(BUILD)/mfc_pipe_metal/abstract.stamp
	@mkdir -p $(@D)
	$(call run_stage,mfc_pipe_metal,abstract,abstract_$*,VIEW=$* VIEWS_DIR=$(@D) DATABASE=$(BUILD)/mfc_pipe_metal/final.odb \
	  SPEF_FILE=$(BUILD)/mfc_pipe_metal/final.spef CORNERS=$* LIB_FILES_$*="$(call corner_libs,$*) $(MACRO_LIBS)")

$(BUILD)/mfc_top_metal/final.odb $(BUILD)/mfc_top_metal/final.def $(BUILD)/mfc_top_metal/final.v \
  $(BUILD)/mfc_top_metal/final.spef: $(BUILD)/mfc_top_metal/final.%: $(BUILD)/mfc_top/final.%
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(BUILD)/mfc_top_metal/gds.stamp: $(BUILD)/mfc_top/final.odb $(BUILD)/mfc_pipe_metal/final.gds $(METAL_VIEWS_DIR)/mfc_pipe.lef FORCE
	$(call stamp,$(shell $(KLAYOUT) -v) $(GDS_EMPTY_CELLS), $(BUILD)/mfc_top/final.def flow/stages/gds.py \
	  $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(METAL_VIEWS_DIR)/mfc_pipe.lef $(CELL_GDS) $(MACRO_GDS) \
	  $(BUILD)/mfc_pipe_metal/final.gds)

$(BUILD)/mfc_top_metal/final.gds: $(BUILD)/mfc_top_metal/gds.stamp
	@mkdir -p $(@D)/reports
	$(KLAYOUT) -zz -r flow/stages/gds.py -rd def_file=$(BUILD)/mfc_top/final.def -rd gds_file=$(@D)/final.tmp.gds \
	  -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(METAL_VIEWS_DIR)/mfc_pipe.lef" \
	  -rd cell_gds_files="$(CELL_GDS) $(MACRO_GDS) $(BUILD)/mfc_pipe_metal/final.gds" \
	  -rd empty_cells="$(or $(GDS_EMPTY_CELLS),none)" > $(@D)/reports/gds.log 2>&1 || { tail -20 $(@D)/reports/gds.log; exit 1; }
	mv $(@D)/final.tmp.gds $@

$(BUILD)/mfc_pipe_metal/margins.stamp: $(BUILD)/mfc_pipe_metal/final.odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(MARGIN_GROUPS_mfc_pipe), $< $(BUILD)/mfc_pipe_metal/final.spef \
	  $(call stage_inputs,mfc_pipe) $(SS_LIBS) flow/stages/margins.tcl)

$(BUILD)/mfc_pipe_metal/reports/margins_SS.txt: $(BUILD)/mfc_pipe_metal/margins.stamp
	$(call run_stage,mfc_pipe_metal,margins,margins_SS,CORNERS=SS LIB_FILES_SS="$(SS_LIBS) $(MACRO_LIBS)" \
	  MARGINS_FILE=$@ MARGIN_GROUPS="$(MARGIN_GROUPS_mfc_pipe)")

.PHONY: metal margins-mfc_pipe_metal signoff-mfc_pipe_metal signoff-mfc_top_metal metal_checks
margins-mfc_pipe_metal: $(BUILD)/mfc_pipe_metal/reports/margins_SS.txt
	@cat $<

# the metal-only ECO from the doubly patched sources to both levels' GDS, views and figures
metal: eco metal-source final-mfc_pipe_metal timing-mfc_pipe_metal gds-mfc_pipe_metal $(METAL_VIEWS) \
  $(BUILD)/mfc_pipe_metal/reports/scan_chains.txt \
  $(addprefix $(BUILD)/mfc_top_metal/final.,gds odb def v spef) margins-mfc_pipe_metal final_picture-mfc_pipe_metal

signoff-mfc_pipe_metal signoff-mfc_top_metal: metal
signoff-mfc_pipe_metal signoff-mfc_top_metal: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# the project's own checks with the metal-ECO'd pipe in its four places, and the top's own layout
# held to the frozen one
METAL_CHECK_LEVELS := PIPE_LEVEL=mfc_pipe_metal TOP_LEVEL=mfc_top_metal FLAT_DIR=$(BUILD)/flat_metal \
  GATESIM_DIR=$(BUILD)/gatesim_metal TARGETS_DIR=$(BUILD)/targets_metal
metal_checks: metal
	$(MAKE) --no-print-directory eco_top_kept eco_top_kept_selftest ECO_TOP_DIR=$(BUILD)/mfc_top_metal
	$(MAKE) --no-print-directory changed_masks changed_masks_selftest
	$(MAKE) --no-print-directory flat_timing gatesim targets $(METAL_CHECK_LEVELS)

# The mask layers that the metal-only ECO changes, from each level's GDS before and after it,
# every drawing layer compared through the hierarchy; a change outside the plan's layers fails
METAL_MASKS := M1 V1 M2 V2 M3 V3 M4
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
.PHONY: changed_masks changed_masks_selftest
changed_masks: $(BUILD)/metal/changed_masks_mfc_pipe.txt $(BUILD)/metal/changed_masks_mfc_top.txt
$(BUILD)/metal/changed_masks_%.txt: $(BUILD)/%_eco/final.gds $(BUILD)/%_metal/final.gds scripts/changed_masks.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/changed_masks.py --before $< --after $(word 2,$^) --top $* --layers $(LAYER_PROPERTIES) \
	  --allow $(METAL_MASKS) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@cat $@
changed_masks_selftest: $(BUILD)/mfc_pipe_metal/final.gds scripts/changed_masks.py
	$(KLAYOUT_PYTHON) scripts/changed_masks.py --self-test $< --top mfc_pipe --layers $(LAYER_PROPERTIES) \
	  --allow $(METAL_MASKS)

# The targets that sign-off leaves to the project, on the routed layouts and both levels'
# sign-off reports: pipe utilization, top channels, SLVT share, pin sides and order, and the
# IR drop summed over both levels
TARGETS_DIR := $(BUILD)/targets
TARGET_INPUTS := $(BUILD)/$(PIPE_LEVEL)/final.def $(BUILD)/mfc_top/final.def $(BUILD)/$(PIPE_LEVEL)/views/mfc_pipe.lef \
  $(BUILD)/signoff/$(PIPE_LEVEL)/report.json $(BUILD)/signoff/$(TOP_LEVEL)/report.json \
  $(BUILD)/mfc_pipe/reports/margins_SS.txt \
  flow/mfc_pipe/setup.tcl flow/mfc_top/setup.tcl scripts/check_targets.py scripts/check_floorplan.py
check_targets = $(PYTHON) scripts/check_targets.py --pipe-def $(BUILD)/$(PIPE_LEVEL)/final.def \
  --top-def $(BUILD)/mfc_top/final.def --pipe-setup flow/mfc_pipe/setup.tcl --top-setup flow/mfc_top/setup.tcl \
  --pipe-report $(BUILD)/signoff/$(PIPE_LEVEL)/report.json --top-report $(BUILD)/signoff/$(TOP_LEVEL)/report.json \
  --pipe-margins $(BUILD)/mfc_pipe/reports/margins_SS.txt --lef $(SC_LEFS) $(MACRO_LEFS) $(BUILD)/$(PIPE_LEVEL)/views/mfc_pipe.lef
.PHONY: targets targets_selftest
targets: $(TARGETS_DIR)/targets.txt
$(TARGETS_DIR)/targets.txt: $(TARGET_INPUTS)
	@mkdir -p $(@D)
	$(check_targets) --json $(@D)/targets.json > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
targets_selftest: $(TARGET_INPUTS)
	$(check_targets) --self-test $(TARGETS_DIR)/selftest

# Cells of both levels' routed layouts by kind, held to the placed and logic cell counts of
# both sign-off reports
CELL_COUNT_DIR := $(BUILD)/cell_count
CELL_COUNT_INPUTS := $(BUILD)/$(PIPE_LEVEL)/final.def $(BUILD)/mfc_top/final.def $(BUILD)/$(PIPE_LEVEL)/synth.v \
  $(BUILD)/mfc_top/synth.v $(BUILD)/$(PIPE_LEVEL)/views/mfc_pipe.lef $(BUILD)/signoff/$(PIPE_LEVEL)/report.json \
  $(BUILD)/signoff/$(TOP_LEVEL)/report.json scripts/count_cells.py scripts/check_targets.py scripts/check_floorplan.py
count_cells = $(PYTHON) scripts/count_cells.py --pipe-def $(BUILD)/$(PIPE_LEVEL)/final.def \
  --top-def $(BUILD)/mfc_top/final.def --pipe-netlist $(BUILD)/$(PIPE_LEVEL)/synth.v --top-netlist $(BUILD)/mfc_top/synth.v \
  --pipe-report $(BUILD)/signoff/$(PIPE_LEVEL)/report.json --top-report $(BUILD)/signoff/$(TOP_LEVEL)/report.json \
  --lef $(SC_LEFS) $(MACRO_LEFS) $(BUILD)/$(PIPE_LEVEL)/views/mfc_pipe.lef
.PHONY: cell_count cell_count_selftest
cell_count: $(CELL_COUNT_DIR)/cells.txt
$(CELL_COUNT_DIR)/cells.txt: $(CELL_COUNT_INPUTS)
	@mkdir -p $(@D)
	$(count_cells) --json $(@D)/cells.json > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
cell_count_selftest: $(CELL_COUNT_INPUTS)
	$(count_cells) --self-test $(CELL_COUNT_DIR)/selftest

# The README's test command, which CI runs: the function checks of both levels beside the
# layout checks, three jobs at a time, since each alone leaves most of the cores idle for long,
# and then the benches of both ECOs on their patched RTL
.PHONY: test-layout
test:
	$(MAKE) -j 3 function-mfc_pipe function-mfc_top test-layout
	$(MAKE) -j 4 function-mfc_pipe_eco function-mfc_top_eco function-mfc_pipe_metal function-mfc_top_metal

test-layout: ci place-mfc_top check-mfc_top early-mfc_pipe early-mfc_top \
  check_spares_selftest-mfc_pipe check_spares_selftest-mfc_top

# Pin order of both levels, as their routed layouts place the pins, in doc/pin_order.rst. The
# targets read the layouts as they stand and never rebuild them. The check compares the page
# with a fresh one; its self-test swaps two header pins of the pipe and must see it fail.
PIN_ORDER_LAYOUTS ?= $(foreach level,$(BLOCKS),$(level)=$(BUILD)/$(level)/final.def)
PIN_ORDER_DIR := $(BUILD)/pin_order
pin_order_run = $(PYTHON) scripts/pin_order.py $(addprefix --layout ,$(PIN_ORDER_LAYOUTS))
.PHONY: pin_order pin_order_check pin_order_selftest
pin_order:
	$(pin_order_run) --output doc/pin_order.rst

pin_order_check:
	$(pin_order_run) --check doc/pin_order.rst

pin_order_selftest:
	@mkdir -p $(PIN_ORDER_DIR)
	! $(pin_order_run) --check doc/pin_order.rst --swap mfc_pipe 'hdr_data[0]' 'hdr_data[1]' > $(PIN_ORDER_DIR)/selftest.txt
	cat $(PIN_ORDER_DIR)/selftest.txt
	grep -q '^pin order: doc/pin_order.rst differs from the layouts in 4 lines$$' $(PIN_ORDER_DIR)/selftest.txt
	grep -q 'hdr_data\[0\]' $(PIN_ORDER_DIR)/selftest.txt

# Hand-off views for chip integration, a folder for each level in build/handoff: the routed
# layout's GDS and netlist, its LEF, Liberty and SPEF at each corner with the mean clock arrival
# beside each Liberty view, and the SDC of each mode. An ECO level (LEVEL_eco) is its design's
# ECO layout in build/LEVEL_eco. The hand-off reads each layout as it stands and never rebuilds
# it, so a level without one fails; make handoff HANDOFF_LEVELS="mfc_pipe mfc_top" writes the
# frozen levels alone. A metal-only ECO level (LEVEL_metal) is likewise its design's in
# build/LEVEL_metal.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS ?= $(BLOCKS) $(addsuffix _eco,$(BLOCKS)) $(addsuffix _metal,$(BLOCKS))
HANDOFF_MODES := func shift
HANDOFF_LAYOUT := final.odb final.def final.gds final.v
BLOCKS_IN_mfc_top := mfc_pipe

# a level's design, the levels of its blocks, and one file of each block's hand-off views
handoff_design = $(patsubst %_metal,%,$(patsubst %_eco,%,$(1)))
handoff_blocks = $(addsuffix $(patsubst $(call handoff_design,$(1))%,%,$(1)),$(BLOCKS_IN_$(call handoff_design,$(1))))
handoff_block_views = $(foreach block,$(call handoff_blocks,$(1)),$(HANDOFF_DIR)/$(block)/$(call handoff_design,$(block))$(2))
handoff_corner_libs = $(call corner_libs,$(2)) $(MACRO_LIBS) $(call handoff_block_views,$(1),_$(2).lib)

# handoff_run LEVEL, STAGE, LOG[, VARIABLES]: a session on the level's routed database, whose
# log goes to the level's work folder
handoff_run = BLOCK=$(call handoff_design,$(1)) DATABASE=$(BUILD)/$(1)/final.odb \
  SDC_FILE=constraints/$(call handoff_design,$(1)).sdc LIB_FILES="$(call handoff_corner_libs,$(1),SS)" \
  SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(call handoff_block_views,$(1),.lef)" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" HOLD_REPAIR_OPTIONS="$(PNR_HOLD_REPAIR_OPTIONS)" $(4) \
  $(PNR_RUN) -log $(HANDOFF_DIR)/work/$(1)/$(3).log flow/stages/$(2).tcl > /dev/null \
  || { tail -20 $(HANDOFF_DIR)/work/$(1)/$(3).log; exit 1; }

# Thread counts leave the results alone, so the hand-off's stamps hold the router's name and
# version but not its command line.
define handoff_level
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(2),.gds .v .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib _$(corner).clock) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_SPEF_$(1) := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef)
HANDOFF_BLOCK_VIEWS_$(1) := $(call handoff_block_views,$(1),.lef) \
  $(foreach corner,$(VIEW_CORNERS),$(call handoff_block_views,$(1),_$(corner).lib))
HANDOFF_LIBS_$(1) := $(MACRO_LIBS) $(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner)))

$(HANDOFF_DIR)/work/$(1)/layout.stamp: FORCE
	@for file in $(addprefix $(BUILD)/$(1)/,$(HANDOFF_LAYOUT)); do test -f $$$$file \
	  || { echo "hand-off of $(1): $$$$file is missing; route the level first, or leave it out of HANDOFF_LEVELS"; \
	  exit 1; }; done
	$$(call stamp,$(1), $(addprefix $(BUILD)/$(1)/,$(HANDOFF_LAYOUT)))

$(HANDOFF_DIR)/$(1)/$(2).gds $(HANDOFF_DIR)/$(1)/$(2).v: $(HANDOFF_DIR)/$(1)/$(2).%: $(HANDOFF_DIR)/work/$(1)/layout.stamp
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.$$* $$@.tmp
	mv $$@.tmp $$@

# the level's pins held to the committed pin order, which an ECO keeps
$(HANDOFF_DIR)/work/$(1)/pin_order.txt: $(HANDOFF_DIR)/work/$(1)/layout.stamp doc/pin_order.rst scripts/pin_order.py
	$$(PYTHON) scripts/pin_order.py --layout $(2)=$(BUILD)/$(1)/final.def --check doc/pin_order.rst > $$@.tmp \
	  || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

# parasitics
$(HANDOFF_DIR)/work/$(1)/parasitics.stamp: $(HANDOFF_DIR)/work/$(1)/layout.stamp $$(HANDOFF_BLOCK_VIEWS_$(1)) FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(PNR), $$< $$(HANDOFF_BLOCK_VIEWS_$(1)) $$(FLOW_LIB) flow/stages/parasitics.tcl \
	  $$(PLATFORM_DIR)/rcx_patterns.rules $$(TECH_LEF) $$(SC_LEFS) $$(MACRO_LEFS) $$(SS_LIBS) $$(MACRO_LIBS))

$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF_DIR)/work/$(1)/parasitics.stamp
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$$(call handoff_run,$(1),parasitics,parasitics,SPEF_FILES="$$(HANDOFF_SPEF_$(1))")

# LEF, and Liberty with the mean clock arrival, each in a session of its own
$(HANDOFF_DIR)/work/$(1)/views.stamp: $(HANDOFF_DIR)/work/$(1)/layout.stamp $$(HANDOFF_SPEF_$(1)) \
  $$(HANDOFF_BLOCK_VIEWS_$(1)) FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(PNR) $$(LAYOUT_DONT_USE), $$< $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_BLOCK_VIEWS_$(1)) \
	  constraints/$(2).sdc $$(SDC_HELPERS)/sdc.tcl $$(FLOW_LIB) flow/$(2)/setup.tcl flow/stages/abstract.tcl \
	  $$(TECH_LEF) $$(SC_LEFS) $$(MACRO_LEFS) $$(HANDOFF_LIBS_$(1)))

$(HANDOFF_DIR)/$(1)/$(2).lef: $(HANDOFF_DIR)/work/$(1)/views.stamp
	$$(call handoff_run,$(1),abstract,abstract_lef,VIEW=lef VIEWS_DIR=$$(@D))

$(HANDOFF_DIR)/$(1)/$(2)_%.lib $(HANDOFF_DIR)/$(1)/$(2)_%.clock: $(HANDOFF_DIR)/work/$(1)/views.stamp
	$$(call handoff_run,$(1),abstract,abstract_$$*,VIEW=$$* VIEWS_DIR=$$(@D) CORNERS=$$* \
	  LIB_FILES_$$*="$$(call handoff_corner_libs,$(1),$$*)" SPEF_FILE=$$(@D)/$(2)_$$*.spef)

# Constraints of each mode, resolved by OpenSTA as sign-off runs it, on the handed-off netlist
# and parasitics with every corner loaded. The router's timer clocks the registers behind a
# clock gate whose test enable is held, as in shift, and took one of them as the reference of
# the port budgets, where OpenSTA clocks none of them and so left every port path untimed.
$(HANDOFF_DIR)/work/$(1)/constraints.stamp: $(HANDOFF_DIR)/$(1)/$(2).v $$(HANDOFF_SPEF_$(1)) \
  $$(HANDOFF_BLOCK_VIEWS_$(1)) FORCE
	$$(call stamp,$$(shell $$(OPENROAD) -version) $$(LAYOUT_DONT_USE), $$< $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_BLOCK_VIEWS_$(1)) \
	  constraints/$(2).sdc $$(foreach mode,$$(HANDOFF_MODES),constraints/$(2).$$(mode).sdc) $$(SDC_HELPERS)/sdc.tcl \
	  $$(FLOW_LIB) flow/stages/constraints.tcl $$(TECH_LEF) $$(SC_LEFS) $$(MACRO_LEFS) $$(HANDOFF_LIBS_$(1)))

$(HANDOFF_DIR)/$(1)/$(2).%.sdc: $(HANDOFF_DIR)/work/$(1)/constraints.stamp
	BLOCK=$(2) NETLIST=$$(@D)/$(2).v MODE_SDC=constraints/$(2).$$*.sdc SDC_OUTPUT=$$@ \
	  SC_LEFS="$$(SC_LEFS)" MACRO_LEFS="$$(MACRO_LEFS) $(call handoff_block_views,$(1),.lef)" \
	  DONT_USE_CELLS="$$(LAYOUT_DONT_USE)" CORNERS="$$(VIEW_CORNERS)" $$(foreach corner,$$(VIEW_CORNERS), \
	  LIB_FILES_$$(corner)="$$(call handoff_corner_libs,$(1),$$(corner))" SPEF_FILE_$$(corner)=$$(@D)/$(2)_$$(corner).spef) \
	  $$(OPENROAD) -threads $$(THREADS) -no_init -no_splash -exit -log $(HANDOFF_DIR)/work/$(1)/constraints_$$*.log \
	  flow/stages/constraints.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/work/$(1)/constraints_$$*.log; exit 1; }
endef
HANDOFF_ALL_LEVELS := $(HANDOFF_LEVELS) \
  $(sort $(filter-out $(HANDOFF_LEVELS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_blocks,$(level)))))
$(foreach level,$(HANDOFF_ALL_LEVELS),$(eval $(call handoff_level,$(level),$(call handoff_design,$(level)))))

# The manifest lists every file with its size and hash, the layouts read, and the commit that
# the rules and scripts came from. It fails on a missing file and on any that no rule wrote,
# and a failed hand-off keeps no manifest.
HANDOFF_FILES := $(foreach level,$(HANDOFF_ALL_LEVELS),$(HANDOFF_FILES_$(level)))
.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/README.rst: doc/handoff.rst
	@mkdir -p $(@D)
	cp $< $@

# the committed pin order, once every level's layout is seen to match it
$(HANDOFF_DIR)/pin_order.rst: doc/pin_order.rst $(foreach level,$(HANDOFF_ALL_LEVELS),$(HANDOFF_DIR)/work/$(level)/pin_order.txt)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_DIR)/README.rst $(HANDOFF_DIR)/pin_order.rst \
  scripts/handoff_manifest.py FORCE
	rm -f $@
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --levels $(HANDOFF_ALL_LEVELS) \
	  --layouts $(foreach level,$(HANDOFF_ALL_LEVELS),$(addprefix $(BUILD)/$(level)/,$(HANDOFF_LAYOUT))) \
	  --files README.rst pin_order.rst $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > $@.tmp \
	  || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@
