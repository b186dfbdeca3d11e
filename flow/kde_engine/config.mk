# ----------------------------------------------------------------------------
# config.mk : layout settings of the likelihood engine strip
# ----------------------------------------------------------------------------

LEVEL_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR      := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR     := $(abspath $(LEVEL_DIR)/../..)
PDK_ROOT        ?= /opt/pdk
SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PHY_DIR          = $(PROJECT_DIR)/views/rx_phy
export PARTITION_MASTER ?= kde_partition
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/$(PARTITION_MASTER)/results/ihp-sg13g2/$(PARTITION_MASTER)/base/views
PARTITION_GDS   ?= $(PARTITION_VIEWS)/../6_final.gds

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = kde_engine
export PLATFORM            = ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/kde_engine/synth/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/kde_engine.func.sdc

export FIFO_MASTER          = RM_IHPSG13_2P_256x32_c2_bm_bist
export MAP_MASTER           = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(FIFO_MASTER).lef $(SRAM_DIR)/lef/$(MAP_MASTER).lef \
                              $(PHY_DIR)/rx_phy.lef $(PARTITION_VIEWS)/$(PARTITION_MASTER).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(FIFO_MASTER).gds $(SRAM_DIR)/gds/$(MAP_MASTER).gds \
                              $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(FIFO_MASTER)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(MAP_MASTER)_slow_1p08V_125C.lib \
                              $(PHY_DIR)/rx_phy_slow.lib $(PARTITION_VIEWS)/$(PARTITION_MASTER)_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(FIFO_MASTER)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(MAP_MASTER)_fast_1p32V_m55C.lib \
                              $(PHY_DIR)/rx_phy_fast.lib $(PARTITION_VIEWS)/$(PARTITION_MASTER)_fast.lib
export CORNERS              = slow fast

# The PHY's layout comes from the mixed-signal team, so the merge leaves
# it empty, as it does the SRAMs' placeholder cells.
override export GDS_ALLOW_EMPTY = RM_IHPSG13_.P_BITKIT_.*|rx_phy

export OR_SEED              = 7
export NUM_CORES           ?= 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PHY_RING             = 40
export PARTITION_CHANNEL    = 20
export CHANNEL_TRACK_PITCH  = 0.42
export CHANNEL_FILL         = 0.6
export MAP_GAP              = 60
export DISPATCH_BAND        = 300
export CORE_MARGIN          = 2.0
export MACRO_PLACE_HALO     = 5 5

export PRE_FLOORPLAN_TCL    = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_replace.tcl
export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL          = $(COMMON_DIR)/rows.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL         = $(LEVEL_DIR)/supply.tcl
export FEED_LENGTH          = 20

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's logic fills a small part of the strip, so the density target
# stays well above its average to keep the logic in the top region.
export PLACE_DENSITY                 = 0.60

# The timing-driven placement's buffers stay virtual. Kept, they split each
# broadcast bit into a branch for every partition before the channel
# repeaters are placed, and the channel then carries four copies of the bus.
export GPL_KEEP_OVERFLOW             = 0
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/post_global_place.tcl
export SCAN_CHAINS                   = phy_clk 16 1 sc_clk 17 1 core_clk 18 6

# Core reset synchronizer beside core_rst_n
export PIN_CELLS_TCL                 = $(LEVEL_DIR)/pin_cells.tcl
export RESET_SYNC_BESIDE_PIN         = core_rst_n:u_core_reset_sync*

# Spare cells, by cluster: name, register names and clock domains
export SPARE_CLUSTERS                = fifo_control:u_hit_fifo:phy_clk,core_clk dispatcher:u_dispatch:core_clk \
                                       register_port:u_regport_sc,u_regport_core:sc_clk,core_clk \
                                       ranker:u_ranker:core_clk result_queue:u_result_queue:core_clk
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

# Bus repeaters in the north and south channels, after the spares and chains
export CHANNEL_REPEATER_TCL          = $(LEVEL_DIR)/repeaters.tcl
export CHANNEL_BUSES                 = out_* bc_*
export CHANNEL_REPEATER              = sg13g2_buf_8
export CHANNEL_REPEATER_PITCH        = 850

# The register port's port buffers and res_ready's with its gates stand
# beside their pins
export PORT_BUFFER_TCL               = $(LEVEL_DIR)/port_buffers.tcl
export PIN_BUFFERED_PORTS            = cfg_* res_ready
export PIN_CONE_PORTS                = res_ready
export PIN_CONE_DEPTH                = 4
export PIN_CONE_FANOUT               = 8

export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_V                   = Metal2 Metal4
export IO_PLACER_H                   = Metal3
export PLACE_PINS_ARGS               = -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# With the spare flops among its sinks, the tree builder kept the top to one
# family of buffers, 22% later. Given every size, it then strung delay chains
# of drive-1 cells on 150 to 310 um wires up and down the channels, which
# sign-off's extraction put 0.1 to 0.25 ns away from its estimate. The list
# holds the kit's buffers and inverters of drive 4 and up. CTS_ARGS replaces
# the cluster size and buffer distance, so they are repeated as flags.
export CTS_CELLS                = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
                                  -sink_clustering_size 8 -max_skew 0.10 -buf_list {$(CTS_CELLS)}
export PRE_CTS_TCL              = $(COMMON_DIR)/pre_cts.tcl
export CLOCK_RC_TCL             = $(LEVEL_DIR)/clock_rc.tcl

export SKIP_CTS_REPAIR_TIMING   = 1

# The partitions hang on a trunk of equal branches in the south channel,
# tapped from the tree where their registers, by the insertion delay of the
# partition's slow extraction, meet the middle of the top's registers
# (specification, section 10). PARTITION_PIN_DRIVER comes from the flow's
# make rules, since the partition's insertion is taken with it. The PHY's
# clock mux is held through the tree, so it is not copied. The base top's
# tree of 17 levels puts its registers 1.46 to 1.56 ns after the port, 0.55 ns
# earlier than the partitions' registers behind a trunk tapped at the port,
# and each root delay buffer adds about 0.1 ns, so up to eight are allowed.
export LEVEL_PRE_CTS_TCL         = $(LEVEL_DIR)/pre_cts.tcl
export PARTITIONS                = u_electron u_pion u_kaon u_proton
export PARTITION_CLOCK           = core_clk
export PARTITION_CLOCK_PORT      = core_clk
export PARTITION_CLOCK_PIN       = clk
export PARTITION_CLOCK_NET       = partition_clock
export PARTITION_INSERTION       = $(PARTITION_VIEWS)/$(PARTITION_MASTER)_slow.insertion
export PARTITION_TRUNK_CELL      = sg13g2_buf_16
export PARTITION_TRUNK_DEPTH     = 20
export PARTITION_TAP_CELLS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PARTITION_TAP_TRIALS      = 6
export PARTITION_CLOCK_TOLERANCE = 0.03
export PARTITION_ALIGN_CELL      = sg13g2_buf_16
export PARTITION_ALIGN_LIMIT     = 8
export PHY_CLOCK_MUX             = u_phy_clock_mux.u_cell

# A buffer beside each clock pin after the tree, for the timing views
export CLOCK_PIN_BUFFERED_PORTS = core_clk sc_clk
export CLOCK_PIN_BUFFER         = sg13g2_buf_16
export POST_CTS_TCL             = $(LEVEL_DIR)/post_cts.tcl
export LEVEL_SDC                = $(SDC_FILE)
export SHIFT_SDC                = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).shift.sdc

# Hold into the SRAMs and from the scan ports needs the extra margin, since
# sign-off's extraction puts some clock pins later than the flow's estimate
export HOLD_SLACK_MARGIN        = 0.2

# Timing repair keeps the port buffers that sign-off asks for
export SKIP_BUFFER_REMOVAL      = 1

# Repairs aim under the data-path slew bound, since the slow corner's
# extraction can still read above the router's estimate. At 15% the top's
# drive-1 slew buffers on the register port's read data came within 3 ps of
# the bound at 8.000 ns.
export SLEW_MARGIN              = 25

# From global routing on, the router prices wire with values fitted to
# sign-off's extraction. Placement keeps the kit's.
export LAYER_RC_TCL             = $(LEVEL_DIR)/layer_rc.tcl

# Antenna diodes and repair at the partitions' inputs
export PRE_GLOBAL_ROUTE_TCL     = $(COMMON_DIR)/pre_global_route.tcl
export LEVEL_PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/diodes.tcl
export POST_DETAIL_ROUTE_TCL    = $(LEVEL_DIR)/antennas.tcl

export MIN_ROUTING_LAYER        = Metal2
export MAX_ROUTING_LAYER        = TopMetal1
export ROUTING_LAYER_ADJUSTMENT = 0.15
export PIN_LAYER_ADJUSTMENTS    = Metal2 0.3 Metal3 0.2

# Decap cells break Metal1 spacing next to some cells, so fill only
export FILL_CELLS               = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
