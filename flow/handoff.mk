# ----------------------------------------------------------------------------
# handoff.mk : hand-off set of both levels and its read-back check
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. The Makefile's handoff target
# builds the layout first and then handoff-set.

HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
SIGNOFF         ?= signoff
STA_EXE         ?= sta
PYTHON          ?= python3

# Sign-off's extraction corner and the kit's library corners behind each view
HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typ  := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C
HANDOFF_CELLS_slow      := slow_1p08V_125C
HANDOFF_CELLS_typ       := typ_1p20V_25C
HANDOFF_CELLS_fast      := fast_1p32V_m40C
HANDOFF_SRAMS_slow      := slow_1p08V_125C
HANDOFF_SRAMS_typ       := typ_1p20V_25C
HANDOFF_SRAMS_fast      := fast_1p32V_m55C

# Liberty of each level's macros and cells at each corner
#   $(1) level, $(2) corner
handoff_macro_libs = $(SRAM_DIR)/lib/$(SRAM_1P)_$(HANDOFF_SRAMS_$(2)).lib \
  $(if $(filter kde_engine,$(1)),$(SRAM_DIR)/lib/$(SRAM_2P)_$(HANDOFF_SRAMS_$(2)).lib \
    views/rx_phy/rx_phy_$(2).lib $(PARTITION_VIEWS)/kde_partition_$(2).lib)
handoff_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_$(2)).lib $(call handoff_macro_libs,$(1),$(2))

.PHONY: handoff-set handoff-check handoff-extraction

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The SPEF of each corner is sign-off's own extraction of the routed layout,
# in a run of its own folder, together with sign-off's export of the routed
# netlist that the SPEF names. A whole sign-off extracts in the same way.
#   $(1) level
define handoff_extraction
$(1)_EXTRACTION := $$(BUILD)/signoff/handoff_$(1)

$$($(1)_EXTRACTION)/report.json: $$($(1)_SIGNED)/6_final.def $$($(1)_SIGNED)/6_final.gds \
    | $$(if $$(filter kde_engine,$(1)),$$(BUILD)/signoff/handoff_kde_partition/report.json)
	$$(SIGNOFF) run $$($(1)_CONFIG) --only parasitics -j $$(HANDOFF_THREADS) --out $$(@D)
	$$(foreach corner,$$(HANDOFF_CORNERS),test -s $$(@D)/parasitics/$$(HANDOFF_EXTRACTION_$$(corner)).spef &&) \
	  test -s $$(@D)/layout/final.v && test -s $$(@D)/layout/final.pg.v

handoff-extraction: $$($(1)_EXTRACTION)/report.json
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_extraction,$(level))))

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics of each level
# ----------------------------------------------------------------------------
#   $(1) level
define handoff_level
$(1)_HANDOFF := $$(HANDOFF)/$(1)
$(1)_HANDOFF_FILES := $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).odb \
  $$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1).pg.v \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1).$$(mode).$$(corner).sdc))

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_SIGNED)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).odb: $$($(1)_SIGNED)/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).v: $$($(1)_EXTRACTION)/report.json
	mkdir -p $$(@D)
	cp $$($(1)_EXTRACTION)/layout/final.v $$@

$$($(1)_HANDOFF)/$(1).pg.v: $$($(1)_EXTRACTION)/report.json
	mkdir -p $$(@D)
	cp $$($(1)_EXTRACTION)/layout/final.pg.v $$@

$$($(1)_HANDOFF)/$(1)_%.spef: $$($(1)_EXTRACTION)/report.json
	mkdir -p $$(@D)
	cp $$($(1)_EXTRACTION)/parasitics/$$(HANDOFF_EXTRACTION_$$*).spef $$@

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Each mode's constraints at each corner, with the reference register of each
# port budget written out. Sign-off times one corner a session and places a
# budget at the register nearest that corner's mean clock arrival, which
# differs from corner to corner, so one SDC for all corners would place some
# budgets away from sign-off's. The registers are picked in OpenROAD from the
# layout's LEF and DEF, as sign-off reads the layout; the router picked a
# neighbouring register at the slow corner (tools/README.rst).
#   $(1) level, $(2) mode, $(3) corner
HANDOFF_LEFS_kde_partition := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef
HANDOFF_LEFS_kde_engine    := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef \
  $(SRAM_DIR)/lef/$(SRAM_2P).lef $(PHY_LEF) $(PARTITION_LEF)
OPENROAD_STA_EXE ?= openroad

define handoff_sdc
$$($(1)_HANDOFF)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl \
    $$($(1)_SIGNED)/6_final.def $$($(1)_HANDOFF)/$(1)_$(3).spef $$(HANDOFF_LEFS_$(1)) \
    $$(if $$(filter kde_engine,$(1)),$$(PARTITION_LIBS))
	HANDOFF_TOP=$(1) HANDOFF_LEFS="$$(HANDOFF_LEFS_$(1))" HANDOFF_DEF=$$($(1)_SIGNED)/6_final.def \
	  HANDOFF_LIBS="$$(call handoff_libs,$(1),$(3))" HANDOFF_SPEF=$$($(1)_HANDOFF)/$(1)_$(3).spef \
	  HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  $$(OPENROAD_STA_EXE) -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl \
	  > $$($(1)_HANDOFF)/.$(1).$(2).$(3).sdc.log 2>&1 || { tail -n 20 $$($(1)_HANDOFF)/.$(1).$(2).$(3).sdc.log; exit 1; }
	rm -f $$($(1)_HANDOFF)/.$(1).$(2).$(3).sdc.log
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Routed databases
# ----------------------------------------------------------------------------
# Each level's routed database is handed over as the layout was signed off.
# Its read-back opens the copy in the set with the router, writes its DEF and
# compares that, without the writer's comment lines, with the signed-off
# layout's DEF. The schema revision goes into the manifest, since a reader
# refuses a database newer than its own schema.
#   $(1) level
define handoff_database
.PHONY: handoff-database-$(1)
handoff-database-$(1): $$($(1)_HANDOFF)/$(1).odb
	mkdir -p $$(HANDOFF_CHECK_DIR)
	rm -f $$(HANDOFF_CHECK_DIR)/$(1).readback.def
	HANDOFF_DB=$$(abspath $$<) HANDOFF_DB_DEF=$$(abspath $$(HANDOFF_CHECK_DIR)/$(1).readback.def) \
	  $$($(1)_FLOW) FLOW_VARIANT=$$($(1)_VARIANT) OPENROAD_EXE=$$(PNR_EXE) RUN_SCRIPT=$$(FLOW_DIR)/common/handoff_db.tcl \
	    RUN_LOG_NAME_STEM=handoff_db run > /dev/null \
	  || { tail -n 20 $$($(1)_WORK)/logs/$$(LAYOUT_KIT)/$(1)/$$($(1)_VARIANT)/handoff_db.log; exit 1; }
	test -s $$(HANDOFF_CHECK_DIR)/$(1).readback.def
	test "$$$$(grep -v '^#' $$(HANDOFF_CHECK_DIR)/$(1).readback.def | sha256sum)" = \
	     "$$$$(grep -v '^#' $$($(1)_SIGNED)/6_final.def | sha256sum)" \
	  || { echo "handoff-database: FAIL, $(1).odb does not give the signed-off layout's DEF"; exit 1; }
	schema=$$$$($$(PYTHON) scripts/odb_schema.py $$<) && \
	  echo "handoff-database: $(1).odb, schema $$$$schema, gives the signed-off layout's DEF"
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_database,$(level))))

# ----------------------------------------------------------------------------
# Partition views, as the top was built and signed off with them
# ----------------------------------------------------------------------------
kde_partition_HANDOFF_VIEWS := $(kde_partition_HANDOFF)/kde_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(kde_partition_HANDOFF)/kde_partition_$(corner).lib)

$(kde_partition_HANDOFF_VIEWS) &: $(PARTITION_LEF) $(PARTITION_LIBS)
	mkdir -p $(kde_partition_HANDOFF)
	cp $(PARTITION_LEF) $(PARTITION_LIBS) $(kde_partition_HANDOFF)/

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, because a
# session holding several corners gives the fast view the slow clock-to-output.
# The top's own settings name no typical library, so the typical corner gets
# its macros' views here.
kde_engine_HANDOFF_VIEWS := $(kde_engine_HANDOFF)/kde_engine.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(kde_engine_HANDOFF)/kde_engine_$(corner).lib)

$(kde_engine_HANDOFF_VIEWS) &: $(kde_engine_SIGNED)/6_final.odb constraints/kde_engine.views.sdc \
    $(FLOW_DIR)/common/handoff_views.tcl $(kde_engine_EXTRACTION)/report.json $(PARTITION_LIBS)
	rm -f $(kde_engine_HANDOFF_VIEWS)
	mkdir -p $(kde_engine_HANDOFF)
	$(foreach corner,$(HANDOFF_CORNERS), \
	  VIEWS_SDC=$(abspath constraints/kde_engine.views.sdc) VIEWS_DIR=$(abspath $(kde_engine_HANDOFF)) \
	  VIEWS_SPEF=$(abspath $(kde_engine_EXTRACTION)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef) \
	  $(kde_engine_FLOW) FLOW_VARIANT=$(kde_engine_VARIANT) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(HANDOFF_THREADS) CORNERS=$(corner) \
	    ADDITIONAL_TYP_LIBS="$(abspath $(call handoff_macro_libs,kde_engine,typ))" \
	    RUN_SCRIPT=$(FLOW_DIR)/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_$(corner) run \
	    > /dev/null; \
	  test -s $(kde_engine_HANDOFF)/kde_engine_$(corner).lib \
	    || { tail -n 20 $(kde_engine_WORK)/logs/$(LAYOUT_KIT)/kde_engine/$(kde_engine_VARIANT)/handoff_views_$(corner).log; exit 1; };)
	test -s $(kde_engine_HANDOFF)/kde_engine.lef

# ----------------------------------------------------------------------------
# PHY views
# ----------------------------------------------------------------------------
# The model reads its words from the testbench package
rx_phy_HANDOFF_FILES := $(addprefix $(HANDOFF)/rx_phy/,README.rst rx_phy.lef rx_phy_model.sv \
  kde_tb_pkg.sv $(foreach corner,$(HANDOFF_CORNERS),rx_phy_$(corner).lib))

$(HANDOFF)/rx_phy/%: views/rx_phy/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rx_phy/kde_tb_pkg.sv: tb/kde_tb_pkg.sv
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Whole set and its read-back
# ----------------------------------------------------------------------------
HANDOFF_FILES := $(kde_engine_HANDOFF_FILES) $(kde_engine_HANDOFF_VIEWS) \
  $(kde_partition_HANDOFF_FILES) $(kde_partition_HANDOFF_VIEWS) $(rx_phy_HANDOFF_FILES)

handoff-set: $(HANDOFF_FILES)
	rm -f $(HANDOFF)/MANIFEST.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check \
	  $(foreach level,$(LEVELS),handoff-database-$(level))
	$(foreach level,$(LEVELS),schema_$(level)=$$($(PYTHON) scripts/odb_schema.py $($(level)_HANDOFF)/$(level).odb) &&) \
	{ echo "source $$(git describe --always --dirty --abbrev=40)"; \
	  $(foreach level,$(LEVELS),echo "layout $(level) 6_final.def $$(sha256sum < $($(level)_SIGNED)/6_final.def | cut -d' ' -f1)";) \
	  $(foreach level,$(LEVELS),echo "database $(level) $(level)/$(level).odb schema $$schema_$(level)";) \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $(HANDOFF)/MANIFEST.txt

# The top's port budgets, read back from its slow and fast views and from its
# netlist, and its abstract against the routed layout. The timing runs stay in
# OpenSTA, because the router counts an output budget from the early arrival
# at its reference register, and its netlist slacks then missed sign-off's by
# up to 146 ps (tools/README.rst, section 8).
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_LIMITS    ?= signoff/kde_engine.limits.toml
HANDOFF_PHY_RING  ?= 40

HANDOFF_CHECK_ARGS = --limits $(HANDOFF_LIMITS) --design design.json --views $(kde_engine_HANDOFF) --top kde_engine --sta $(STA_EXE) \
  --slow-cells $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_slow).lib \
  --typ-cells $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_typ).lib \
  --fast-cells $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_fast).lib \
  --def $(kde_engine_SIGNED)/6_final.def --keep-out u_rx_phy:$(HANDOFF_PHY_RING) --phy-lef $(PHY_LEF) \
  --libs-slow $(call handoff_libs,kde_engine,slow) --libs-typ $(call handoff_libs,kde_engine,typ) \
  --libs-fast $(call handoff_libs,kde_engine,fast)

handoff-check:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_CHECK_DIR)

# The same read-back, and the set compared with the whole sign-off of the top
# on the same layout: the netlist and each corner's SPEF must equal sign-off's
# files, and the worst slack of each port group must equal sign-off's own
# endpoint tables: from the netlist within 0.5 ps, from the views under
# sign-off's conditions within the measured bounds of the views' model. The
# views and the netlist are also compared at every budget port and corner.
# Run after make signoff and make handoff.
HANDOFF_SIGNOFF ?= $(kde_engine_SIGNOFF)

.PHONY: handoff-compare
handoff-compare:
	test -s $(HANDOFF_SIGNOFF)/report.json
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_CHECK_DIR)/compare \
	  --signoff $(HANDOFF_SIGNOFF)

# ----------------------------------------------------------------------------
# Documents of the release
# ----------------------------------------------------------------------------
# The integration notes' tables are written from the set that make handoff
# left, whose manifest names the commit and the layouts, and from sign-off's
# run on those layouts. The PHY report and the README's picture are copied
# from build/ once the script has found both of the set's top layout. Run
# after make handoff, then commit the documents.
.PHONY: handoff-doc
handoff-doc:
	$(PYTHON) scripts/handoff_tables.py --doc doc/integration.rst --views $(kde_engine_HANDOFF) \
	  --top kde_engine --manifest $(HANDOFF)/MANIFEST.txt --def $(kde_engine_SIGNED)/6_final.def \
	  --phy-lef $(PHY_LEF) --keep-out u_rx_phy:$(HANDOFF_PHY_RING) \
	  --chains $(kde_engine_REPORTS)/scan_chains.txt --partition-chains $(kde_partition_REPORTS)/scan_chains.txt \
	  --signoff $(kde_engine_SIGNOFF) --partition-signoff $(kde_partition_SIGNOFF) \
	  --phy-report $(PHY_REPORT) --picture $(kde_engine_REPORTS)/6_final.png
	cp $(PHY_REPORT) doc/phy_report.rst
	cp $(kde_engine_REPORTS)/6_final.png doc/layout.png
