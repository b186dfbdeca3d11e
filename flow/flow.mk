# ----------------------------------------------------------------------------
# flow.mk : layout stages of the partition and the top
# ----------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
FLOW_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_THREADS ?= 8
PICTURE_EXE    ?= openroad
LAYOUT_KIT     := ihp-sg13g2

# Each level runs the stock flow in its own work folder. The netlist and SDC
# are copied in as the synthesis results, and the canonical netlist of the
# stock synthesis is declared old, so the flow starts at the floorplan.
# The committed files that the flow reads are declared old as well, because
# a checkout gives them new dates. The stage hooks below follow their content.
# The stock flow's check for KLayout is a phony prerequisite of the GDS
# merge, so it is declared old too, or every call would merge again.
#   $(1) level name
define level_rules
$(1)_LEVEL_DIR ?= $$(FLOW_DIR)/$(1)
$(1)_WORK    := $$(abspath $$(BUILD)/$(1))
$(1)_RESULTS := $$($(1)_WORK)/results/$$(LAYOUT_KIT)/$(1)/base
$(1)_REPORTS := $$($(1)_WORK)/reports/$$(LAYOUT_KIT)/$(1)/base
$(1)_STAMPS  := $$($(1)_WORK)/stamps
$(1)_SIGNED  := $$($(1)_RESULTS)
$(1)_VARIANT := base
$(1)_CONFIG  := signoff/$(1).toml
$(1)_SIGNOFF := $$(BUILD)/signoff/$(1)
$(1)_SDC     ?= constraints/$(1).func.sdc
$(1)_SOURCES := $$(sort $$(wildcard $$(FLOW_DIR)/$(1)/* $$($(1)_LEVEL_DIR)/* $$(FLOW_DIR)/common/*)) $$($(1)_SHARED) $$($(1)_VIEWS)
$(1)_FLOW     = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$$(FLOW_DIR)/$(1)/config.mk \
                WORK_HOME=$$($(1)_WORK) \
                SYNTH_NETLIST_FILES=$$(abspath $$(BUILD)/$(1)/synth/synth.v) \
                SDC_FILE=$$(abspath $$($(1)_SDC)) \
                NUM_CORES=$$(LAYOUT_THREADS) $$($(1)_SETTINGS) \
                -o $$($(1)_RESULTS)/1_1_yosys_canonicalize.rtlil -o check-klayout \
                $$(addprefix -o ,$$($(1)_SOURCES))

# Synthesis results, copied only when their content changes
$(1)_INPUTS := $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_STAMPS)/1_2_yosys: $$(BUILD)/$(1)/synth/synth.v $$($(1)_SDC) FORCE
	$$(call content_stamp)

$$($(1)_INPUTS) &: $$($(1)_STAMPS)/1_2_yosys
	mkdir -p $$($(1)_RESULTS)
	cp $$(BUILD)/$(1)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc

# Placed layout and netlist for the checks, and the routed layout
$(1)_PLACED_DEF := $$($(1)_RESULTS)/3_place.def
$(1)_PLACED_V   := $$($(1)_RESULTS)/3_place.v
$(1)_FINAL_DEF  := $$($(1)_RESULTS)/6_final.def

# Stage hooks: each stamp holds the hash of the files its stage reads beyond
# the stock flow's own, and a change removes the stage's database, so the
# stock flow restarts from that stage. Wire values are read from the level's
# own folder, even where its scripts are another level's.
$(1)_HOOKS := $$(addprefix $$($(1)_STAMPS)/,1_synth 2_1_floorplan 2_2_floorplan_macro \
              2_3_floorplan_tapcell 2_4_floorplan_pdn 3_2_place_iop 3_3_place_gp 4_1_cts \
              $$($(1)_ROUTE_HOOKS))

$$($(1)_STAMPS)/1_synth:               $$(sort $$(FLOW_DIR)/$(1)/config.mk $$($(1)_LEVEL_DIR)/config.mk) $$($(1)_VIEWS)
$$($(1)_STAMPS)/2_1_floorplan:         $$($(1)_LEVEL_DIR)/outline.tcl $$(wildcard $$($(1)_LEVEL_DIR)/channels.tcl) \
                                       $$(FLOW_DIR)/common/scan_replace.tcl \
                                       $$(FLOW_DIR)/common/tracks.tcl $$(FLOW_DIR)/common/fastroute.tcl
$$($(1)_STAMPS)/2_2_floorplan_macro:   $$($(1)_LEVEL_DIR)/macros.tcl $$(wildcard $$($(1)_LEVEL_DIR)/channels.tcl)
$$($(1)_STAMPS)/2_3_floorplan_tapcell: $$(FLOW_DIR)/common/rows.tcl
$$($(1)_STAMPS)/2_4_floorplan_pdn:     $$(wildcard $$($(1)_LEVEL_DIR)/pdn.tcl $$($(1)_LEVEL_DIR)/supply.tcl)
$$($(1)_STAMPS)/3_2_place_iop:         $$(wildcard $$($(1)_LEVEL_DIR)/pins.tcl)
$$($(1)_STAMPS)/3_3_place_gp:          $$(FLOW_DIR)/common/post_global_place.tcl $$(FLOW_DIR)/common/spares.tcl \
                                       $$(FLOW_DIR)/common/scan_stitch.tcl \
                                       $$(FLOW_DIR)/common/beside_pin.tcl \
                                       $$(wildcard $$($(1)_LEVEL_DIR)/repeaters.tcl $$($(1)_LEVEL_DIR)/port_buffers.tcl \
                                                   $$($(1)_LEVEL_DIR)/pin_cells.tcl)
$$($(1)_STAMPS)/4_1_cts:               $$(FLOW_DIR)/common/post_cts.tcl $$(wildcard $$($(1)_LEVEL_DIR)/post_cts.tcl) \
                                       $$(FLOW_DIR)/common/pre_cts.tcl $$(FLOW_DIR)/$(1)/clock_rc.tcl \
                                       $$(wildcard $$($(1)_LEVEL_DIR)/capture_clock.tcl $$($(1)_LEVEL_DIR)/clock_pin_buffers.tcl \
                                                   $$($(1)_LEVEL_DIR)/pre_cts.tcl $$($(1)_LEVEL_DIR)/bank_clock_lead.tcl \
                                                   $$($(1)_LEVEL_DIR)/partition_clock.tcl) \
                                       $$(FLOW_DIR)/common/beside_pin.tcl \
                                       $$($(1)_SHIFT_SDC)
$$($(1)_STAMPS)/5_1_grt:               $$(FLOW_DIR)/common/pre_global_route.tcl $$(FLOW_DIR)/$(1)/layer_rc.tcl \
                                       $$(wildcard $$($(1)_LEVEL_DIR)/diodes.tcl)
$$($(1)_STAMPS)/5_2_route:             $$(wildcard $$($(1)_LEVEL_DIR)/antennas.tcl)

# Scripts shared with another level count for every stage
# A bank arrangement given on make's command line counts as a setting.
$$($(1)_HOOKS): $$($(1)_SHARED) FORCE
	$$(call content_stamp,rm -f $$($(1)_RESULTS)/$$(@F).odb,$$(BANK_ARRANGEMENT))

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-floorplan: $$($(1)_INPUTS) $$($(1)_HOOKS) $$($(1)_BLOCKS)
	$$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) floorplan

$(1)-place: $$($(1)_STAMPS)/3_place_views

# The stock flow is asked on every call, and the placed database keeps its
# date when nothing was redone, so its views are written only after a change.
$$($(1)_RESULTS)/3_place.odb: $$($(1)_INPUTS) $$($(1)_HOOKS) $$($(1)_BLOCKS) FORCE
	$$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) place

$$($(1)_STAMPS)/3_place_scripts: $$(FLOW_DIR)/common/report_placed.tcl $$(FLOW_DIR)/common/picture.tcl FORCE
	$$(call content_stamp)

$$($(1)_STAMPS)/3_place_views: $$($(1)_RESULTS)/3_place.odb $$($(1)_STAMPS)/3_place_scripts
	ODB_FILE=$$($(1)_RESULTS)/3_place.odb DEF_FILE=$$($(1)_PLACED_DEF) \
	  $$(PNR_EXE) -no_init -exit $$(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$$($(1)_RESULTS)/3_place.odb VERILOG_FILE=$$($(1)_PLACED_V) \
	  $$(PNR_EXE) -no_init -exit $$(FLOW_HOME)/scripts/write_verilog.tcl
	$$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) RUN_SCRIPT=$$(FLOW_DIR)/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_report_placed run
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$($(1)_PLACED_DEF) \
	  LAYOUT_IMAGE=$$($(1)_REPORTS)/3_place.png \
	  $$($(1)_FLOW) OPENROAD_EXE=$$(PICTURE_EXE) RUN_SCRIPT=$$(FLOW_DIR)/common/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture run
	touch $$@

$(1)-cts: $(1)-place
	$$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) cts

$(1)-grt: $(1)-cts
	$$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) grt

$(1)-route: $(1)-cts
	$$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) route

$(1)-final: $(1)-route
	$$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) finish

# The hash of the layout drawn is kept beside the picture for make handoff-doc
.PHONY: $(1)-picture
$(1)-picture: $(1)-final
	rm -f $$($(1)_REPORTS)/6_final.png.layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$($(1)_SIGNED)/6_final.def LAYOUT_WIDTH=1400 \
	  LAYOUT_IMAGE=$$($(1)_REPORTS)/6_final.png \
	  $$($(1)_FLOW) OPENROAD_EXE=$$(PICTURE_EXE) RUN_SCRIPT=$$(FLOW_DIR)/common/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture run
	echo "6_final.def $$$$(sha256sum < $$($(1)_SIGNED)/6_final.def | cut -d' ' -f1)" > $$($(1)_REPORTS)/6_final.png.layout

.PHONY: $(1)-gate
$(1)-gate: $(1)-place
	GATE_SDC=$$(abspath $$($(1)_SDC)) \
	  $$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) RUN_SCRIPT=$$(FLOW_DIR)/common/gate_placed.tcl \
	  RUN_LOG_NAME_STEM=3_gate run

.PHONY: $(1)-check
$(1)-check:
	LAYOUT_LEVEL=$(1) LAYOUT_ROLE=$$($(1)_ROLE) LAYOUT_PARTITION=$$($(1)_PARTITION) \
	  LAYOUT_CONFIG=$$(FLOW_DIR)/$(1)/config.mk LAYOUT_SCRIPTS=$$($(1)_LEVEL_DIR) \
	  LAYOUT_DEF=$$($(1)_PLACED_DEF) LAYOUT_SDC=$$($(1)_RESULTS)/3_place.sdc \
	  PARTITION_CHAINS=$$($$($(1)_PARTITION)_REPORTS)/scan_chains.txt \
	  LAYOUT_NETLIST=$$(abspath $$(BUILD)/$(1)/synth/synth.v) \
	  LAYOUT_CHAINS=$$($(1)_REPORTS)/scan_chains.txt \
	  $$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) RUN_SCRIPT=$$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan run
endef

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------
# A part is a partition and the top that places four copies of it: the base
# and the deep-bank derivative. The top places the partition by its abstract
# and timing views.
ABSTRACT_STAGE ?= 6_final

# The top drives each partition's clock pin from this cell beside the pin,
# and the partition's register insertion is taken with it
PARTITION_PIN_DRIVER := sg13g2_buf_16

# The derivative's top runs the base top's scripts, with settings of its own
kde_deep_engine_LEVEL_DIR := $(FLOW_DIR)/kde_engine

# The derivative's partition runs the base's scripts for the bank capture
# registers, the clock gate, the banks' clock lead, the grid and the pins
kde_deep_partition_SHARED := $(addprefix $(FLOW_DIR)/kde_partition/,pin_cells.tcl pre_cts.tcl bank_clock_lead.tcl \
                               pdn.tcl pins.tcl)

#   $(1) partition, $(2) top
define part_rules
$(1)_ROLE      := partition
$(1)_PARTITION := $(1)
$(2)_ROLE      := top
$(2)_PARTITION := $(1)

# Both levels have a hook before global routing
$(1)_ROUTE_HOOKS := 5_1_grt

$$(eval $$(call level_rules,$(1)))

$(1)_VIEWS_DIR := $$($(1)_RESULTS)/views
$(1)_VIEW_LEF       := $$($(1)_VIEWS_DIR)/$(1).lef
$(1)_VIEW_LIBS      := $$(foreach corner,slow typ fast,$$($(1)_VIEWS_DIR)/$(1)_$$(corner).lib)
$(1)_VIEW_INSERTION := $$(foreach corner,slow typ fast,$$($(1)_VIEWS_DIR)/$(1)_$$(corner).insertion)

# Sign-off counts a partition input's gate on every layer and leaves out the
# block's own wiring, where the abstract puts the gate on the layer at which
# that wiring reaches it. The top's routing repairs antennas against a copy
# in sign-off's terms as well, under a name of its own.
$(1)_SIGNOFF_LEF := $$(abspath $$(BUILD)/$(2)/views/$(1)_signoff.lef)

$$($(1)_SIGNOFF_LEF): $$($(1)_VIEW_LEF)
	mkdir -p $$(@D)
	sed -E -e 's/^(MACRO|END) $(1)$$$$/\1 $(1)_signoff/' \
	  -e 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' \
	  -e '/^ *ANTENNAPARTIAL[A-Z]*AREA /d' $$< >$$@

$(2)_BLOCKS    := $$($(1)_VIEW_LEF) $$($(1)_VIEW_LIBS) $$($(1)_VIEW_INSERTION) $$($(1)_SIGNOFF_LEF)
$(2)_SETTINGS  := PARTITION_MASTER=$(1) PARTITION_VIEWS=$$($(1)_VIEWS_DIR) \
                  PARTITION_SIGNOFF_LEF=$$($(1)_SIGNOFF_LEF) PARTITION_PIN_DRIVER=$$(PARTITION_PIN_DRIVER)

# The PHY's views, and the shift-mode SDC read by the top's clock tree step
$(2)_VIEWS     := $$(abspath views/rx_phy/rx_phy.lef views/rx_phy/rx_phy_slow.lib views/rx_phy/rx_phy_fast.lib)
$(2)_SHIFT_SDC := $$(abspath constraints/$(2).shift.sdc)

# The top also has a hook after detailed routing
$(2)_ROUTE_HOOKS := 5_1_grt 5_2_route

$$(eval $$(call level_rules,$(2)))
$$($(2)_STAMPS)/5_2_route: $$($(1)_SIGNOFF_LEF)

# The top's check compares its chains with the partition's
$(2)-check: $(1)-check

# Each corner's timing view is written in a session of its own, because a
# session holding both corners gives the fast view the slow clock-to-output.
# Each reads the routed extraction with the capacitance scale of sign-off's
# extraction at that corner.
.PHONY: $(1)-abstract
$(1)-abstract: $$($(1)_VIEW_LEF)

$$($(1)_STAMPS)/abstract: constraints/$(1).views.sdc $$(FLOW_DIR)/common/abstract.tcl FORCE
	$$(call content_stamp,,$$(ABSTRACT_STAGE) $$(PARTITION_PIN_DRIVER))

$$($(1)_VIEW_LEF) $$($(1)_VIEW_LIBS) $$($(1)_VIEW_INSERTION) &: $$($(1)_RESULTS)/$$(ABSTRACT_STAGE).odb $$($(1)_STAMPS)/abstract
	mkdir -p $$($(1)_VIEWS_DIR)
	for corner in slow:1.12 typ:1 fast:0.88; do \
	  scale=$$$${corner#*:}; corner=$$$${corner%:*}; \
	  ABSTRACT_STAGE=$$(ABSTRACT_STAGE) ABSTRACT_SDC=$$(abspath constraints/$(1).views.sdc) \
	  ABSTRACT_C_SCALE=$$$$scale PARTITION_PIN_DRIVER=$$(PARTITION_PIN_DRIVER) \
	  ABSTRACT_DIR=$$($(1)_VIEWS_DIR) \
	  $$($(1)_FLOW) OPENROAD_EXE=$$(PNR_EXE) CORNERS=$$$$corner \
	    RUN_SCRIPT=$$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner run \
	    || exit 1; \
	done

$$($(1)_RESULTS)/6_final.odb:
	$$(MAKE) -f $$(firstword $$(MAKEFILE_LIST)) $(1)-final
endef

$(eval $(call part_rules,kde_partition,kde_engine))
$(eval $(call part_rules,kde_deep_partition,kde_deep_engine))
