# ----------------------------------------------------------------------------
# kde_deep_partition.toml : sign-off configuration of the deep-bank partition
# ----------------------------------------------------------------------------
include  = "signoff/kde_deep_partition.limits.toml"
design   = "designs/kde_deep_partition.json"
patience = 2

[files]
synth = "build/kde_deep_partition/synth/synth.v"
def   = "build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.def"
gds   = "build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/kde_deep_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kde_deep_partition.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, so the top's
# other macros need their simulation models here.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name  = "rx_phy"
lef   = "views/rx_phy/rx_phy.lef"
lib   = { slow = "views/rx_phy/rx_phy_slow.lib", typical = "views/rx_phy/rx_phy_typ.lib", fast = "views/rx_phy/rx_phy_fast.lib" }
model = ["tb/kde_tb_pkg.sv", "views/rx_phy/rx_phy_model.sv"]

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
# Port budgets
# ============================================================================
# The partition owns 30% of each crossing of its edge, the top the other 70%.
[[timing.port]]
name       = "*"
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ============================================================================
# Inserted logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are inserted after the floorplan"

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
