# ----------------------------------------------------------------------------
# config.mk : layout settings of the deep-bank partition
# ----------------------------------------------------------------------------

LEVEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR  := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
BASE_DIR    := $(PROJECT_DIR)/flow/kde_partition
PDK_ROOT    ?= /opt/pdk
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = kde_deep_partition
export PLATFORM            = ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/kde_deep_partition/synth/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/kde_deep_partition.func.sdc

export BANK_MASTER          = RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BANK_MASTER).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BANK_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(BANK_MASTER)_typ_1p20V_25C.lib
export CORNERS              = slow fast

export OR_SEED              = 7
export NUM_CORES           ?= 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Banks round the logic (pinwheel), or two columns of two: flat across a
# middle band (columns) or turned towards a middle spine (spine). At global
# route the pinwheel had the least overflow and wire of the three and the
# most setup slack.
export BANK_ARRANGEMENT    ?= pinwheel

export START_UTILIZATION    = 52
export CORE_SIZE_UTILIZATION_MIN = 51
export CORE_SIZE_UTILIZATION_MAX = 53
export CORE_MARGIN          = 2.0
export MACRO_PLACE_HALO     = 5 5
export BANK_MOUTH           = 15

export PRE_FLOORPLAN_TCL    = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_replace.tcl
export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL          = $(COMMON_DIR)/rows.tcl
export PDN_TCL              = $(BASE_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON        = 0.2
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/post_global_place.tcl

# Bank read capture and the clock gate beside their pins
export PIN_CELLS_TCL                 = $(BASE_DIR)/pin_cells.tcl
export BANK_CAPTURE_PATTERN          = bank_data_q*
# Halo and half the mouth in front of a bank's pin edge
export BANK_CAPTURE_DEPTH            = 12.5
export CLOCK_GATE_CELL               = u_clock_gate.u_cell
export CLOCK_GATE_CLOCK_PORT         = clk
export CLOCK_GATE_ENABLE_PORT        = scan_en
export SCAN_CHAINS                   = core_clk 0 4

# Spare cells, by cluster: name, register names and clock domains
export SPARE_CLUSTERS                = lanes:g_lane:core_clk adder_tree:u_adder_tree:core_clk log_unit:u_log_unit:core_clk \
                                       accumulators:u_track_accumulator,u_photon_accumulator:core_clk \
                                       row_sequencer:u_row_sequencer:core_clk
export SPARE_FLOP                    = sg13g2_sdfrbpq_1
export SPARE_DIODE                   = sg13g2_antennanp
export SPARE_DIODES                  = 2
# Each cluster holds release 1.3's decode with room to spare, drive 2 where
# its nets gather from across the reach (specification, section 9.4)
export SPARE_MIX                     = sg13g2_nand2_1:6 sg13g2_nand2_2:3 sg13g2_nor2_2:6 sg13g2_mux2_1:1
export SPARE_ORDER                   = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                                       sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_a22oi_1 sg13g2_nand3_1 \
                                       sg13g2_nor3_1 sg13g2_inv_2 sg13g2_buf_4 sg13g2_sdfrbpq_1
export SPARE_STEP                    = 5
export SPARE_REACH                   = 200
export SPARE_SLACK                   = 50

export PRE_IO_PLACEMENT_TCL          = $(BASE_DIR)/pins.tcl
export IO_PLACER_V                   = Metal2 Metal4
export IO_PLACER_H                   = Metal3
export PLACE_PINS_ARGS               = -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# Tree cells, repair margins and routing layers as in the base partition
export CTS_CLUSTER_SIZE         = 8
export CTS_BUF_DISTANCE         = 100
export CTS_BUF_LIST             = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                                  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export PRE_CTS_TCL              = $(COMMON_DIR)/pre_cts.tcl
export CLOCK_RC_TCL             = $(LEVEL_DIR)/clock_rc.tcl
export SKIP_CTS_REPAIR_TIMING   = 1

# The banks are clocked ahead of their capture registers, by a branch of
# their own off the gated tree, as in the base partition
export LEVEL_PRE_CTS_TCL          = $(BASE_DIR)/pre_cts.tcl
export LEVEL_POST_CTS_TCL         = $(BASE_DIR)/bank_clock_lead.tcl
export BANK_CLOCK_NET             = bank_clock
export BANK_CLOCK_PIN             = A_CLK
export BANK_CLOCK_LEAD            = 0.45
export BANK_CLOCK_LEAD_TOLERANCE  = 0.08
export BANK_CLOCK_SHIFT_LIMIT     = 0.02
export BANK_CLOCK_CELL            = sg13g2_buf_16
export POST_CTS_TCL             = $(COMMON_DIR)/post_cts.tcl
export LEVEL_SDC                = $(SDC_FILE)

export HOLD_SLACK_MARGIN        = 0.15
export SETUP_SLACK_MARGIN       = 0.40
export SKIP_BUFFER_REMOVAL      = 1
export SLEW_MARGIN              = 15

# From global routing on, the router prices wire with values fitted to
# sign-off's extraction. Placement keeps the kit's.
export LAYER_RC_TCL             = $(LEVEL_DIR)/layer_rc.tcl
export PRE_GLOBAL_ROUTE_TCL     = $(COMMON_DIR)/pre_global_route.tcl

export MIN_ROUTING_LAYER        = Metal2
export MAX_ROUTING_LAYER        = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.15
export PIN_LAYER_ADJUSTMENTS    = Metal2 0.65 Metal3 0.5

# Decap cells break Metal1 spacing next to some cells, so fill only
export FILL_CELLS               = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
