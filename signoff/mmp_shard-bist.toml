include = ["signoff/mmp_shard.toml"]
name = "mmp_shard-bist"

[power]
mode = "bist"
workload = "test=bist"
