# The top's bench at many seeds, outside CI: every run that
# designs/nat_top.json lists, at seeds SEED_FIRST to SEED_LAST, SEED_JOBS
# simulations at a time, with the SRAM models of the gate-level runs
# (tools/gatesim.mk) and the clock gate's model. build/seeds/summary.txt lists
# each run and seed.
SEED_FIRST ?= 1
SEED_LAST ?= 100
SEED_JOBS ?= 8

.PHONY: bench-seeds
bench-seeds:
	tools/bench_seeds.sh $(BUILD_DIR)/seeds $(SEED_FIRST) $(SEED_LAST) $(SEED_JOBS) $(SRAM_MODELS) tb/models/icg_cell.sv
