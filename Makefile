# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the likelihood engine
# ----------------------------------------------------------------------------
BUILD   := build
SIGNOFF := signoff
LEVELS  := kde_partition kde_engine

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sha256 of its prerequisites' content and of the settings
# in $(2), and is written only when that hash changes, so a rule that depends
# on it reruns after an edit but not after a fresh checkout or a touch. File
# names stay out of the hash, so a clone in another folder gives the same
# stamps. $(1) runs before a changed stamp is written.
content_stamp = @mkdir -p $(@D); \
  sums=$$(sha256sum $(filter-out FORCE,$^) </dev/null) || exit 1; \
  hash=$$({ echo "$$sums" | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64); \
  if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
    echo "changed: $@"; $(if $(1),$(1);) echo "$$hash" >$@; \
  fi

FORCE:

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include flow/handoff.mk

.DEFAULT_GOAL := all
.PHONY: all model check-model constraints check-constraints sram-sources synth bench mutants early place check layout handoff signoff release ci ci-flow clean

all: handoff

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
model:
	python3 model/gen_cases.py
	python3 model/check_model.py

check-model:
	python3 model/check_model.py

# The derivative's functional and view constraints follow the base's
constraints:
	python3 scripts/deep_constraints.py

check-constraints:
	python3 scripts/deep_constraints.py --check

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

# The hand-off set of both levels and the PHY, and its read-back check
handoff: layout
	$(MAKE) --no-print-directory handoff-set

# Each run empties its own folder, so the checks of the routed layouts and the
# planted faults read a copy of the extracted corners.
keep_parasitics = rm -rf $(BUILD)/parasitics/$(1) && mkdir -p $(BUILD)/parasitics/$(1) && \
  cp $($(1)_SIGNOFF)/parasitics/*.spef $(BUILD)/parasitics/$(1)/

# Both levels rebuilt to GDS, then the whole sign-off of each, partition first,
# since the top's levels check reads the partition's report, and then the
# project's own checks: the floorplan checks, which also list the scan chains,
# and the checks of the routed layouts, which read sign-off's parasitics.
# SIGNOFF_RECORD=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff: layout
	$(SIGNOFF) run $(kde_partition_CONFIG) -j 8 $(SIGNOFF_RECORD)
	$(call keep_parasitics,kde_partition)
	$(SIGNOFF) run $(kde_engine_CONFIG) -j 8 $(SIGNOFF_RECORD)
	$(call keep_parasitics,kde_engine)
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory final-checks
	$(MAKE) --no-print-directory xcheck

# The release bars of both levels after a whole sign-off, with every planted
# fault, the layout's included, the bench at the 115 MHz grade's period, which
# the release serves too, and the README's picture of the signed-off
# top. Like the PHY report, the picture stays in build/ until make handoff-doc
# copies it, because a file changed in the checkout would mark the hand-off
# set as built from uncommitted changes.
release: signoff
	$(SIGNOFF) run $(kde_partition_CONFIG) --release -j 8 --out $(BUILD)/signoff/release_kde_partition
	$(SIGNOFF) run $(kde_engine_CONFIG) --release -j 8 --out $(BUILD)/signoff/release_kde_engine
	$(MAKE) --no-print-directory bench-115
	$(MAKE) --no-print-directory kde_engine-picture

# ----------------------------------------------------------------------------
# Sign-off groups used while working
# ----------------------------------------------------------------------------
# Each run gets its own folder, since a run empties the folder it writes.
# Coverage runs with the bench.
bench:
	$(SIGNOFF) run $(kde_engine_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_kde_engine
	$(SIGNOFF) run signoff/kde_partition.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_kde_partition

mutants:
	$(SIGNOFF) run $(kde_engine_CONFIG) --only mutants -j 4 --out $(BUILD)/signoff/mutants_kde_engine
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
ci: check-model check-constraints sram-sources xcheck random-start gate-check bench bench-115 mutants ci-flow early

# The partition through global placement, its placement gate and floorplan
# check, and the proof that its placed netlist equals the RTL
ci-flow: kde_partition-gate kde_partition-check
	$(MAKE) --no-print-directory equiv EQ_TOP=kde_partition \
	  EQ_NETLIST=$(kde_partition_RESULTS)/3_place.v

clean:
	rm -rf $(BUILD)/*
