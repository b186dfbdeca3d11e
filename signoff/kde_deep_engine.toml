# ----------------------------------------------------------------------------
# kde_deep_engine.toml : sign-off configuration of the deep-bank top
# ----------------------------------------------------------------------------
include  = ["signoff/kde_deep_engine.limits.toml", "signoff/kde_engine.common.toml"]
design   = "designs/kde_deep_engine.json"
patience = 4

[vars]
top       = "kde_deep_engine"
partition = "build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base"

[files]
synth = "build/kde_deep_engine/synth/synth.v"
def   = "build/kde_deep_engine/results/ihp-sg13g2/kde_deep_engine/base/6_final.def"
gds   = "build/kde_deep_engine/results/ihp-sg13g2/kde_deep_engine/base/6_final.gds"

# ============================================================================
# Partition
# ============================================================================
# The partition's views, from its own layout run, and its banks
[[macro]]
name = "kde_deep_partition"
lef  = "$partition/views/kde_deep_partition.lef"
gds  = "$partition/6_final.gds"
lib  = { slow = "$partition/views/kde_deep_partition_slow.lib", typical = "$partition/views/kde_deep_partition_typ.lib", fast = "$partition/views/kde_deep_partition_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# ============================================================================
# Planted faults
# ============================================================================
# Each fault must make one of the project's own checks fail on the
# derivative. Those that damage a copy of the layout run only with --release.
[[fault]]
name    = "queue_count_reset"
patch   = "tests/faults/queue_count_reset.patch"
command = "make xcheck PART=deep"
says    = "res_valid is x"

[[fault]]
name    = "fifo_address_reset"
patch   = "tests/faults/fifo_address_reset.patch"
command = "make sram-sources SRAM_LEVELS=kde_deep_engine"
says    = "write pins reach u_hit_fifo.wr_addr_q["

[[fault]]
name    = "case_depth_mismatch"
patch   = "tests/faults/case_depth_mismatch.patch"
command = "make gate-check PART=deep"
says    = "depth mismatch: case tests/cases/basic states 512-row banks"
