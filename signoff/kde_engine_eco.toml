# ----------------------------------------------------------------------------
# kde_engine_eco.toml : sign-off configuration of a metal-only change
# ----------------------------------------------------------------------------
# Used only when a change is made with make kde_engine-eco: the eco variant
# of the top against the routed top it started from. The RTL and its
# synthesis are the project's own, and carry the change.
include  = ["signoff/kde_engine.limits.toml", "signoff/kde_engine.common.toml"]
design   = "design.json"
patience = 4

# The start is the base variant unless -D start=FOLDER names another.
[vars]
start     = "build/kde_engine/results/ihp-sg13g2/kde_engine/base"
top       = "kde_engine"
partition = "build/kde_partition/results/ihp-sg13g2/kde_partition/base"

[files]
synth = "build/kde_engine/synth/synth.v"
def   = "build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def"
gds   = "build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.gds"

# ============================================================================
# Partition
# ============================================================================
# The partition's views, from its own layout run
[[macro]]
name = "kde_partition"
lef  = "$partition/views/kde_partition.lef"
gds  = "$partition/6_final.gds"
lib  = { slow = "$partition/views/kde_partition_slow.lib", typical = "$partition/views/kde_partition_typ.lib", fast = "$partition/views/kde_partition_fast.lib" }

# ============================================================================
# Metal-only change
# ============================================================================
# Every cell stays as placed in the start, spares and fill included. The
# change rewires nets on the signal layers, Metal1 to TopMetal1 and their
# vias, so only the supply layers above them are held unchanged.
[frozen]
start  = "$start/6_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "a metal-only change connects spare gates of the start's base layers"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ============================================================================
# Power
# ============================================================================
# The power run keeps sc_clk at its signed-off 50 ns from the start, and the
# window leaves out the table load.
[power]
workload = "test=workload +sc_ns=50"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ============================================================================
# Planted faults
# ============================================================================
# Each fault must make one of the project's own checks fail. Those that
# damage a copy of the layout run only with --release.
[[fault]]
name    = "queue_count_reset"
patch   = "tests/faults/queue_count_reset.patch"
command = "make xcheck"
says    = "res_valid is x"

[[fault]]
name    = "fifo_address_reset"
patch   = "tests/faults/fifo_address_reset.patch"
command = "make sram-sources"
says    = "write pins reach u_hit_fifo.wr_addr_q["

[[fault]]
name    = "clock_leaf_detour"
build   = "python3 tests/faults/plant.py spef-net build/parasitics/kde_engine clknet_leaf_9_core_clk 20"
command = "make clock-spread"
says    = "FAIL  core_clk spread over 0.20 ns at slow"
release = true
needs   = ["build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.v",
           "build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.def",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.v",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def",
           "build/parasitics/kde_partition/slow_1p08V_125C.spef", "build/parasitics/kde_partition/fast_1p32V_m40C.spef",
           "build/parasitics/kde_engine/slow_1p08V_125C.spef", "build/parasitics/kde_engine/fast_1p32V_m40C.spef"]

[[fault]]
name    = "strap_off_track"
build   = "python3 tests/faults/plant.py def-stripe build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def VDD TopMetal2 12 1000 318.78 1060 318.78"
command = "make tm2-spacing"
says    = "TM2.bR: 1 pairs under 5.0 um"
release = true
needs   = ["build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def"]

[[fault]]
name    = "analog_feed_narrow"
build   = "python3 tests/faults/plant.py def-width build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def VDDA TopMetal2 1"
command = "make flat-timing phy-report"
says    = "PHY interface: VDDA drop"
release = true
needs   = ["build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.v",
           "build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.def",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.v",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def",
           "build/parasitics/kde_partition/slow_1p08V_125C.spef", "build/parasitics/kde_partition/fast_1p32V_m40C.spef",
           "build/parasitics/kde_engine/slow_1p08V_125C.spef", "build/parasitics/kde_engine/fast_1p32V_m40C.spef"]

[[fault]]
name    = "buffer_in_ring"
build   = "python3 tests/faults/plant.py def-component build/kde_engine/results/ihp-sg13g2/kde_engine/base/3_place.def 'u_capture.word_valid_q$_DFF_PN0_' 520.8 525.42"
command = "make kde_engine-check"
says    = "no cell in the PHY and its 40 um ring (1 found)"
release = true
needs   = ["build/kde_partition/results/ihp-sg13g2/kde_partition/base/3_place.def",
           "build/kde_partition/synth/synth.v",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/base/3_place.def"]

[[fault]]
name    = "wire_through_ring"
build   = "python3 tests/faults/plant.py def-wire build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def core_rst_n Metal3 500 700 560 700"
command = "make ring-routes"
says    = "FAIL  wire shapes of other nets in the PHY and its 40 um ring below TopMetal2: 1"
release = true
needs   = ["build/kde_partition/results/ihp-sg13g2/kde_partition/base/views/kde_partition.lef",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def"]

# A logic register moved into the PHY's ring, on a copy of the changed top.
# Synthesis keeps register names, so the name holds in every release.
[[fault]]
name    = "base_cell_moved"
build   = "python3 tests/faults/plant.py def-component build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def 'u_capture.word_valid_q$_DFF_PN0_' 520.8 525.42"
fails   = "frozen"
release = true
needs   = ["build/kde_engine/results/ihp-sg13g2/kde_engine/eco/6_final.def", "$start/6_final.def"]
