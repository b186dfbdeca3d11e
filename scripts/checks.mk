# ----------------------------------------------------------------------------
# checks.mk : routed-layout checks beyond sign-off
# ----------------------------------------------------------------------------
# Included by the Makefile after tools/tools.mk and flow/flow.mk.

CHECKS_DIR ?= $(BUILD)/checks$(if $(filter deep,$(PART)),_deep)
STA_EXE    ?= sta
PYTHON     ?= python3

.PHONY: final-checks flat-timing path-classes clock-spread tm2-spacing ring-routes scan-shift phy-report spare-check spare-table antenna-strict data-slew

# Every check runs, even after one has failed. The PHY report reads the flat
# timing results, so it comes last.
final-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) \
	  flat-timing clock-spread tm2-spacing ring-routes antenna-strict scan-shift spare-check \
	  data-slew eco-spare-choice || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) phy-report || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat design of both levels
# ----------------------------------------------------------------------------
# Parasitics come from the last sign-off run of each level, which extracts
# every corner from the final layout (slow with the maximum and fast with the
# minimum capacitance), as make signoff keeps them. The flow's own SPEF holds
# the nominal values only.
FLAT_TOP_SPEFS       ?= $(BUILD)/parasitics/$(TOP_LEVEL)
FLAT_PARTITION_SPEFS ?= $(BUILD)/parasitics/$(PARTITION_LEVEL)
FLAT_TOP             ?= $($(TOP_LEVEL)_SIGNED)/6_final
FLAT_PARTITION       ?= $($(PARTITION_LEVEL)_RESULTS)/6_final
FLAT_DIR             ?= $(CHECKS_DIR)/flat_timing

slow_EXTRACTION := slow_1p08V_125C
fast_EXTRACTION := fast_1p32V_m40C
slow_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P_DEEP)_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib views/rx_phy/rx_phy_slow.lib
fast_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_1P_DEEP)_fast_1p32V_m55C.lib \
             $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib views/rx_phy/rx_phy_fast.lib

#   $(1) mode, $(2) corner
flat_design = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$($(2)_LIBS)" \
  FLAT_SDC=constraints/$(TOP_LEVEL).$(1).sdc \
  FLAT_TOP_NAME=$(TOP_LEVEL) FLAT_PARTITION_NAME=$(PARTITION_LEVEL) \
  FLAT_TOP_NETLIST=$(FLAT_TOP).v FLAT_TOP_DEF=$(FLAT_TOP).def \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEFS)/$($(2)_EXTRACTION).spef \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION).v FLAT_PARTITION_DEF=$(FLAT_PARTITION).def \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEFS)/$($(2)_EXTRACTION).spef

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# The worst flat setup slack at slow in func mode into the SRAM enables and
# addresses and into every clock gate's enable, for the release record.
CLASS_DIR ?= $(CHECKS_DIR)/path_classes

path-classes:
	@mkdir -p $(CLASS_DIR)
	$(call flat_design,func,slow) CLASS_RESULTS=$(CLASS_DIR)/func_slow.tsv \
	  $(STA_EXE) -no_splash -exit scripts/path_classes.tcl > $(CLASS_DIR)/func_slow.log 2>&1 \
	  || { tail -n 20 $(CLASS_DIR)/func_slow.log; exit 1; }
	@grep -q '^SCRIPT FINISHED' $(CLASS_DIR)/func_slow.log || { tail -n 20 $(CLASS_DIR)/func_slow.log; exit 1; }
	@grep -E '^func ' $(CLASS_DIR)/func_slow.log

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner, all four side by side. The sessions
# run in OpenSTA, because the router resolves the port budgets of the SDC at
# other reference registers than sign-off (tools/README.rst, section 7).
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

# phy_clk's late arrival at the PHY capture registers is bounded at the slow
# corner only, as the capture branch's budget in the specification's Timing
# Budgets (section 12) is derived there.
CAPTURE_LIMIT_NS   ?= 0.65
slow_CAPTURE_LIMIT  = $(CAPTURE_LIMIT_NS)
fast_CAPTURE_LIMIT  = none

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@pids=""; \
	$(foreach session,$(FLAT_SESSIONS), \
	  $(call flat_design,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))) \
	  FLAT_CAPTURE_LIMIT_NS=$($(word 2,$(subst _, ,$(session)))_CAPTURE_LIMIT) \
	  FLAT_RESULTS=$(FLAT_DIR)/$(session).tsv \
	  $(STA_EXE) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(session).log 2>&1 & \
	  pids="$$pids $$!";) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(FLAT_SESSIONS); do \
	  grep -E '^(FAIL|PASS)|WNS|capture registers' $(FLAT_DIR)/$$session.log || tail -n 5 $(FLAT_DIR)/$$session.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Core clock skew and insertion delay
# ----------------------------------------------------------------------------
# A path across a level boundary runs from a flop through the partition's
# port buffer to a flop, with about 0.3 ns of clock-to-output and buffer at
# the fast corner. A spread of 0.25 ns keeps those paths clear of hold, with
# the 0.05 ns hold uncertainty, without hold buffers. The check holds 0.20 ns,
# so that a new floorplan's routing cannot take the spread past 0.25 ns
# unseen. Each log lists the earliest and latest flops of every level.
SPREAD_LIMIT_NS ?= 0.20
SPREAD_THREADS  ?= 4

clock-spread:
	@mkdir -p $(CHECKS_DIR)/clock_spread
	@status=0; \
	$(foreach corner,slow fast, \
	  $(call flat_design,func,$(corner)) SPREAD_LIMIT_NS=$(SPREAD_LIMIT_NS) \
	  $(PNR_EXE) -threads $(SPREAD_THREADS) -no_splash -exit scripts/clock_spread.tcl > $(CHECKS_DIR)/clock_spread/$(corner).log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS)|flops' $(CHECKS_DIR)/clock_spread/$(corner).log || tail -n 5 $(CHECKS_DIR)/clock_spread/$(corner).log;) \
	exit $$status

# ----------------------------------------------------------------------------
# Data-path slew
# ----------------------------------------------------------------------------
# Each level on its own at the slow corner, the top with the partition's slow
# view, against the data-path slew bound of the functional constraints.
DATA_SLEW_LIMIT_NS ?= 0.75
DATA_SLEW_DIR      ?= $(CHECKS_DIR)/data_slew

#   $(1) level, $(2) routed layout, $(3) folder of its parasitics, $(4) extra libraries
data_slew = SLEW_LEVEL=$(1) SLEW_LIBS="$(slow_LIBS) $(4)" SLEW_SDC=constraints/$(1).func.sdc \
  SLEW_NETLIST=$(2).v SLEW_DEF=$(2).def SLEW_SPEF=$(3)/$(slow_EXTRACTION).spef \
  SLEW_LIMIT_NS=$(DATA_SLEW_LIMIT_NS) SLEW_REPORT=$(DATA_SLEW_DIR)/$(1).rpt \
  $(STA_EXE) -no_splash -exit scripts/data_slew.tcl > $(DATA_SLEW_DIR)/$(1).log 2>&1

data-slew:
	@mkdir -p $(DATA_SLEW_DIR)
	@status=0; \
	$(call data_slew,$(PARTITION_LEVEL),$(FLAT_PARTITION),$(FLAT_PARTITION_SPEFS)) || status=1; \
	grep -E '^FAIL|^PASS' $(DATA_SLEW_DIR)/$(PARTITION_LEVEL).log || { tail -n 5 $(DATA_SLEW_DIR)/$(PARTITION_LEVEL).log; status=1; }; \
	$(call data_slew,$(TOP_LEVEL),$(FLAT_TOP),$(FLAT_TOP_SPEFS),$(filter %_slow.lib,$($(PARTITION_LEVEL)_VIEW_LIBS))) || status=1; \
	grep -E '^FAIL|^PASS' $(DATA_SLEW_DIR)/$(TOP_LEVEL).log || { tail -n 5 $(DATA_SLEW_DIR)/$(TOP_LEVEL).log; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# TopMetal2 wide-line spacing
# ----------------------------------------------------------------------------
TM2_DEF  ?= $(FLAT_TOP).def
TM2_LEFS := $(PHY_LEF) $($(PARTITION_LEVEL)_VIEW_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef

tm2-spacing:
	$(PYTHON) scripts/tm2_spacing.py $(TM2_DEF) $(TM2_LEFS)

# ----------------------------------------------------------------------------
# Signal routes in the PHY's keep-out ring
# ----------------------------------------------------------------------------
RING_DEF    ?= $(FLAT_TOP).def
RING_CONFIG ?= flow/kde_engine/config.mk
RING_LEFS   := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TM2_LEFS)

ring-routes:
	@mkdir -p $(CHECKS_DIR)/ring_routes
	@RING_DEF=$(RING_DEF) RING_CONFIG=$(RING_CONFIG) RING_LEFS="$(RING_LEFS)" \
	  $(PNR_EXE) -threads 1 -no_splash -exit scripts/check_ring_routes.tcl > $(CHECKS_DIR)/ring_routes/ring_routes.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|PASS|PHY|Signal|      )' $(CHECKS_DIR)/ring_routes/ring_routes.log || tail -n 5 $(CHECKS_DIR)/ring_routes/ring_routes.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Chains 0 to 15 of the engine are the partitions' chains in part_id order,
# then come the top's own chains.
SCAN_DIR              ?= $(CHECKS_DIR)/scan_shift
SCAN_PARTITION_CHAINS ?= $($(PARTITION_LEVEL)_REPORTS)/scan_chains.txt
SCAN_ENGINE_CHAINS    ?= $($(TOP_LEVEL)_REPORTS)/scan_chains.txt

scan-shift:
	@mkdir -p $(SCAN_DIR)
	awk '$$1 == "chain" { printf "%x\n", $$3 }' $(SCAN_PARTITION_CHAINS) > $(SCAN_DIR)/partition.hex
	for part in 0 1 2 3; do cat $(SCAN_DIR)/partition.hex; done > $(SCAN_DIR)/engine.hex
	awk '$$1 == "chain" { printf "%x\n", $$3 }' $(SCAN_ENGINE_CHAINS) >> $(SCAN_DIR)/engine.hex
	@status=0; \
	$(call scan_shift_sim,0,$(FLAT_PARTITION).v,$(SCAN_DIR)/partition.hex,$(SCAN_DIR)/partition.log,$($(TOP_LEVEL)_DEFINES)) || status=1; \
	grep -E 'SCAN' $(SCAN_DIR)/partition.log || { tail -n 20 $(SCAN_DIR)/partition.log; status=1; }; \
	$(call scan_shift_sim,1,$(FLAT_PARTITION).v $(FLAT_TOP).v,$(SCAN_DIR)/engine.hex,$(SCAN_DIR)/engine.log,$($(TOP_LEVEL)_DEFINES)) || status=1; \
	grep -E 'SCAN' $(SCAN_DIR)/engine.log || { tail -n 20 $(SCAN_DIR)/engine.log; status=1; }; \
	grep -q '^SCAN PASS' $(SCAN_DIR)/partition.log && grep -q '^SCAN PASS' $(SCAN_DIR)/engine.log || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# PHY interface report
# ----------------------------------------------------------------------------
# The report to the mixed-signal team is written into the build, and make
# handoff-doc copies it into doc/ once the hand-off set names its layout.
PHY_REPORT ?= $(CHECKS_DIR)/phy_report.rst

phy-report:
	$(PYTHON) scripts/phy_report.py $(PHY_REPORT) $(FLAT_DIR) $(FLAT_TOP).def $(KIT_TECH_LEF) $(PHY_LEF)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each level's routed database against the spare settings of its config.mk.
# Every cluster holds the cells those settings give, and a tie drives at most
# eight inputs, as the flow ties them. A gate whose output drives loads is
# taken as used by a metal-only change and judged by its inputs instead.
# Every logic cell needs the free gates of release 1.3's decode within the
# reach (specification, section 9.4). SPARE_STAGE=3_place checks the placed
# database instead. Each run also lists the spares for the tables of the
# integration notes.
SPARE_LEVELS          ?= $(PART_LEVELS)
SPARE_DIR             ?= $(CHECKS_DIR)/spares
SPARE_STAGE           ?= 6_final
SPARE_TIE_LOADS       ?= 8
SPARE_NEAR_GATES      ?= 16
SPARE_NEAR_MIX        ?= nand 10 nor 5 mux 1
SPARE_NEAR_DRIVE2     ?= nand 2 nor 5
SPARE_THREADS         ?= 4

spare-check:
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	$(foreach level,$(SPARE_LEVELS), \
	  rm -f $(SPARE_DIR)/$(level).tsv; \
	  SPARE_LEVEL=$(level) SPARE_DB=$(if $(filter 6_final,$(SPARE_STAGE)),$($(level)_SIGNED),$($(level)_RESULTS))/$(SPARE_STAGE).odb \
	  SPARE_CONFIG=$(FLOW_DIR)/$(level)/config.mk SPARE_SDC=$($(level)_SDC) \
	  SPARE_TIE_LOADS=$(SPARE_TIE_LOADS) \
	  SPARE_NEAR_GATES=$(SPARE_NEAR_GATES) SPARE_NEAR_MIX="$(SPARE_NEAR_MIX)" \
	  SPARE_NEAR_DRIVE2="$(SPARE_NEAR_DRIVE2)" \
	  SPARE_LIST=$(SPARE_DIR)/$(level).tsv \
	  $(PNR_EXE) -threads $(SPARE_THREADS) -no_splash -no_init -exit scripts/check_spares.tcl \
	    > $(SPARE_DIR)/$(level).log 2>&1 || status=1; \
	  grep -E '^(Spare|Counts|Ties|Flops|Reach|Placement|Used|Free|ok|FAIL|PASS|      )' $(SPARE_DIR)/$(level).log; \
	  grep -q '^PASS  $(level): spare cells$$' $(SPARE_DIR)/$(level).log \
	    || { status=1; grep -q '^FAIL  $(level): spare' $(SPARE_DIR)/$(level).log \
	         || { tail -n 5 $(SPARE_DIR)/$(level).log; echo "FAIL  $(level): spare check did not finish"; }; };) \
	exit $$status

# The tables name the check's verdict of each level. With SPARE_DOC set,
# they are also written into those notes, but only after both checks pass
# in a clean checkout.
SPARE_DOC ?=

spare-table:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-check 2>&1 | grep -E '^(PASS|FAIL)  [a-z_]+: spare'; true
	$(PYTHON) scripts/spare_table.py --out $(SPARE_DIR)/spare_cells.rst $(if $(SPARE_DOC),--doc $(SPARE_DOC)) \
	  $(foreach level,$(SPARE_LEVELS),--level $(level) $(SPARE_DIR)/$(level).tsv $(SPARE_DIR)/$(level).log \
	    $($(level)_SIGNED)/6_final.def)

# ----------------------------------------------------------------------------
# Stricter antenna deck
# ----------------------------------------------------------------------------
# The kit's antenna deck takes any diffusion on a net as its diode, the
# driver's too, even where only a higher metal joins it to the gate. The
# stricter copy, written from the kit's deck at each run, counts a diode only
# on the layers at and above the one that joins it, against the ratio
# without a diode. Sign-off does not judge this. Every marker fails the
# check: the deck's limit of 200 stands without an allowance.
ANTENNA_DECKS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR     ?= $(CHECKS_DIR)/antenna_strict
ANTENNA_GDS     ?= $(FLAT_TOP).gds
ANTENNA_TOP     ?= $(TOP_LEVEL)
ANTENNA_THREADS ?= $(LAYOUT_THREADS)
ANTENNA_TIMEOUT ?= 1200
KLAYOUT_EXE     ?= klayout

# The top takes about 5 minutes, mostly on one core. The deck answers a
# stop signal only between steps, so it is killed a minute after the limit.
antenna-strict:
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/antenna_strict.drc
	$(PYTHON) scripts/antenna_strict.py deck $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/antenna_strict.drc $(ANTENNA_DECKS)
	@test -s $(ANTENNA_GDS) || { echo "FAIL  no layout $(ANTENNA_GDS)"; exit 1; }
	@start=$$(date +%s); \
	timeout -k 60 $(ANTENNA_TIMEOUT) $(KLAYOUT_EXE) -b -r $(ANTENNA_DIR)/antenna_strict.drc \
	  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd threads=$(ANTENNA_THREADS) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd log=$(abspath $(ANTENNA_DIR))/antenna.log \
	  > $(ANTENNA_DIR)/klayout.log 2>&1; \
	status=$$?; \
	echo "deck ran $$(( $$(date +%s) - start )) s on $(ANTENNA_GDS), exit $$status"; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then echo "FAIL  deck ran past $(ANTENNA_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 5 $(ANTENNA_DIR)/klayout.log; echo "FAIL  deck stopped"; exit 1; fi
	$(PYTHON) scripts/antenna_strict.py report $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_TOP)
