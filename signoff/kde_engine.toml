# ----------------------------------------------------------------------------
# kde_engine.toml : sign-off configuration of the engine top
# ----------------------------------------------------------------------------
include  = ["signoff/kde_engine.limits.toml", "signoff/kde_engine.common.toml"]
design   = "design.json"
patience = 4

[vars]
top       = "kde_engine"
partition = "build/kde_partition/results/ihp-sg13g2/kde_partition/base"

[files]
synth = "build/kde_engine/synth/synth.v"
def   = "build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def"
gds   = "build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.gds"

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
name    = "gate_enable_widened"
patch   = "tests/faults/gate_enable_widened.patch"
command = "make gate-check"
says    = "[kde_tb.dut.u_ranker.u_info_watch]: info_clk ran at edge"

[[fault]]
name    = "clock_leaf_detour"
build   = "python3 tests/faults/plant.py spef-heaviest build/parasitics/kde_engine 'clknet_leaf_*_core_clk' 20"
command = "make clock-spread"
says    = "FAIL  core_clk spread over 0.20 ns at slow"
release = true
needs   = ["build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.v",
           "build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.def",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.v",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def",
           "build/parasitics/kde_partition/slow_1p08V_125C.spef", "build/parasitics/kde_partition/fast_1p32V_m40C.spef",
           "build/parasitics/kde_engine/slow_1p08V_125C.spef", "build/parasitics/kde_engine/fast_1p32V_m40C.spef"]

[[fault]]
name    = "strap_off_track"
build   = "python3 tests/faults/plant.py def-stripe build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def VDD TopMetal2 12 1000 318.78 1060 318.78"
command = "make tm2-spacing"
says    = "TM2.bR: 1 pairs under 5.0 um"
release = true
needs   = ["build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def"]

[[fault]]
name    = "analog_feed_narrow"
build   = "python3 tests/faults/plant.py def-width build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def VDDA TopMetal2 1"
command = "make flat-timing phy-report"
says    = "PHY interface: VDDA drop"
release = true
needs   = ["build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.v",
           "build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.def",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.v",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def",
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
build   = "python3 tests/faults/plant.py def-wire build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def core_rst_n Metal3 500 700 560 700"
command = "make ring-routes"
says    = "FAIL  wire shapes of other nets in the PHY and its 40 um ring below TopMetal2: 1"
release = true
needs   = ["build/kde_partition/results/ihp-sg13g2/kde_partition/base/views/kde_partition.lef",
           "build/kde_engine/results/ihp-sg13g2/kde_engine/base/6_final.def"]
