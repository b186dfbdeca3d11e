# ----------------------------------------------------------------------------
# kde_engine.common.toml : top settings shared by both parts
# ----------------------------------------------------------------------------
# ============================================================================
# Modes
# ============================================================================
# Each part's own constraints
[[mode]]
name = "func"
sdc  = ["constraints/$top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/$top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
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
# Port budgets in shift mode
# ============================================================================
# The locked budgets hold in func. The tester keeps them in shift, and gives
# the scan ports 40% of the 40 ns shift period.
[[timing.port]]
name     = "res_ready"
modes    = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ============================================================================
# Ports and inserted logic
# ============================================================================
[[timing.analog_port]]
name   = ["lane_p", "lane_n"]
reason = "serial lanes run straight from the pads to the PHY's analog receivers"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are inserted after synthesis"

# The strip's width and height, recorded beside the locked strip_aspect
# goal, which gives their ratio
[[goal]]
figure = "width_um"
value  = "die_width_um"

[[goal]]
figure = "height_um"
value  = "die_height_um"

[[allow]]
what   = "constant_output"
names  = ["res_data[21]", "res_data[22]", "res_data[44]", "res_data[45]", "res_data[46]"]
reason = "T[r0] and the margin are 21 bits wide, zero-extended into the result word's 24-bit and 23-bit fields"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_hit_fifo.wr_gray_q", "u_hit_fifo.commit_gray_q", "u_capture.dropped_gray_q"]
stages = 3
reason = "Gray-coded FIFO pointers and drop count change one bit a step; three stages so a pointer torn by the other side's reset arrives after its in-reset flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport_sc.request_q", "u_regport_core.acknowledge_q", "u_regport_core.rx_enable_q"]
reason = "levels of the register port's four-phase handshake, and the PHY enable, which changes only between runs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hit_fifo.wr_running_q", "u_hit_fifo.rd_running_q", "u_regport_core.running_q"]
reason = "each domain's in-reset flag, cleared by its own reset, reaches the other domain through a synchronizer and clears state there synchronously"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_sc.request_addr_q", "u_regport_sc.request_we_q", "u_regport_sc.request_wdata_q"]
reason = "request fields have no reset, are held by the four-phase handshake until the next request is taken and are used only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_core.response_rdata_q", "u_regport_core.response_err_q"]
reason = "response fields are held until the request falls and are captured only when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rst_n", "sc_rst_n"]
modes  = ["func"]
reason = "each reset port reaches only its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "phy_rst_n", "sc_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives each domain's reset from its port"
