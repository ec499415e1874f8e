THREADS := 8
BUILD_DIR ?= build
STAMP_DIR := $(BUILD_DIR)/stamps

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIGNOFF_STA := openroad -threads $(THREADS) -no_init -no_splash -exit

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT SLVT RVT

# cells and macros
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# liberty of one corner: SS, FF or TT
corner_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# levels
SLICE_RTL := rtl/nat_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv \
  $(sort $(wildcard rtl/slice_*.sv)) rtl/nat_slice.sv
TOP_RTL := $(filter-out $(SLICE_RTL),$(sort $(wildcard rtl/*.sv))) $(SLICE_RTL)
SLICE_VIEW := $(BUILD_DIR)/nat_slice/nat_slice_ss.lib

RTL_nat_slice := $(SLICE_RTL)
FLOW_nat_slice := flow/slice
SDC_nat_slice := constraints/nat_slice_func.sdc
LEFS_nat_slice := $(MACRO_LEFS)
LIBS_nat_slice := $(MACRO_LIBS)
BOXES_nat_slice :=
DENSITY_nat_slice := 0.6
FAST_LIBS_nat_slice := $(MACRO_LIBS)
LAYERS_nat_slice := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6
GDS_nat_slice :=
ROUTED_nat_slice := route
SIGNOFF_HOLD_nat_slice := 0

# The slice is a black box in the top, timed by its views, which are built
# first. SLICE_VIEWS= leaves them out for a trial before the slice is placed.
SLICE_VIEWS ?= 1
RTL_nat_top := $(TOP_RTL)
FLOW_nat_top := flow/top
SDC_nat_top := constraints/nat_top_func.sdc
LEFS_nat_top := $(if $(SLICE_VIEWS),$(BUILD_DIR)/nat_slice/nat_slice.lef)
LIBS_nat_top := $(if $(SLICE_VIEWS),$(SLICE_VIEW))
BOXES_nat_top := nat_slice
DENSITY_nat_top := 0.45
FAST_LIBS_nat_top := $(if $(SLICE_VIEWS),$(BUILD_DIR)/nat_slice/nat_slice_ff.lib)
LAYERS_nat_top := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
GDS_nat_top := $(BUILD_DIR)/nat_slice/final.gds
ROUTED_nat_top := eco
SIGNOFF_HOLD_nat_top := 1

# commands of the place-and-route tool's own, which the layout scripts source
HOOKS := $(sort $(wildcard tools/hooks/*.tcl))

# a stamp holds a file's checksum and is rewritten only when that changes,
# so stages follow content, not dates
stamps = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

# stamps reached through pattern rules are kept like the others
.PRECIOUS: $(STAMP_DIR)/%.md5

# variables of each run
run_env = TOOL_HOOKS=tools/hooks DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD_DIR)/$(1) REPORTS_DIR=$(BUILD_DIR)/$(1) \
  THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) \
  ADDITIONAL_LEFS="$(LEFS_$(1))" PLACE_DENSITY=$(DENSITY_$(1))

define level_rules
$(BUILD_DIR)/$(1)/synth.v: $$(call stamps,tools/synth.tcl $(RTL_$(1)) $(SDC_$(1)) $(LIBS_$(1)))
	@mkdir -p $$(@D)
	@echo "$$@"
	@$(run_env) VERILOG_FILES="$(RTL_$(1))" MACRO_LIBS="$(LIBS_$(1))" SYNTH_BLACKBOXES="$(BOXES_$(1))" \
	  $(SYNTH) tools/synth.tcl > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)

$(BUILD_DIR)/$(1)/floorplan.odb: $$(call stamps,$(FLOW_$(1))/floorplan.tcl $(BUILD_DIR)/$(1)/synth.v $(SDC_$(1)) $(LEFS_$(1)) $(LIBS_$(1)))
	@echo "$$@"
	@$(run_env) LIB_FILES="$$(call corner_libs,SS) $(LIBS_$(1))" \
	  $(PNR) $(FLOW_$(1))/floorplan.tcl > $$(@D)/floorplan.log 2>&1 || (tail -20 $$(@D)/floorplan.log; false)

$(BUILD_DIR)/$(1)/pdn.odb: $$(call stamps,$(FLOW_$(1))/pdn.tcl $(BUILD_DIR)/$(1)/floorplan.odb)
	@echo "$$@"
	@$(run_env) $(PNR) $(FLOW_$(1))/pdn.tcl > $$(@D)/pdn.log 2>&1 || (tail -20 $$(@D)/pdn.log; false)

$(BUILD_DIR)/$(1)/pins.odb: $$(call stamps,$(FLOW_$(1))/pins.tcl flow/common/slice_pin_order.tcl $(BUILD_DIR)/$(1)/pdn.odb)
	@echo "$$@"
	@$(run_env) $(PNR) $(FLOW_$(1))/pins.tcl > $$(@D)/pins.log 2>&1 || (tail -20 $$(@D)/pins.log; false)

$(BUILD_DIR)/$(1)/placed.odb $(BUILD_DIR)/$(1)/placed.def &: $$(call stamps,$(HOOKS) $(FLOW_$(1))/place.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/clock_walk.tcl flow/common/cell_kinds.txt $(SDC_$(1)) $(LIBS_$(1)) $(BUILD_DIR)/$(1)/pins.odb)
	@echo "$$@"
	@$(run_env) LIB_FILES="$$(call corner_libs,SS) $(LIBS_$(1))" \
	  $(PNR) $(FLOW_$(1))/place.tcl > $$(@D)/place.log 2>&1 || (tail -20 $$(@D)/place.log; false)

$(BUILD_DIR)/$(1)/cts.odb: $$(call stamps,$(HOOKS) $(FLOW_$(1))/cts.tcl flow/common/scan_reorder.tcl flow/common/clock_walk.tcl flow/common/cell_kinds.txt $(SDC_$(1)) $(LIBS_$(1)) $(FAST_LIBS_$(1)) $(BUILD_DIR)/$(1)/placed.odb)
	@echo "$$@"
	@$(run_env) $(LAYERS_$(1)) SLOW_LIB_FILES="$$(call corner_libs,SS) $(LIBS_$(1))" FAST_LIB_FILES="$$(call corner_libs,FF) $(FAST_LIBS_$(1))" \
	  $(PNR) $(FLOW_$(1))/cts.tcl > $$(@D)/cts.log 2>&1 || (tail -20 $$(@D)/cts.log; false)

$(BUILD_DIR)/$(1)/route.odb: $$(call stamps,$(HOOKS) flow/common/route.tcl flow/common/signoff_extraction.tcl flow/common/power_recovery.tcl flow/common/clock_walk.tcl flow/common/cell_kinds.txt $(BUILD_DIR)/$(1)/cts.odb)
	@echo "$$@"
	@$(run_env) $(LAYERS_$(1)) SLOW_LIB_FILES="$$(call corner_libs,SS) $(LIBS_$(1))" FAST_LIB_FILES="$$(call corner_libs,FF) $(FAST_LIBS_$(1))" \
	  SIGNOFF_HOLD=$(SIGNOFF_HOLD_$(1)) $(PNR) flow/common/route.tcl > $$(@D)/route.log 2>&1 || (tail -20 $$(@D)/route.log; false)

$(BUILD_DIR)/$(1)/eco.odb: $$(call stamps,$(HOOKS) $(FLOW_$(1))/eco.tcl flow/common/signoff_extraction.tcl scripts/handoff_sdc.tcl $(BUILD_DIR)/$(1)/route.odb)
	@echo "$$@"
	@$(run_env) $(LAYERS_$(1)) SLOW_LIB_FILES="$$(call corner_libs,SS) $(LIBS_$(1))" FAST_LIB_FILES="$$(call corner_libs,FF) $(FAST_LIBS_$(1))" \
	  $(PNR) $(FLOW_$(1))/eco.tcl > $$(@D)/eco.log 2>&1 || (tail -20 $$(@D)/eco.log; false)

$(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.def $(BUILD_DIR)/$(1)/final.v $(BUILD_DIR)/$(1)/final.gds &: $$(call stamps,$(HOOKS) flow/common/finish.tcl $(BUILD_DIR)/$(1)/$(ROUTED_$(1)).odb $(GDS_$(1)))
	@echo "$$@"
	@$(run_env) $(LAYERS_$(1)) SLOW_LIB_FILES="$$(call corner_libs,SS) $(LIBS_$(1))" FAST_LIB_FILES="$$(call corner_libs,FF) $(FAST_LIBS_$(1))" \
	  KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_FILES="$(CELL_GDS) $(GDS_$(1))" ROUTED_DB=$(BUILD_DIR)/$(1)/$(ROUTED_$(1)).odb \
	  $(PNR) flow/common/finish.tcl > $$(@D)/finish.log 2>&1 || (tail -20 $$(@D)/finish.log; false)

# the routed layout's gate, once for each mode
.PHONY: $(1)-gate
$(1)-gate: $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/extracted.spef
	@for mode in func shift; do \
	  echo "$(1) gate, mode $$$$mode"; \
	  $(run_env) $(LAYERS_$(1)) SLOW_LIB_FILES="$$(call corner_libs,SS) $(LIBS_$(1))" FAST_LIB_FILES="$$(call corner_libs,FF) $(FAST_LIBS_$(1))" \
	    MODE=$$$$mode MODE_SDC=$$(subst _func.sdc,_$$$$mode.sdc,$(SDC_$(1))) \
	    $(PNR) flow/common/gate.tcl > $(BUILD_DIR)/$(1)/gate_$$$$mode.log 2>&1 || { grep -E "^FAIL|Error" $(BUILD_DIR)/$(1)/gate_$$$$mode.log; exit 1; }; \
	done

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-pins $(1)-place $(1)-cts $(1)-route $(1)-final
$(1): $(1)-final
$(1)-cts: $(BUILD_DIR)/$(1)/cts.odb
$(1)-route: $(BUILD_DIR)/$(1)/route.odb
$(1)-final: $(BUILD_DIR)/$(1)/final.odb
$(1)-synth: $(BUILD_DIR)/$(1)/synth.v
$(1)-floorplan: $(BUILD_DIR)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD_DIR)/$(1)/pdn.odb
$(1)-pins: $(BUILD_DIR)/$(1)/pins.odb
$(1)-place: $(BUILD_DIR)/$(1)/placed.odb
endef

$(eval $(call level_rules,nat_slice))
$(eval $(call level_rules,nat_top))

# LEF and timing views of a routed level, one corner a session, so that no
# corner's delays leak into another's view. The slice's feed the top; the
# top's are its hand-off views. $(1) level, $(2) corner, $(3) its libraries
define abstract_rule
$(BUILD_DIR)/$(1)/$(1)_$(2).lib $(BUILD_DIR)/$(1)/handoff_$(2).lib $(if $(filter ss,$(2)),$(BUILD_DIR)/$(1)/$(1).lef) &: $$(call stamps,flow/common/abstract.tcl $(SDC_$(1)) $(BUILD_DIR)/$(1)/final.odb $(4))
	@echo "$$@"
	@$$(call run_env,$(1)) CORNER=$(2) LIB_FILES="$$(call corner_libs,$(3)) $(4)" \
	  $(PNR) flow/common/abstract.tcl > $(BUILD_DIR)/$(1)/abstract_$(2).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/abstract_$(2).log; false)
endef

$(eval $(call abstract_rule,nat_slice,ss,SS,$(MACRO_LIBS)))
$(eval $(call abstract_rule,nat_slice,ff,FF,$(MACRO_LIBS)))
$(eval $(call abstract_rule,nat_slice,tt,TT,$(MACRO_LIBS)))
$(eval $(call abstract_rule,nat_top,ss,SS,$(BUILD_DIR)/nat_slice/nat_slice_ss.lib))
$(eval $(call abstract_rule,nat_top,ff,FF,$(BUILD_DIR)/nat_slice/nat_slice_ff.lib))
$(eval $(call abstract_rule,nat_top,tt,TT,$(BUILD_DIR)/nat_slice/nat_slice_tt.lib))

.PHONY: nat_slice-abstract nat_top-abstract
nat_slice-abstract: $(foreach corner,ss ff tt,$(BUILD_DIR)/nat_slice/nat_slice_$(corner).lib) $(BUILD_DIR)/nat_slice/nat_slice.lef
nat_top-abstract: $(foreach corner,ss ff tt,$(BUILD_DIR)/nat_top/nat_top_$(corner).lib) $(BUILD_DIR)/nat_top/nat_top.lef

# Liberty of the macros that each level's hand-off views are timed with
VIEW_LIBS_nat_slice_SS := $(MACRO_LIBS)
VIEW_LIBS_nat_slice_FF := $(MACRO_LIBS)
VIEW_LIBS_nat_slice_TT := $(MACRO_LIBS)
VIEW_LIBS_nat_top_SS := $(BUILD_DIR)/nat_slice/nat_slice_ss.lib
VIEW_LIBS_nat_top_FF := $(BUILD_DIR)/nat_slice/nat_slice_ff.lib
VIEW_LIBS_nat_top_TT := $(BUILD_DIR)/nat_slice/nat_slice_tt.lib

# hand-off parasitics, sign-off's extraction of the final layout: $(1) level
define extraction_rule
$(BUILD_DIR)/$(1)/extracted.spef: $$(call stamps,flow/common/extract.tcl flow/common/signoff_extraction.tcl $(BUILD_DIR)/$(1)/final.def)
	@echo "$$@"
	@$$(call run_env,$(1)) $(PNR) flow/common/extract.tcl > $(BUILD_DIR)/$(1)/extract.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/extract.log; false)
endef

$(eval $(call extraction_rule,nat_slice))
$(eval $(call extraction_rule,nat_top))

# hand-off constraints of each mode as plain SDC, one corner a session like
# the timing views: $(1) level, $(2) corner, $(3) its libraries. They are
# written in the timer that sign-off runs, not the router, because the sign-off
# helper picks its clock reference pins there by another method. The targets
# are named, not matched by a bare pattern, because a constraint stamp that
# only a pattern reaches counts as intermediate, and make then rebuilt the
# second and third corner of a mode on every run.
define handoff_rules
$(foreach mode,func shift,$(BUILD_DIR)/$(1)/handoff_$(mode)_$(2).sdc): $(BUILD_DIR)/$(1)/handoff_%_$(2).sdc: $$(call stamps,scripts/handoff_sdc.tcl constraints/$(1)_%.sdc $(BUILD_DIR)/$(1)/final.def $(BUILD_DIR)/$(1)/extracted.spef $(LEFS_$(1)) $(VIEW_LIBS_$(1)_$(3)))
	@echo "$$@"
	@DESIGN_DEF=$(BUILD_DIR)/$(1)/final.def SPEF_FILE=$(BUILD_DIR)/$(1)/extracted.spef LEF_FILES="$(TECH_LEF) $(SC_LEF) $(LEFS_$(1))" \
	  SDC_IN=constraints/$(1)_$$*.sdc SDC_OUT=$$@ CORNER=$(3) LIB_FILES="$$(call corner_libs,$(3)) $(VIEW_LIBS_$(1)_$(3))" \
	  $(SIGNOFF_STA) scripts/handoff_sdc.tcl > $(BUILD_DIR)/$(1)/handoff_$$*_$(2).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/handoff_$$*_$(2).log; false)
endef

$(eval $(call handoff_rules,nat_slice,ss,SS))
$(eval $(call handoff_rules,nat_slice,ff,FF))
$(eval $(call handoff_rules,nat_slice,tt,TT))
$(eval $(call handoff_rules,nat_top,ss,SS))
$(eval $(call handoff_rules,nat_top,ff,FF))
$(eval $(call handoff_rules,nat_top,tt,TT))

handoff_sdc = $(foreach mode,func shift,$(foreach corner,ss ff tt,$(BUILD_DIR)/$(1)/handoff_$(mode)_$(corner).sdc))

.PHONY: nat_slice-handoff-views nat_top-handoff-views
nat_slice-handoff-views: nat_slice-abstract $(BUILD_DIR)/nat_slice/extracted.spef $(call handoff_sdc,nat_slice)
nat_top-handoff-views: nat_top-abstract $(BUILD_DIR)/nat_top/extracted.spef $(call handoff_sdc,nat_top)

# floorplan and scan targets of a placed database: $(1) level, $(2) database,
# $(3) constraints of each mode in place of the level's own
check_floorplan = CHECK_DESIGN=$(2) TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(LEFS_$(1))" \
  LIB_FILES="$(call corner_libs,SS) $(LIBS_$(1))" \
  SDC_FILES="$(or $(3),$(SDC_$(1)) $(subst _func.sdc,_shift.sdc,$(SDC_$(1))))" \
  $(PNR) scripts/check_floorplan.tcl

# the floorplan check on a deliberately broken copy of the placed slice
broken_floorplan = CHECK_SOURCE=$(2) CHECK_DESIGN=$(3) $(PNR) tests/cases/floorplan_broken.tcl

# the routed gate on a copy of a level with one net's wire taken away and a
# constraint that names nothing: $(1) level, $(2) database, $(3) folder
broken_gate = mkdir -p $(3) && cp $(BUILD_DIR)/$(1)/extracted.spef $(3)/ && \
  CHECK_SOURCE=$(2) CHECK_DESIGN=$(3)/final.odb $(PNR) tests/cases/gate_broken.tcl && \
  cat $(SDC_$(1)) tests/cases/gate_broken.sdc > $(3)/broken.sdc && \
  ! $(call run_env,$(1)) RESULTS_DIR=$(3) REPORTS_DIR=$(3) SLOW_LIB_FILES="$(call corner_libs,SS) $(LIBS_$(1))" \
    FAST_LIB_FILES="$(call corner_libs,FF) $(FAST_LIBS_$(1))" MODE=func MODE_SDC=$(3)/broken.sdc $(PNR) flow/common/gate.tcl

# slice skew over its flip-flops from sign-off's netlist and parasitics:
# $(1) the slice's sign-off folder, $(2) corners, $(3) constraints
clock_skew = SIGNOFF_DIR=$(1) CORNERS="$(2)" SDC_FILE=$(3) \
  $(foreach corner,SS FF TT,LIB_FILES_$(corner)="$(call corner_libs,$(corner)) $(MACRO_LIBS)") \
  $(PNR) scripts/clock_skew.tcl

# flat timing of both levels: $(1) the slice's and $(2) the top's sign-off
# folders, $(3) corners, $(4) constraints of each mode
flat_timing = SLICE_SIGNOFF=$(1) TOP_SIGNOFF=$(2) CORNERS="$(3)" SDC_FILES="$(4)" \
  $(foreach corner,SS FF,LIB_FILES_$(corner)="$(call corner_libs,$(corner)) $(MACRO_LIBS)") \
  $(PNR) scripts/flat_timing.tcl

# the cells of a routed level's clock networks, above or below the clock
# gates: $(1) database, $(2) output table
clock_levels = CLOCK_PORTS="clk cfg_clk" DB=$(1) OUT=$(2) $(PNR) scripts/clock_levels.tcl

# static drop of the top grid with each slice's power spread over its supply
# pins: $(1) the slice's and $(2) the top's sign-off folders, $(3) bump list,
# $(4) output folder
grid_ir = TOP_SIGNOFF=$(2) SLICE_SIGNOFF=$(1) BUMPS=$(3) OUT_DIR=$(4) \
  ODB=$(BUILD_DIR)/nat_top/final.odb $(PNR) scripts/grid_ir.tcl

# a picture of a placed or routed level: $(1) level, $(2) DEF, $(3) PNG
picture = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(LEFS_$(1))" \
  DEF_FILE=$(2) PNG_FILE=$(3) RESOLUTION=$(if $(filter nat_top,$(1)),0.2,0.12) openroad -no_splash -exit scripts/picture.tcl

# equivalence of the last netlist of each level with its RTL
NETLIST_nat_slice := $(BUILD_DIR)/nat_slice/final.v
NETLIST_nat_top := $(BUILD_DIR)/nat_top/final.v
include tools/eqcheck.mk

# gate-level simulations: scan shift through every chain, reset from all X
include tools/gatesim.mk
