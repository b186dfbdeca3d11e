# ----------------------------------------------------------------------------
# kde_deep_partition.toml : sign-off configuration of the deep-bank partition
# ----------------------------------------------------------------------------
include  = ["signoff/kde_deep_partition.limits.toml", "signoff/kde_deep_partition.common.toml"]
design   = "designs/kde_deep_partition.json"
patience = 2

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
# Each fault must make one of the project's own checks fail on the
# derivative. Those that damage a copy of the layout run only with --release.
[[fault]]
name    = "bank_address_reset"
patch   = "tests/faults/bank_address_reset.patch"
command = "make sram-sources SRAM_LEVELS=kde_deep_partition"
says    = "write pins reach addr_q["

[[fault]]
name    = "output_detour"
build   = "python3 tests/faults/plant.py spef-net build/parasitics/kde_deep_partition out_valid 1000"
command = "make flat-timing PART=deep"
says    = "FAIL  flat timing func slow"
release = true
needs   = ["build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.v",
           "build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.def",
           "build/kde_deep_engine/results/ihp-sg13g2/kde_deep_engine/base/6_final.v",
           "build/kde_deep_engine/results/ihp-sg13g2/kde_deep_engine/base/6_final.def",
           "build/parasitics/kde_deep_partition/slow_1p08V_125C.spef", "build/parasitics/kde_deep_partition/fast_1p32V_m40C.spef",
           "build/parasitics/kde_deep_engine/slow_1p08V_125C.spef", "build/parasitics/kde_deep_engine/fast_1p32V_m40C.spef"]

[[fault]]
name    = "scan_net_open"
build   = "python3 tests/faults/plant.py verilog-open-pin build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.v 'u_track_accumulator.sum_q[9]$_DFFE_PN0P_' SCD"
command = "make scan-shift PART=deep"
says    = "SCAN FAIL"
release = true
needs   = ["build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.v",
           "build/kde_deep_engine/results/ihp-sg13g2/kde_deep_engine/base/6_final.v"]

[[fault]]
name    = "output_pin_south"
build   = "python3 tests/faults/plant.py def-pin build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/3_place.def out_valid 262.56 0.36"
command = "make kde_deep_partition-check"
says    = "out_valid on south at 262.6"
release = true
needs   = ["build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/3_place.def",
           "build/kde_deep_partition/synth/synth.v"]

[[fault]]
name    = "spare_input_untied"
build   = "python3 tests/faults/plant.py odb-open-pin build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.odb spare_lanes_0_4 A"
command = "make spare-check SPARE_LEVELS=kde_deep_partition PART=deep"
says    = "spare_lanes_0_4/A untied"
release = true
needs   = ["build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.odb"]
