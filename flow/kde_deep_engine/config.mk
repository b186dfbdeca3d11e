# ----------------------------------------------------------------------------
# config.mk : layout settings of the deep-bank strip
# ----------------------------------------------------------------------------
# The derivative's top is the base's strip round four deep-bank partitions.
# Its outline follows from the partition's abstract, so the base top's
# scripts and settings serve it, with the names and wire values below.
export PARTITION_MASTER = kde_deep_partition

include $(dir $(lastword $(MAKEFILE_LIST)))../kde_engine/config.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = kde_deep_engine
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/kde_deep_engine/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/kde_deep_engine.func.sdc

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# Wire values fitted to the derivative's own layout and extraction
export CLOCK_RC_TCL        = $(PROJECT_DIR)/flow/kde_deep_engine/clock_rc.tcl
export LAYER_RC_TCL        = $(PROJECT_DIR)/flow/kde_deep_engine/layer_rc.tcl
