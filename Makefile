# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the likelihood engine
# ----------------------------------------------------------------------------
BUILD   := build
SIGNOFF := signoff
LEVELS  := kde_partition kde_engine

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.DEFAULT_GOAL := all
.PHONY: all model check-model sram-sources synth bench mutants early place check layout handoff signoff ci ci-flow clean

all: handoff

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

# No flop with a live reset may drive an SRAM's write address or data
sram-sources: synth
	python3 scripts/check_sram_sources.py $(BUILD)/kde_partition/synth/synth.v
	python3 scripts/check_sram_sources.py $(BUILD)/kde_engine/synth/synth.v

place: kde_partition-place kde_engine-place

check: kde_partition-check kde_engine-check

# ----------------------------------------------------------------------------
# Layout to GDS and hand-off views
# ----------------------------------------------------------------------------
layout: kde_partition-final kde_partition-abstract kde_engine-final

HANDOFF := $(BUILD)/handoff

handoff: layout
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/kde_partition $(HANDOFF)/kde_engine $(HANDOFF)/rx_phy
	cp $(kde_partition_RESULTS)/6_final.gds $(HANDOFF)/kde_partition/kde_partition.gds
	cp $(kde_partition_RESULTS)/6_final.v $(HANDOFF)/kde_partition/kde_partition.v
	cp $(kde_partition_RESULTS)/6_final.spef $(HANDOFF)/kde_partition/kde_partition.spef
	cp $(PARTITION_LEF) $(PARTITION_LIBS) $(HANDOFF)/kde_partition/
	cp constraints/kde_partition.*.sdc $(HANDOFF)/kde_partition/
	cp $(kde_engine_RESULTS)/6_final.gds $(HANDOFF)/kde_engine/kde_engine.gds
	cp $(kde_engine_RESULTS)/6_final.v $(HANDOFF)/kde_engine/kde_engine.v
	cp $(kde_engine_RESULTS)/6_final.spef $(HANDOFF)/kde_engine/kde_engine.spef
	cp constraints/kde_engine.*.sdc $(HANDOFF)/kde_engine/
	cp views/rx_phy/rx_phy.lef views/rx_phy/rx_phy_*.lib $(HANDOFF)/rx_phy/

# The README's picture, rendered from the top's final DEF
doc/layout.png: kde_engine-picture
	cp $(kde_engine_REPORTS)/6_final.png $@

# Both levels rebuilt to GDS, then the whole sign-off of each, partition first,
# since the top's levels check reads the partition's report, and then the
# project's own checks: the floorplan checks, which also list the scan chains,
# and the checks of the routed layouts, which read sign-off's parasitics.
signoff: layout
	$(SIGNOFF) run signoff/kde_partition.toml -j 8
	$(SIGNOFF) run signoff/kde_engine.toml -j 8
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory final-checks
	$(MAKE) --no-print-directory xcheck

# ----------------------------------------------------------------------------
# Sign-off groups used while working
# ----------------------------------------------------------------------------
# Each run gets its own folder, since a run empties the folder it writes.
# Coverage runs with the bench.
bench:
	$(SIGNOFF) run signoff/kde_engine.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_kde_engine
	$(SIGNOFF) run signoff/kde_partition.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_kde_partition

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
ci: check-model sram-sources xcheck random-start gate-check bench mutants ci-flow early

# The partition through global placement, its placement gate and floorplan
# check, and the proof that its placed netlist equals the RTL
ci-flow: kde_partition-gate kde_partition-check
	$(MAKE) --no-print-directory equiv EQ_TOP=kde_partition \
	  EQ_NETLIST=$(kde_partition_RESULTS)/3_place.v

clean:
	rm -rf $(BUILD)/*
