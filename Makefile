# Brechin-NAT: every result is rebuilt from the committed files by these targets.
# The tool invocations live in tools/flow.mk.

include tools/flow.mk
include tools/correlation.mk
include tools/mutants.mk
include tools/seeds.mk

SIGNOFF := signoff
SIGNOFF_OUT := $(BUILD_DIR)/signoff
# cores that each whole sign-off run takes; the levels run one after the other
SIGNOFF_CORES ?= 14
# options of both whole runs: SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: all check bench bench-slice bench-top coverage early early-slice early-top \
  floorplan-check floorplan-slice floorplan-top floorplan-broken floorplan-broken-scan pictures model signoff signoff-slice signoff-top \
  gate-broken bump-sources macro-power power-groups ir-maps handoff handoff-broken

all: nat_top-final

# testbench, lock and design description at both levels, with mutants
bench: bench-slice bench-top

# line and branch coverage of both levels, from RTL freeze on
coverage:
	$(SIGNOFF) run signoff/nat_slice.toml --only coverage --out $(SIGNOFF_OUT)/nat_slice.coverage
	$(SIGNOFF) run signoff/nat_top.toml --only coverage --out $(SIGNOFF_OUT)/nat_top.coverage

bench-slice:
	$(SIGNOFF) run signoff/nat_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/nat_slice.bench

# The goals include the die area, which only a layout run measures, so they
# are judged by the whole sign-off run and not here.
bench-top:
	$(SIGNOFF) run signoff/nat_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/nat_top.bench

# constraints and taps on the placed databases
early: early-slice early-top

early-slice: $(BUILD_DIR)/nat_slice/placed.def
	$(SIGNOFF) run signoff/nat_slice.toml --early $< --out $(SIGNOFF_OUT)/nat_slice.early

early-top: $(BUILD_DIR)/nat_top/placed.def
	$(SIGNOFF) run signoff/nat_top.toml --early $< --out $(SIGNOFF_OUT)/nat_top.early

# the routed gate must stop a layout with an open net and a constraint that
# names nothing
gate-broken: $(BUILD_DIR)/nat_slice/final.odb $(BUILD_DIR)/nat_slice/extracted.spef
	@$(call broken_gate,nat_slice,$<,$(BUILD_DIR)/nat_slice/broken_gate) > $(BUILD_DIR)/nat_slice/broken_gate.log 2>&1
	@grep -q "FAIL constraint" $(BUILD_DIR)/nat_slice/broken_gate.log
	@grep -q "nets are unrouted" $(BUILD_DIR)/nat_slice/broken_gate.log

# floorplan and scan targets on the placed databases
floorplan-check: floorplan-slice floorplan-top floorplan-broken floorplan-broken-scan

floorplan-slice: $(BUILD_DIR)/nat_slice/placed.odb
	$(call check_floorplan,nat_slice,$<)

floorplan-top: $(BUILD_DIR)/nat_top/placed.odb
	$(call check_floorplan,nat_top,$<)

# the same check must reject a slice with swapped pins and a turned macro
floorplan-broken: $(BUILD_DIR)/nat_slice/placed.odb
	$(call broken_floorplan,nat_slice,$<,$(BUILD_DIR)/nat_slice/broken.odb) > $(BUILD_DIR)/nat_slice/broken.log 2>&1
	! $(call check_floorplan,nat_slice,$(BUILD_DIR)/nat_slice/broken.odb) > $(BUILD_DIR)/nat_slice/broken_check.log 2>&1
	grep -q "FAIL pin-order" $(BUILD_DIR)/nat_slice/broken_check.log
	grep -q "FAIL macro-orient" $(BUILD_DIR)/nat_slice/broken_check.log

# and the top's check must reject shift constraints that time chain 0 on clk
floorplan-broken-scan: $(BUILD_DIR)/nat_top/placed.odb
	! $(call check_floorplan,nat_top,$<,$(SDC_nat_top) tests/cases/shift_chain0_on_clk.sdc) > $(BUILD_DIR)/nat_top/broken_scan_check.log 2>&1
	grep -qF "scan_in[0] (shift_chain0_on_clk: clk, chain cfg_clk)" $(BUILD_DIR)/nat_top/broken_scan_check.log
	grep -qF "scan_out[0] (shift_chain0_on_clk: clk, chain cfg_clk)" $(BUILD_DIR)/nat_top/broken_scan_check.log
	grep -q "^FAIL scan-clocks" $(BUILD_DIR)/nat_top/broken_scan_check.log

# pictures of the routed levels for the run records
pictures: $(BUILD_DIR)/nat_slice/final.def $(BUILD_DIR)/nat_top/final.def
	$(call picture,nat_slice,$(BUILD_DIR)/nat_slice/final.def,$(BUILD_DIR)/nat_slice/final.png) > $(BUILD_DIR)/nat_slice/picture.log 2>&1
	$(call picture,nat_top,$(BUILD_DIR)/nat_top/final.def,$(BUILD_DIR)/nat_top/final.png) > $(BUILD_DIR)/nat_top/picture.log 2>&1

# hand-off views of both levels: GDS, LEF, Liberty at SS, FF and TT, the
# routed netlist, sign-off's parasitics and plain SDC of both modes. Each SDC
# is then read with only the netlist, Liberty and parasitics, and its worst
# slack held to sign-off's for the same layout: by default from slack-only
# sign-off runs, and after a whole sign-off run from its folders
# (HANDOFF_SIGNOFF=$(SIGNOFF_OUT)).
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_SLACK := $(BUILD_DIR)/handoff_slack
HANDOFF_SIGNOFF ?= $(HANDOFF_SLACK)
HANDOFF_LEVELS := nat_slice nat_top
HANDOFF_CHECK = $(foreach corner,SS FF TT,LIB_FILES_$(corner)="$(call corner_libs,$(corner))") \
  python3 scripts/handoff_check.py --build $(BUILD_DIR) $(foreach lib,$(MACRO_LIBS),--macro-lib $(lib))

.PHONY: handoff-slack
handoff-slack: nat_slice-final nat_slice-abstract nat_top-final
	$(SIGNOFF) run signoff/nat_slice.toml --only slack -j $(SIGNOFF_CORES) --out $(HANDOFF_SLACK)/nat_slice
	$(SIGNOFF) run signoff/nat_top.toml --only slack -j $(SIGNOFF_CORES) --out $(HANDOFF_SLACK)/nat_top

handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff-views) $(if $(filter $(HANDOFF_SLACK),$(HANDOFF_SIGNOFF)),handoff-slack)
	@rm -rf $(HANDOFF)
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD_DIR)/$$level/final.gds $(BUILD_DIR)/$$level/final.v $(BUILD_DIR)/$$level/$${level}.lef $(HANDOFF)/$$level/; \
	  for corner in ss ff tt; do cp $(BUILD_DIR)/$$level/handoff_$$corner.lib $(HANDOFF)/$$level/$${level}_$$corner.lib; done; \
	  cp $(BUILD_DIR)/$$level/extracted.spef $(HANDOFF)/$$level/final.spef; \
	  for mode in func shift; do for corner in ss ff tt; do \
	    cp $(BUILD_DIR)/$$level/handoff_$${mode}_$$corner.sdc $(HANDOFF)/$$level/$${level}_$${mode}_$$corner.sdc; \
	  done; done; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --build $(BUILD_DIR) --stamps $(STAMP_DIR) --commit $$(git rev-parse --short HEAD)
	@echo "reading the hand-off SDC of both levels, see $(BUILD_DIR)/handoff_check.log"
	@$(HANDOFF_CHECK) $(HANDOFF) --work $(BUILD_DIR)/handoff_check $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(HANDOFF_SIGNOFF)/$(level)) \
	  > $(BUILD_DIR)/handoff_check.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(BUILD_DIR)/handoff_check.log; exit $$status

# the manifest must refuse a hand-off folder that lacks a view, and the SDC
# check must refuse the project's own constraints (they source the sign-off
# helper) and a Liberty view whose area is not the footprint
handoff-broken: handoff
	@rm -rf $(HANDOFF)_broken
	@cp -r $(HANDOFF) $(HANDOFF)_broken
	@rm $(HANDOFF)_broken/nat_top/nat_top_ff.lib
	@! python3 scripts/handoff_manifest.py $(HANDOFF)_broken --build $(BUILD_DIR) --commit test > $(HANDOFF)_broken.log 2>&1
	@grep -q "FAIL nat_top: Liberty view .*nat_top_ff.lib is missing" $(HANDOFF)_broken.log
	@sed -i 's/^\( *area : \)[0-9.]*;/\11.000;/' $(HANDOFF)_broken/nat_slice/nat_slice_ss.lib
	@! $(HANDOFF_CHECK) $(HANDOFF)_broken --work $(BUILD_DIR)/handoff_check_broken --levels nat_slice --modes func --corners SS \
	  --sdc nat_slice/func=constraints/nat_slice_func.sdc --signoff nat_slice=$(HANDOFF_SIGNOFF)/nat_slice > $(HANDOFF)_broken_check.log 2>&1
	@grep -q "FAIL area/nat_slice/SS: Liberty area 1.000 um2" $(HANDOFF)_broken_check.log
	@grep -q "FAIL sdc/nat_slice/func/SS: Error: .*must not source a file: /opt/signoff/sdc.tcl" $(HANDOFF)_broken_check.log

# protocol models, run outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD_DIR))/model

# the whole sign-off of each level, slice first, then the project's own
# scripts one after the other (the IR maps read the grid estimate's output);
# outside CI. With make -j2 the top's layout is built during the slice's run.
signoff: signoff-slice signoff-top
	$(MAKE) -j1 levels levels-grid-ir-broken macro-power power-groups ir-maps scan-shift reset-x handoff-broken HANDOFF_SIGNOFF=$(SIGNOFF_OUT)

signoff-slice: nat_slice-final nat_slice-abstract
	$(SIGNOFF) run signoff/nat_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice nat_top-final bump-sources
	$(SIGNOFF) run signoff/nat_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# targets that sign-off does not judge, measured on its output of both
# levels; outside CI, since they need the routed sign-off runs
SIGNED_SLICE := $(SIGNOFF_OUT)/nat_slice
SIGNED_TOP := $(SIGNOFF_OUT)/nat_top
LEVELS_DIR := $(BUILD_DIR)/levels

.PHONY: levels levels-slvt levels-skew levels-ir levels-ir-grid levels-grid-ir levels-grid-ir-broken levels-flat levels-floorplan levels-broken

levels: levels-slvt levels-skew levels-grid-ir levels-ir levels-flat levels-floorplan

levels-slvt:
	scripts/slvt_share.py $(SIGNED_SLICE)/layout/final.v $(SIGNED_TOP)/layout/final.v

levels-skew:
	@mkdir -p $(LEVELS_DIR)
	$(call clock_skew,$(SIGNED_SLICE),SS FF TT,$(SDC_nat_slice)) > $(LEVELS_DIR)/clock_skew.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO|Error)" $(LEVELS_DIR)/clock_skew.log; exit $$status

# clock-buffer and rail drop over both levels from sign-off's IR runs; the
# -grid target takes the top's drops from the grid estimate instead
levels-ir:
	scripts/clock_ir.py $(SIGNED_SLICE) $(SIGNED_TOP)

levels-ir-grid: levels-grid-ir
	scripts/clock_ir.py $(SIGNED_SLICE) $(SIGNED_TOP) $(LEVELS_DIR)/grid_ir

levels-grid-ir:
	@mkdir -p $(LEVELS_DIR)
	$(call grid_ir,$(SIGNED_SLICE),$(SIGNED_TOP),$(BUILD_DIR)/nat_top/bumps.csv,$(LEVELS_DIR)/grid_ir) \
	  > $(LEVELS_DIR)/grid_ir.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|INFO)" $(LEVELS_DIR)/grid_ir.log; exit $$status

# after a sign-off run: the grid estimate must fail with one bump for each net
levels-grid-ir-broken:
	@mkdir -p $(LEVELS_DIR)
	@! $(call grid_ir,$(SIGNED_SLICE),$(SIGNED_TOP),tests/cases/grid_ir_one_bump.csv,$(LEVELS_DIR)/grid_ir_broken) \
	  > $(LEVELS_DIR)/grid_ir_broken.log 2>&1
	@grep -q "FAIL drop/VDD" $(LEVELS_DIR)/grid_ir_broken.log

levels-flat:
	@mkdir -p $(LEVELS_DIR)
	$(call flat_timing,$(SIGNED_SLICE),$(SIGNED_TOP),SS FF,constraints/nat_top_func.sdc constraints/nat_top_shift.sdc) \
	  > $(LEVELS_DIR)/flat_timing.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|INFO|Error)" $(LEVELS_DIR)/flat_timing.log; exit $$status

levels-floorplan:
	$(call check_floorplan,nat_slice,$(SIGNED_SLICE)/layout/final.def)
	$(call check_floorplan,nat_top,$(SIGNED_TOP)/layout/final.def)

# each of these checks must reject a small pair of levels built to miss its
# limits, and a missing file
levels-broken:
	@mkdir -p $(LEVELS_DIR)
	@! scripts/slvt_share.py tests/cases/check_slice/layout/final.v tests/cases/check_top/layout/final.v > $(LEVELS_DIR)/broken_slvt.log
	@grep -q "FAIL slvt/nat_slice" $(LEVELS_DIR)/broken_slvt.log
	@! scripts/clock_ir.py tests/cases/check_slice tests/cases/check_top > $(LEVELS_DIR)/broken_ir.log
	@grep -q "FAIL clock/VDD/nat_slice" $(LEVELS_DIR)/broken_ir.log
	@! scripts/clock_ir.py tests/cases/check_slice tests/cases/missing > $(LEVELS_DIR)/broken_ir_missing.log
	@grep -q "FAIL read .*missing" $(LEVELS_DIR)/broken_ir_missing.log
	@! $(call clock_skew,tests/cases/check_slice,SS,tests/cases/check_func.sdc) > $(LEVELS_DIR)/broken_skew.log 2>&1
	@grep -q "FAIL skew/SS/clk" $(LEVELS_DIR)/broken_skew.log
	@! $(call clock_skew,tests/cases/check_slice,SS FF,tests/cases/check_func.sdc) > $(LEVELS_DIR)/broken_skew_missing.log 2>&1
	@grep -q "FAIL read .*FF.spef" $(LEVELS_DIR)/broken_skew_missing.log
	@! $(call flat_timing,tests/cases/check_slice,tests/cases/check_top,SS,tests/cases/check_func.sdc) > $(LEVELS_DIR)/broken_flat.log 2>&1
	@grep -q "FAIL hold/func/SS" $(LEVELS_DIR)/broken_flat.log
	@grep -q "FAIL skew/SS/clk" $(LEVELS_DIR)/broken_flat.log

# after a sign-off run: each SRAM's power against the specification's, and
# the virus-power IR maps of both supplies of both levels
macro-power:
	python3 scripts/macro_power.py $(SIGNOFF_OUT)/nat_slice/power/instances.tsv
	! python3 scripts/macro_power.py tests/cases/macro_power_low.tsv > $(BUILD_DIR)/macro_power_low.log

# after a sign-off run: the top's own power by group, with the clock buffers
# split at the clock gates (those above switch every cycle)
power-groups: $(BUILD_DIR)/nat_top/final.odb
	$(call clock_levels,$<,$(BUILD_DIR)/nat_top/clock_levels.tsv) > $(BUILD_DIR)/nat_top/clock_levels.log 2>&1
	python3 scripts/power_groups.py $(SIGNED_TOP)/power/instances.tsv $(BUILD_DIR)/nat_top/clock_levels.tsv > $(BUILD_DIR)/nat_top/power_groups.txt
	cat $(BUILD_DIR)/nat_top/power_groups.txt
	! python3 scripts/power_groups.py tests/cases/power_groups_unread.tsv $(BUILD_DIR)/nat_top/clock_levels.tsv > $(BUILD_DIR)/power_groups_unread.log
	grep -q "FAIL power groups: .*unread row" $(BUILD_DIR)/power_groups_unread.log

# captions name the commit whose layouts the sign-off folders judged
IR_RUN ?= layout of $(shell git rev-parse --short HEAD)
IR_MAP := python3 scripts/ir_map.py
SLICE_MAP := --def $(SIGNED_SLICE)/layout/final.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --outline 'fakeram_*' --bin 1 --scale 1.4 --estimate
TOP_MAP := --def $(SIGNED_TOP)/layout/final.def --lef $(BUILD_DIR)/nat_slice/nat_slice.lef --outline nat_slice --bin 2 --scale 1.0 --estimate

ir-maps:
	$(IR_MAP) $(SIGNED_SLICE)/ir/VDD.voltage.csv $(BUILD_DIR)/nat_slice/ir_vdd.png $(SLICE_MAP) --caption "sign-off IR check, virus power (1.0x), $(IR_RUN)"
	$(IR_MAP) $(SIGNED_SLICE)/ir/VSS.voltage.csv $(BUILD_DIR)/nat_slice/ir_vss.png $(SLICE_MAP) --ground --caption "sign-off IR check, virus power (1.0x), $(IR_RUN)"
	$(IR_MAP) $(SIGNED_TOP)/ir/VDD.voltage.csv $(BUILD_DIR)/nat_top/ir_vdd.png $(TOP_MAP) --caption "sign-off IR check, slice current at its pin centres, virus power (1.0x), $(IR_RUN)"
	$(IR_MAP) $(SIGNED_TOP)/ir/VSS.voltage.csv $(BUILD_DIR)/nat_top/ir_vss.png $(TOP_MAP) --ground --caption "sign-off IR check, slice current at its pin centres, virus power (1.0x), $(IR_RUN)"
	$(IR_MAP) $(LEVELS_DIR)/grid_ir/ir/VDD.voltage.csv $(BUILD_DIR)/nat_top/ir_vdd_grid_estimate.png $(TOP_MAP) --caption "grid estimate (scripts/grid_ir.tcl), slice current spread over its pins, virus power (1.0x), $(IR_RUN)"
	$(IR_MAP) $(LEVELS_DIR)/grid_ir/ir/VSS.voltage.csv $(BUILD_DIR)/nat_top/ir_vss_grid_estimate.png $(TOP_MAP) --ground --caption "grid estimate (scripts/grid_ir.tcl), slice current spread over its pins, virus power (1.0x), $(IR_RUN)"

# The top's supply feed points for sign-off come from the grid's bump list.
# The committed copy must match the grid that the flow builds.
bump-sources: $(BUILD_DIR)/nat_top/pdn.odb
	python3 scripts/bump_sources.py $(BUILD_DIR)/nat_top/bumps.csv $(BUILD_DIR)/nat_top/bumps.toml
	cmp $(BUILD_DIR)/nat_top/bumps.toml signoff/nat_top_bumps.toml

# continuous integration: the README names this target. Targets joined by +
# are made by one make, side by side (the top's early check runs while the
# top is routed).
CHECKS := bench-slice bench-top coverage -- \
  nat_slice-final nat_slice-gate nat_slice-abstract nat_top-final+early-top nat_top-gate gate-broken bump-sources \
  equiv-nat_slice equiv-nat_top equiv-broken early-slice floorplan-slice floorplan-top \
  floorplan-broken floorplan-broken-scan levels-broken scan-shift-slice scan-shift-top-boxed scan-shift-broken reset-x reset-x-broken

check:
	scripts/run_checks.sh $(CHECKS)
