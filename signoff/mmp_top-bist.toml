include = ["signoff/mmp_top.toml"]
name = "mmp_top-bist"

[power]
mode = "bist"
workload = "test=bist +tck_ns=20"
