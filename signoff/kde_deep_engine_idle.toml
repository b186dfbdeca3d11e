# ----------------------------------------------------------------------------
# kde_deep_engine_idle.toml : idle power of the deep-bank top
# ----------------------------------------------------------------------------
include  = ["signoff/kde_deep_engine.limits.toml", "signoff/kde_engine.common.toml"]
design   = "designs/kde_deep_engine.json"
patience = 4

[vars]
top       = "kde_deep_engine"
partition = "build/kde_deep_partition/results/ihp-sg13g2/kde_deep_partition/base"
idle_run  = "build/signoff/kde_deep_partition_idle"

[files]
synth = "build/kde_deep_engine/synth/synth.v"
def   = "build/kde_deep_engine/results/ihp-sg13g2/kde_deep_engine/base/6_final.def"
gds   = "build/kde_deep_engine/results/ihp-sg13g2/kde_deep_engine/base/6_final.gds"

# ============================================================================
# Partition
# ============================================================================
# The partition's views, from its own layout run, its idle power and its
# banks. The idle partition run must check lvs at least, because a report
# that read no GDS is passed over and the partition then counts at no power.
[[macro]]
name   = "kde_deep_partition"
lef    = "$partition/views/kde_deep_partition.lef"
gds    = "$partition/6_final.gds"
lib    = { slow = "$partition/views/kde_deep_partition_slow.lib", typical = "$partition/views/kde_deep_partition_typ.lib", fast = "$partition/views/kde_deep_partition_fast.lib" }
report = "$idle_run/report.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# ============================================================================
# Power
# ============================================================================
# The bench has no idle run, so the table load stands in for one, since the
# PHY sends no words and the run bit is off until the workload starts. The
# window opens at 20 us, well after reset and the depth read.
[power]
workload = "test=workload +sc_ns=50"
from_ns  = 20000
to_ns    = "workload_start_ns"
