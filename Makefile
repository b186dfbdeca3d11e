# ----------------------------------------------------------------------------
# Makefile : build, check and sign off the likelihood engine
# ----------------------------------------------------------------------------
BUILD   := build
SIGNOFF := signoff
LEVELS  := kde_partition kde_engine kde_deep_partition kde_deep_engine

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------
# The base and the deep-bank derivative, each a partition and the top that
# places four copies of it. Layout, checks and hand-off serve the part that
# PART names; release builds both.
PARTS          := base deep
base_PARTITION := kde_partition
base_TOP       := kde_engine
base_DESIGN    := design.json
deep_PARTITION := kde_deep_partition
deep_TOP       := kde_deep_engine
deep_DESIGN    := designs/kde_deep_engine.json
PART           ?= base
ifeq ($(filter $(PART),$(PARTS)),)
  $(error PART is one of $(PARTS), not '$(PART)')
endif
PARTITION_LEVEL := $($(PART)_PARTITION)
TOP_LEVEL       := $($(PART)_TOP)
PART_DESIGN     := $($(PART)_DESIGN)
PART_LEVELS     := $(PARTITION_LEVEL) $(TOP_LEVEL)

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
.PHONY: all model check-model constraints check-constraints ci-deep-sim sram-sources crossing-resets synth bench mutants early place check layout handoff signoff idle-power release ci ci-flow clean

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
# Synthesis of every level, placement of the part's
# ----------------------------------------------------------------------------
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v)

# No flop with a live reset may drive an SRAM's write address or data
SRAM_LEVELS ?= $(LEVELS)
sram-sources: $(foreach level,$(SRAM_LEVELS),$(BUILD)/$(level)/synth/synth.v)
	$(foreach level,$(SRAM_LEVELS),python3 scripts/check_sram_sources.py $(BUILD)/$(level)/synth/synth.v &&) true

# No source of a qualified crossing may carry a reset
CROSSING_TOPS ?= $(foreach part,$(PARTS),$($(part)_TOP))
crossing-resets: $(foreach level,$(CROSSING_TOPS),$(BUILD)/$(level)/synth/synth.v)
	$(foreach level,$(CROSSING_TOPS),python3 scripts/check_crossing_resets.py signoff/kde_engine.common.toml \
	  $(BUILD)/$(level)/synth/synth.v &&) true

place: $(PARTITION_LEVEL)-place $(TOP_LEVEL)-place

check: $(PARTITION_LEVEL)-check $(TOP_LEVEL)-check

# ----------------------------------------------------------------------------
# Layout to GDS and hand-off views
# ----------------------------------------------------------------------------
layout: $(PARTITION_LEVEL)-final $(PARTITION_LEVEL)-abstract $(TOP_LEVEL)-final

# The hand-off set of both levels and the PHY, and its read-back check
handoff: layout
	$(MAKE) --no-print-directory handoff-set

# Each run empties its own folder, so the checks of the routed layouts and the
# planted faults read a copy of the extracted corners.
keep_parasitics = rm -rf $(BUILD)/parasitics/$(1) && mkdir -p $(BUILD)/parasitics/$(1) && \
  cp $($(1)_SIGNOFF)/parasitics/*.spef $(BUILD)/parasitics/$(1)/

# The part's levels rebuilt to GDS, then the whole sign-off of each, partition
# first, since the top's levels check reads the partition's report, and then
# the project's own checks: the floorplan checks, which also list the scan
# chains, and the checks of the routed layouts, which read sign-off's
# parasitics. SIGNOFF_RECORD=--record writes the runs' figures to
# runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff: layout
	$(SIGNOFF) run $($(PARTITION_LEVEL)_CONFIG) -j 8 $(SIGNOFF_RECORD)
	$(call keep_parasitics,$(PARTITION_LEVEL))
	$(SIGNOFF) run $($(TOP_LEVEL)_CONFIG) -j 8 $(SIGNOFF_RECORD)
	$(call keep_parasitics,$(TOP_LEVEL))
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory final-checks
	$(MAKE) --no-print-directory xcheck

# Both parts signed off whole, then the release bars of the four levels, with
# every planted fault, the layout's included, the base's bench at the 115 MHz
# grade's period, which the release serves too, and the pictures of both
# signed-off tops. Like the PHY report, a picture stays in build/ until make
# handoff-doc copies it, because a file changed in the checkout would mark the
# hand-off set as built from uncommitted changes.
release:
	$(MAKE) --no-print-directory signoff PART=base
	$(MAKE) --no-print-directory signoff PART=deep
	$(foreach level,$(LEVELS),$(SIGNOFF) run $($(level)_CONFIG) --release -j 8 --out $(BUILD)/signoff/release_$(level) &&) true
	$(MAKE) --no-print-directory bench-115
	$(MAKE) --no-print-directory kde_engine-picture kde_deep_engine-picture

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# Power over the idle window of the part's layouts, and the tables by unit,
# busy and idle. The partition's idle run checks lvs beside power, because
# the top takes a partition's power only from a report that read its GDS.
# The busy tables need the whole sign-off's folders. POWER_TABLES names
# where the tables go.
POWER_TABLES ?= $(BUILD)/power/$(PART).rst
idle-power:
	$(SIGNOFF) run signoff/$(PARTITION_LEVEL)_idle.toml --only power,lvs -j 8 \
	  --out $(BUILD)/signoff/$(PARTITION_LEVEL)_idle
	$(SIGNOFF) run signoff/$(TOP_LEVEL)_idle.toml --only power -j 8 \
	  -D idle_run=$(BUILD)/signoff/$(PARTITION_LEVEL)_idle --out $(BUILD)/signoff/$(TOP_LEVEL)_idle
	@mkdir -p $(dir $(POWER_TABLES))
	$(PYTHON) scripts/power_table.py --title 'Power by unit, busy and idle' --sram --digital --by-register 15 \
	  $(foreach level,$(PART_LEVELS),$(BUILD)/signoff/$(level)) \
	  $(foreach level,$(PART_LEVELS),$(BUILD)/signoff/$(level)_idle) > $(POWER_TABLES)

# ----------------------------------------------------------------------------
# Sign-off groups used while working
# ----------------------------------------------------------------------------
# Each run gets its own folder, since a run empties the folder it writes.
# Coverage runs with the bench. Every level's configuration runs the bench of
# its part, the partition's with the partition as the instance judged.
bench:
	$(foreach level,$(LEVELS),$(SIGNOFF) run $($(level)_CONFIG) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/bench_$(level) &&) true

mutants:
	$(foreach level,$(LEVELS),$(SIGNOFF) run $($(level)_CONFIG) --only mutants -j 4 \
	  --out $(BUILD)/signoff/mutants_$(level) &&) true

# A top is judged on its synthesized netlist, since only the partitions are
# placed in CI.
early: $(foreach part,$(PARTS),$($(part)_PARTITION)-place $(BUILD)/$($(part)_TOP)/synth/synth.v)
	$(foreach part,$(PARTS), \
	  $(SIGNOFF) run $($($(part)_PARTITION)_CONFIG) --early $($($(part)_PARTITION)_RESULTS)/3_place.def \
	    --out $(BUILD)/signoff/early_$($(part)_PARTITION) && \
	  $(SIGNOFF) run $($($(part)_TOP)_CONFIG) --early $(BUILD)/$($(part)_TOP)/synth/synth.v \
	    --out $(BUILD)/signoff/early_$($(part)_TOP) &&) true

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: check-model check-constraints sram-sources crossing-resets xcheck random-start gate-check request-hold \
    ci-deep-sim bench bench-115 mutants ci-flow early

# The four-state, random-start, gated-clock and request-hold simulations of
# the derivative
ci-deep-sim:
	$(MAKE) --no-print-directory xcheck random-start gate-check request-hold PART=deep

# Each partition through global placement, its placement gate and floorplan
# check, and the proof that its placed netlist equals the RTL; the proof that
# each top's synthesized netlist equals the RTL
ci-flow: $(foreach part,$(PARTS),$($(part)_PARTITION)-gate $($(part)_PARTITION)-check)
	$(foreach part,$(PARTS), \
	  $(MAKE) --no-print-directory equiv EQ_TOP=$($(part)_PARTITION) \
	    EQ_NETLIST=$($($(part)_PARTITION)_RESULTS)/3_place.v && \
	  $(MAKE) --no-print-directory equiv EQ_TOP=$($(part)_TOP) &&) true

clean:
	rm -rf $(BUILD)/*
