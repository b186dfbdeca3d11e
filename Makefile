# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the likelihood engine
# ----------------------------------------------------------------------------
BUILD   := build
SIGNOFF := signoff
LEVELS  := kde_partition kde_engine

include tools/tools.mk
include flow/flow.mk

.DEFAULT_GOAL := all
.PHONY: all model check-model synth bench mutants early place check ci ci-flow clean

all: synth place

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
model:
	python3 model/gen_cases.py
	python3 model/check_model.py

check-model:
	python3 model/check_model.py

# ----------------------------------------------------------------------------
# Synthesis and placement of both levels
# ----------------------------------------------------------------------------
synth: $(BUILD)/kde_partition/synth/synth.v $(BUILD)/kde_engine/synth/synth.v

place: kde_partition-place kde_engine-place

check: kde_partition-check kde_engine-check

# ----------------------------------------------------------------------------
# Sign-off groups used while working
# ----------------------------------------------------------------------------
# Each run gets its own folder, since a run empties the folder it writes.
bench:
	$(SIGNOFF) run signoff/kde_engine.toml --only lock,design,bench --out $(BUILD)/signoff/bench_kde_engine
	$(SIGNOFF) run signoff/kde_partition.toml --only lock,design,bench --out $(BUILD)/signoff/bench_kde_partition

mutants:
	$(SIGNOFF) run signoff/kde_engine.toml --only mutants -j 4 --out $(BUILD)/signoff/mutants_kde_engine
	$(SIGNOFF) run signoff/kde_partition.toml --only mutants -j 4 --out $(BUILD)/signoff/mutants_kde_partition

# The top is judged on its synthesized netlist, since only the partition is
# placed in CI.
early: kde_partition-place $(BUILD)/kde_engine/synth/synth.v
	$(SIGNOFF) run signoff/kde_partition.toml --early $(kde_partition_RESULTS)/3_place.def \
	  --out $(BUILD)/signoff/early_kde_partition
	$(SIGNOFF) run signoff/kde_engine.toml --early $(BUILD)/kde_engine/synth/synth.v \
	  --out $(BUILD)/signoff/early_kde_engine

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: check-model xcheck random-start bench mutants ci-flow early

# The partition through global placement, its placement gate and floorplan
# check, and the proof that its placed netlist equals the RTL
ci-flow: kde_partition-gate kde_partition-check
	$(MAKE) --no-print-directory equiv EQ_TOP=kde_partition \
	  EQ_NETLIST=$(kde_partition_RESULTS)/3_place.v

clean:
	rm -rf $(BUILD)/*
