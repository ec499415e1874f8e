EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_LIBS = $(realpath $(call corner_libs,SS) $(MACRO_LIBS))

# The RTL ties the scan outputs low and the stitched netlist drives them from
# the chains, so they are taken off both sides.
SCAN_OUTPUTS := scan_out

NETLIST_nat_slice ?= $(BUILD_DIR)/nat_slice/synth.v
NETLIST_nat_top ?= $(BUILD_DIR)/nat_top/synth.v
EQUIV_THREADS := 4
EQUIV_MEMORY_GB := 8
EQUIV_WALL_nat_slice := 900
EQUIV_WALL_nat_top := 1800

# inputs of one run: $(1) level, $(2) run folder, $(3) netlist. The checker
# wants them one folder below the one it runs in. The stages name the slice
# without defining it, and a stage that names an undefined module is skipped,
# so each stage file gets the box definitions appended.
define equiv_inputs
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BOXES_$(1))) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(RTL_$(1)) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	@python3 tools/eqcheck/drop_ports.py $(3) $(2)/in/net.v --top $(1) $(addprefix --port ,$(SCAN_OUTPUTS))
	@cp -r $(BUILD_DIR)/$(1)/synth_stages $(2)/in/stages
	@for stage in $(2)/in/stages/*.v; do cat $(2)/in/ref.v.boxes >> $$stage; done
	@{ cat tools/eqcheck/$(1).yaml; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_$(1))"; \
	  echo "budget_rss_gb: $(EQUIV_MEMORY_GB)"; } > $(2)/job.yaml
endef

# a run in the real folder, which must end with exit status $(2)
define equiv_run
	@cd -P $(1) && { \
	  start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -h Verdict eqcheck.out; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq $(2) || { tail -20 eqcheck.out; false; }; }
endef

.PHONY: equiv equiv-nat_slice equiv-nat_top equiv-broken
equiv: equiv-nat_slice equiv-nat_top

equiv-nat_slice: $(NETLIST_nat_slice) $(BUILD_DIR)/nat_slice/synth.v
	@echo "$@: $(NETLIST_nat_slice)"
	$(call equiv_inputs,nat_slice,$(EQUIV_DIR)/nat_slice,$(NETLIST_nat_slice))
	$(call equiv_run,$(EQUIV_DIR)/nat_slice,0)

equiv-nat_top: $(NETLIST_nat_top) $(BUILD_DIR)/nat_top/synth.v
	@echo "$@: $(NETLIST_nat_top)"
	$(call equiv_inputs,nat_top,$(EQUIV_DIR)/nat_top,$(NETLIST_nat_top))
	$(call equiv_run,$(EQUIV_DIR)/nat_top,0)

# the slice netlist with its first AND2 turned into an OR2 must be found
# different (exit 1), not merely left without an answer
equiv-broken: $(NETLIST_nat_slice) $(BUILD_DIR)/nat_slice/synth.v
	@echo "$@: $(NETLIST_nat_slice)"
	$(call equiv_inputs,nat_slice,$(EQUIV_DIR)/nat_slice_broken,$(NETLIST_nat_slice))
	@sed '0,/ AND2x\([246]\)_ASAP7_75t_\([A-Z]*\) /s// OR2x\1_ASAP7_75t_\2 /' \
	  $(EQUIV_DIR)/nat_slice_broken/in/net.v > $(EQUIV_DIR)/nat_slice_broken/in/mutant.v
	@! cmp -s $(EQUIV_DIR)/nat_slice_broken/in/net.v $(EQUIV_DIR)/nat_slice_broken/in/mutant.v
	@mv $(EQUIV_DIR)/nat_slice_broken/in/mutant.v $(EQUIV_DIR)/nat_slice_broken/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/nat_slice_broken,1)
