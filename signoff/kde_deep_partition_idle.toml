# ----------------------------------------------------------------------------
# kde_deep_partition_idle.toml : idle power of the deep-bank partition
# ----------------------------------------------------------------------------
include  = ["signoff/kde_deep_partition.limits.toml", "signoff/kde_deep_partition.common.toml"]
design   = "designs/kde_deep_partition.json"
patience = 2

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
