# ----------------------------------------------------------------------------
# config.mk : layout settings of the deep-bank strip
# ----------------------------------------------------------------------------
# The derivative's top is the base's strip round four deep-bank partitions.
# Its outline follows from the partition's abstract, so the base top's
# scripts and settings serve it, with the names below.
export PARTITION_MASTER = kde_deep_partition

include $(dir $(lastword $(MAKEFILE_LIST)))../kde_engine/config.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = kde_deep_engine
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/kde_deep_engine/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/kde_deep_engine.func.sdc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The core reset synchronizer stands beside core_rst_n, as global placement
# left it in the base strip
export PIN_CELLS_TCL         = $(LEVEL_DIR)/pin_cells.tcl
export RESET_SYNC_BESIDE_PIN = core_rst_n:u_core_reset_sync*
