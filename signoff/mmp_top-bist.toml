include = ["signoff/mmp_top.toml"]
name = "mmp_top-bist"

# Each shard counts with its BIST power, the figure of the shard's BIST configuration
# (signoff/mmp_shard-bist.toml, 133.68 mW in the clean rebuild of run 610). A run's report of its own is
# read only from a whole run, so the figure is repeated here.
[power]
mode = "bist"
workload = "test=bist +tck_ns=20"
macro_mw.mmp_shard = 133.68
