{
  "top": "mmp_top",
  "files": [
    "rtl/common/bist_march.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/common/sram_1r1w_64x64.sv",
    "rtl/common/sram_1rw_256x128.sv",
    "rtl/common/sram_1rw_256x32.sv",
    "rtl/common/sram_1rw_64x256.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/shard/mmp_shard.sv",
    "rtl/shard/shard_bist_ctrl.sv",
    "rtl/shard/shard_class_lookup.sv",
    "rtl/shard/shard_config.sv",
    "rtl/shard/shard_counter_bank.sv",
    "rtl/shard/shard_drain.sv",
    "rtl/shard/shard_fence_engine.sv",
    "rtl/shard/shard_fill_ingress.sv",
    "rtl/shard/shard_firm_fifo.sv",
    "rtl/shard/shard_lane_switch.sv",
    "rtl/shard/shard_level_update.sv",
    "rtl/shard/shard_party_lane.sv",
    "rtl/shard/shard_party_result.sv",
    "rtl/shard/shard_verdict.sv",
    "rtl/top/firm_bank.sv",
    "rtl/top/firm_crossbar.sv",
    "rtl/top/firm_input_buffer.sv",
    "rtl/top/firm_membership.sv",
    "rtl/top/firm_round_robin.sv",
    "rtl/top/firm_trip_queue.sv",
    "rtl/top/mmp_tap.sv",
    "rtl/top/mmp_top.sv",
    "rtl/top/top_axi_slave.sv",
    "rtl/top/top_bist_ctrl.sv",
    "rtl/top/top_cfg_bridge.sv",
    "rtl/top/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmp_tb",
    "files": [
      "rtl/models/fakeram7_256x32.v",
      "rtl/models/fakeram7_64x256.v",
      "rtl/models/fakeram_256x128.v",
      "rtl/models/fakeregfile_128x64.v",
      "rtl/models/fakeregfile_64x64.v",
      "tb/mmp_ref.sv",
      "tb/mmp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=conflicts",
      "+test=trips",
      "+test=fence",
      "+test=axi",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +bist_fault=u_macro",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=murphi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mmp_ref.sv",
  "macros": [
    "mmp_shard",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mmp_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}