run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,instances,commit,date
003-shard-spine-budget,mmp_shard,placed,-0.2851,-66.7953,0.0404,,,26772,104989,111503,,
003-shard-spine-budget,mmp_shard,placed,-0.2267,-29.7581,0.0413,,,26776,105371,111861,,
004-shard-repair-settings,mmp_shard,placed,-0.3314,-19.7234,0.0267,,,24756,94790,100891,,
004-shard-repair-settings,mmp_shard,placed,-0.0073,-0.0141,0.0260,,,24878,95778,101879,,
005-shard-core-size,mmp_shard,placed,-0.0076,-0.0076,0.0296,,,24787,94626,101140,,
011-top-placed,mmp_top,placed,-0.2714,-37.5984,,,,15803,44991,,,
011-top-placed,mmp_top,placed,-0.2533,-1.4324,,,,15803,44991,67736,,
011-top-placed,mmp_top,placed,-0.1651,-0.4809,0.0180,,,15669,45466,66589,,
012-top-scan-enable-budget,mmp_top,placed,0.0561,0.0000,0.0182,,,,45466,66658,,
020-scan-first-stitch,mmp_shard,placed,,,,,,,,,,
101-shard-clock-tree,mmp_shard,cts,,,-0.0177,,,,,,,
102-shard-routing,mmp_shard,routed,0.0137,0.0000,0.0116,0,0,,,,,
103-shard-core-and-scan,mmp_shard,routed,0.0305,0.0000,0.0163,0,0,,,,,
104-shard-power-grid,mmp_shard,routed,0.0155,0.0000,0.0160,0,0,22950,93856,110380,,
200-top-clock-tree,mmp_top,cts,,,,,,,,,,
201-top-routed,mmp_top,routed,-0.2430,,0.0120,few edges,0,,,,,
202-top-rerouted,mmp_top,routed,0.0006,0.0000,0.0101,few edges,0,,57595,346533,,
601-top-first-signoff,mmp_top,signoff,0.0022,,0.0088,0,36,8529.5,48289,,6675a76,2026-12-22
603-top-signoff,mmp_top,signoff,0.0099,0.0000,0.0058,0,0,8622.5,48289,60861,7f7ee0d,2026-12-22
604-shard-signoff,mmp_shard,signoff,0.0170,0.0000,0.0155,0,0,15885.8,93838,112341,a062e7e,2026-12-23
605-top-grid-over-shards,mmp_top,signoff-checks,0.0012,0.0000,0.0056,6 edges at grt,,,,,674c824,2026-12-23
606-top-signoff,mmp_top,signoff,0.0012,0.0000,0.0056,0,0,8553.6,48289,60014,c302359,2026-12-23
608-release-top,mmp_top,release,0.0012,0.0000,0.0056,0,0,8553.6,48289,60014,aae8cbd,2026-12-23
608-release-shard,mmp_shard,release,0.0170,0.0000,0.0155,0,0,15885.8,93838,112341,2ec9eca,2026-12-23
610-clean-signoff,mmp_shard,signoff,0.0170,0.0000,0.0155,0,0,15885.8,93838,112341,4651d66,2026-12-23
610-clean-signoff,mmp_top,signoff,0.0012,0.0000,0.0056,0,0,8553.6,48289,60014,4651d66,2026-12-23
615-release-1.1,mmp_shard,release,0.0170,0.0000,0.0155,0,0,15885.8,93838,112341,09417f9,2026-12-23
615-release-1.1,mmp_top,release,0.0012,0.0000,0.0056,0,0,8553.6,48289,60014,a562076,2026-12-23
618-release-1.1-shift-gates,mmp_shard,release,0.0170,0.0000,0.0155,0,0,15885.8,93838,112341,00c477c,2026-12-24
618-release-1.1-shift-gates,mmp_top,release,0.0012,0.0000,0.0056,0,0,8553.6,48289,60014,00c477c,2026-12-24
621-spares-and-margins,mmp_top,slack,-0.1639,-6.4780,,,,,,,ffb5ad3,2026-12-24
622-release-1.2-layouts,mmp_shard,signoff,0.0226,0.0000,0.0149,0,0,16044.0,93838,113578,ffb5ad3,2026-12-24
622-release-1.2-layouts,mmp_top,slack,-0.1053,-2.8290,0.0050,,,,,,ffb5ad3,2026-12-24
623-release-1.2-closure,mmp_shard,slack,0.0144,0.0000,0.0155,,,16138.3,,,9f3a74d,2026-12-25
623-release-1.2-closure,mmp_top,slack,0.0052,0.0000,0.0040,,,8372.6,,,9f3a74d,2026-12-25
623-release-1.2-closure,mmp_top,slack,0.0116,0.0000,-0.0003,,,,,,,2026-12-25
624-release-1.2-signoff,mmp_shard,release,0.0144,0.0000,0.0155,0,0,16138.3,95649,115334,9ece731,2026-12-25
624-release-1.2-signoff,mmp_top,release,0.0052,0.0000,0.0040,0,0,8372.6,48275,57785,9ece731,2026-12-25
625-shard-clock-fit,mmp_top,signoff,0.0266,0.0000,0.0067,0,0,8695.5,48275,60451,5d213a6,2026-12-25
