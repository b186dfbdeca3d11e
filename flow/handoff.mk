# ----------------------------------------------------------------------------
# handoff.mk : hand-off set of a part and its read-back check
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. The Makefile's handoff target
# builds the layout first and then handoff-set, for the part that PART names.

HANDOFF         := $(BUILD)/handoff$(if $(filter deep,$(PART)),_deep)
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
HANDOFF_BANK_kde_partition      := $(SRAM_1P)
HANDOFF_BANK_kde_deep_partition := $(SRAM_1P_DEEP)
handoff_macro_libs = $(if $(filter top,$($(1)_ROLE)), \
  $(SRAM_DIR)/lib/$(SRAM_1P)_$(HANDOFF_SRAMS_$(2)).lib $(SRAM_DIR)/lib/$(SRAM_2P)_$(HANDOFF_SRAMS_$(2)).lib \
    views/rx_phy/rx_phy_$(2).lib $($($(1)_PARTITION)_VIEWS_DIR)/$($(1)_PARTITION)_$(2).lib, \
  $(SRAM_DIR)/lib/$(HANDOFF_BANK_$(1))_$(HANDOFF_SRAMS_$(2)).lib)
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
    | $$(if $$(filter top,$$($(1)_ROLE)),$$(BUILD)/signoff/handoff_$$($(1)_PARTITION)/report.json)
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
HANDOFF_LEFS_kde_partition      := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef
HANDOFF_LEFS_kde_deep_partition := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P_DEEP).lef
HANDOFF_LEFS_kde_engine         := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef \
  $(SRAM_DIR)/lef/$(SRAM_2P).lef $(PHY_LEF) $(kde_partition_VIEW_LEF)
HANDOFF_LEFS_kde_deep_engine    := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef \
  $(SRAM_DIR)/lef/$(SRAM_2P).lef $(PHY_LEF) $(kde_deep_partition_VIEW_LEF)
OPENROAD_STA_EXE ?= openroad

define handoff_sdc
$$($(1)_HANDOFF)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl \
    $$($(1)_SIGNED)/6_final.def $$($(1)_HANDOFF)/$(1)_$(3).spef $$(HANDOFF_LEFS_$(1)) \
    $$(if $$(filter top,$$($(1)_ROLE)),$$($$($(1)_PARTITION)_VIEW_LIBS))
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
# Views of each part's levels
# ----------------------------------------------------------------------------
# The partition's views are handed over as the top was built and signed off
# with them. Each corner's timing view of the top is written in a session of
# its own, because a session holding several corners gives the fast view the
# slow clock-to-output. The top's own settings name no typical library, so
# the typical corner gets its macros' views here.
#   $(1) partition, $(2) top
define handoff_views
$(1)_HANDOFF_VIEWS := $$($(1)_HANDOFF)/$(1).lef \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).lib)

$$($(1)_HANDOFF_VIEWS) &: $$($(1)_VIEW_LEF) $$($(1)_VIEW_LIBS)
	mkdir -p $$($(1)_HANDOFF)
	cp $$($(1)_VIEW_LEF) $$($(1)_VIEW_LIBS) $$($(1)_HANDOFF)/

$(2)_HANDOFF_VIEWS := $$($(2)_HANDOFF)/$(2).lef \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(2)_HANDOFF)/$(2)_$$(corner).lib)

$$($(2)_HANDOFF_VIEWS) &: $$($(2)_SIGNED)/6_final.odb constraints/$(2).views.sdc \
    $$(FLOW_DIR)/common/handoff_views.tcl $$($(2)_EXTRACTION)/report.json $$($(1)_VIEW_LIBS)
	rm -f $$($(2)_HANDOFF_VIEWS)
	mkdir -p $$($(2)_HANDOFF)
	$$(foreach corner,$$(HANDOFF_CORNERS), \
	  VIEWS_SDC=$$(abspath constraints/$(2).views.sdc) VIEWS_DIR=$$(abspath $$($(2)_HANDOFF)) \
	  VIEWS_SPEF=$$(abspath $$($(2)_EXTRACTION)/parasitics/$$(HANDOFF_EXTRACTION_$$(corner)).spef) \
	  $$($(2)_FLOW) FLOW_VARIANT=$$($(2)_VARIANT) OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(HANDOFF_THREADS) CORNERS=$$(corner) \
	    ADDITIONAL_TYP_LIBS="$$(abspath $$(call handoff_macro_libs,$(2),typ))" \
	    RUN_SCRIPT=$$(FLOW_DIR)/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_$$(corner) run \
	    > /dev/null; \
	  test -s $$($(2)_HANDOFF)/$(2)_$$(corner).lib \
	    || { tail -n 20 $$($(2)_WORK)/logs/$$(LAYOUT_KIT)/$(2)/$$($(2)_VARIANT)/handoff_views_$$(corner).log; exit 1; };)
	test -s $$($(2)_HANDOFF)/$(2).lef
endef

$(foreach part,$(PARTS),$(eval $(call handoff_views,$($(part)_PARTITION),$($(part)_TOP))))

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
HANDOFF_FILES := $($(TOP_LEVEL)_HANDOFF_FILES) $($(TOP_LEVEL)_HANDOFF_VIEWS) \
  $($(PARTITION_LEVEL)_HANDOFF_FILES) $($(PARTITION_LEVEL)_HANDOFF_VIEWS) $(rx_phy_HANDOFF_FILES)

handoff-set: $(HANDOFF_FILES)
	rm -f $(HANDOFF)/MANIFEST.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check \
	  $(foreach level,$(PART_LEVELS),handoff-database-$(level))
	$(foreach level,$(PART_LEVELS),schema_$(level)=$$($(PYTHON) scripts/odb_schema.py $($(level)_HANDOFF)/$(level).odb) &&) \
	{ echo "source $$(git describe --always --dirty --abbrev=40)"; \
	  $(foreach level,$(PART_LEVELS),echo "layout $(level) 6_final.def $$(sha256sum < $($(level)_SIGNED)/6_final.def | cut -d' ' -f1)";) \
	  $(foreach level,$(PART_LEVELS),echo "database $(level) $(level)/$(level).odb schema $$schema_$(level)";) \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $(HANDOFF)/MANIFEST.txt

# The top's port budgets, read back from its slow and fast views and from its
# netlist, and its abstract against the routed layout. The timing runs stay in
# OpenSTA, because the router counts an output budget from the early arrival
# at its reference register, and its netlist slacks then missed sign-off's by
# up to 146 ps (tools/README.rst, section 8).
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check$(if $(filter deep,$(PART)),_deep)
HANDOFF_LIMITS    ?= signoff/$(TOP_LEVEL).limits.toml
HANDOFF_PHY_RING  ?= 40

HANDOFF_CHECK_ARGS = --limits $(HANDOFF_LIMITS) --design $(PART_DESIGN) --views $($(TOP_LEVEL)_HANDOFF) --top $(TOP_LEVEL) --sta $(STA_EXE) \
  --slow-cells $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_slow).lib \
  --typ-cells $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_typ).lib \
  --fast-cells $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELLS_fast).lib \
  --def $($(TOP_LEVEL)_SIGNED)/6_final.def --keep-out u_rx_phy:$(HANDOFF_PHY_RING) --phy-lef $(PHY_LEF) \
  --libs-slow $(call handoff_libs,$(TOP_LEVEL),slow) --libs-typ $(call handoff_libs,$(TOP_LEVEL),typ) \
  --libs-fast $(call handoff_libs,$(TOP_LEVEL),fast)

handoff-check:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_CHECK_DIR)

# The same read-back, and the set compared with the whole sign-off of the top
# on the same layout: the netlist and each corner's SPEF must equal sign-off's
# files, and the worst slack of each port group must equal sign-off's own
# endpoint tables: from the netlist within 0.5 ps, from the views under
# sign-off's conditions within the measured bounds of the views' model. The
# views and the netlist are also compared at every budget port and corner.
# Run after make signoff and make handoff.
HANDOFF_SIGNOFF ?= $($(TOP_LEVEL)_SIGNOFF)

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
handoff_doc_base := doc/integration.rst doc/phy_report.rst doc/layout.png
handoff_doc_deep := doc/integration_deep.rst doc/phy_report_deep.rst doc/layout_deep.png
handoff_doc       = $(word $(1),$(handoff_doc_$(PART)))

handoff-doc:
	$(PYTHON) scripts/handoff_tables.py --doc $(call handoff_doc,1) --views $($(TOP_LEVEL)_HANDOFF) \
	  --top $(TOP_LEVEL) --partition $(PARTITION_LEVEL) --manifest $(HANDOFF)/MANIFEST.txt \
	  --def $($(TOP_LEVEL)_SIGNED)/6_final.def \
	  --phy-lef $(PHY_LEF) --keep-out u_rx_phy:$(HANDOFF_PHY_RING) \
	  --chains $($(TOP_LEVEL)_REPORTS)/scan_chains.txt --partition-chains $($(PARTITION_LEVEL)_REPORTS)/scan_chains.txt \
	  --signoff $($(TOP_LEVEL)_SIGNOFF) --partition-signoff $($(PARTITION_LEVEL)_SIGNOFF) \
	  --phy-report $(PHY_REPORT) --picture $($(TOP_LEVEL)_REPORTS)/6_final.png
	cp $(PHY_REPORT) $(call handoff_doc,2)
	cp $($(TOP_LEVEL)_REPORTS)/6_final.png $(call handoff_doc,3)
