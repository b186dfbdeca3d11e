# ----------------------------------------------------------------------------
# kde_partition.common.toml : partition settings shared by the busy and idle runs
# ----------------------------------------------------------------------------
[files]
synth = "build/kde_partition/synth/synth.v"
def   = "build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.def"
gds   = "build/kde_partition/results/ihp-sg13g2/kde_partition/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/kde_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kde_partition.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, so the top's
# other macros need their simulation models here.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name  = "rx_phy"
lef   = "views/rx_phy/rx_phy.lef"
lib   = { slow = "views/rx_phy/rx_phy_slow.lib", typical = "views/rx_phy/rx_phy_typ.lib", fast = "views/rx_phy/rx_phy_fast.lib" }
model = ["tb/kde_tb_pkg.sv", "views/rx_phy/rx_phy_model.sv"]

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
