MUTANT_DIR := $(BUILD_DIR)/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_THREADS ?= 3
MUTANT_WALL ?= 1800
MUTANT_LIBS = $(realpath $(call corner_libs,SS))

# The banks are black-box cores behind a port model that passes wd_in only in
# a write, as the macro reads it. Without it every mutant that changes the
# write data of an idle bank is found different.
MUTANT_PORTS := $(MUTANT_CASES)/fakeram_ports.sv
MUTANT_BOXES := fakeram_256x128_core fakeram_256x64_core

# each case is a copy of one slice file with one change, named after the file
# and the changed line; the first list must be proved equal (exit 0), and the
# second holds a mutant that the bench catches, which must be found different
MUTANTS_EQUAL := slice_pipe_282
MUTANTS_DIFFERENT := slice_pipe_281

mutant_file = rtl/$(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1)).sv
mutant_rtl = $(patsubst $(call mutant_file,$(1)),$(MUTANT_CASES)/$(1).sv,$(RTL_nat_slice))

# $(1) case, $(2) exit status that passes. The reference is the RTL as
# written and the candidate is the mutant's netlist; the checker wants its
# inputs one folder below the real folder it runs in.
define mutant_proof
	@rm -rf $(MUTANT_DIR)/$(1)
	@mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/synth
	@gatesyn ref --top nat_slice $(addprefix --lib ,$(MUTANT_LIBS)) $(addprefix --blackbox ,$(MUTANT_BOXES)) \
	  --threads $(MUTANT_THREADS) -o $(MUTANT_DIR)/$(1)/in/ref.v --findings $(MUTANT_DIR)/$(1)/in/findings.txt \
	  $(RTL_nat_slice) $(MUTANT_PORTS) > $(MUTANT_DIR)/$(1)/ref.log 2>&1 || (tail -20 $(MUTANT_DIR)/$(1)/ref.log; false)
	@DESIGN_NAME=nat_slice RESULTS_DIR=$(MUTANT_DIR)/$(1)/synth THREADS=$(MUTANT_THREADS) SDC_FILE=$(SDC_nat_slice) \
	  VERILOG_FILES="$(call mutant_rtl,$(1)) $(MUTANT_PORTS)" MACRO_LIBS= SYNTH_BLACKBOXES="$(MUTANT_BOXES)" \
	  gatesyn tools/synth.tcl > $(MUTANT_DIR)/$(1)/synth/synth.log 2>&1 || (tail -20 $(MUTANT_DIR)/$(1)/synth/synth.log; false)
	@cp $(MUTANT_DIR)/$(1)/synth/synth.v $(MUTANT_DIR)/$(1)/in/net.v
	@cp -r $(MUTANT_DIR)/$(1)/synth/synth_stages $(MUTANT_DIR)/$(1)/in/stages
	@{ cat tools/eqcheck/nat_slice.yaml; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(MUTANT_LIBS); \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL)"; \
	  echo "budget_rss_gb: 8"; } > $(MUTANT_DIR)/$(1)/job.yaml
	@cd -P $(MUTANT_DIR)/$(1) && { \
	  start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -h Verdict eqcheck.out; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq $(2) || { tail -20 eqcheck.out; false; }; }
endef

.PHONY: mutant-equiv $(addprefix mutant-equiv-,$(MUTANTS_EQUAL) $(MUTANTS_DIFFERENT))
mutant-equiv: $(addprefix mutant-equiv-,$(MUTANTS_EQUAL) $(MUTANTS_DIFFERENT))

$(addprefix mutant-equiv-,$(MUTANTS_EQUAL)): mutant-equiv-%:
	$(call mutant_proof,$*,0)

$(addprefix mutant-equiv-,$(MUTANTS_DIFFERENT)): mutant-equiv-%:
	$(call mutant_proof,$*,1)
