{
  "top": "l15_icache",
  "files": [
    "rtl/l15_icache_pkg.sv",
    "rtl/axi_read_master.sv",
    "rtl/bank_arbiter.sv",
    "rtl/binv_queue.sv",
    "rtl/cache_bank.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/data_sram.sv",
    "rtl/invalidate_control.sv",
    "rtl/l15_icache.sv",
    "rtl/miss_unit.sv",
    "rtl/request_queue.sv",
    "rtl/reset_pipeline.sv",
    "rtl/return_buffer.sv",
    "rtl/return_crossbar.sv",
    "rtl/ring_node.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "l15_icache_tb",
    "files": [
      "model/l15_icache_model.sv",
      "tb/core_model.sv",
      "tb/l2_slave.sv",
      "tb/ring_monitor.sv",
      "tb/l15_icache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=ring_reset",
      "+test=inv_all",
      "+test=axi_error",
      "+test=parity",
      "+test=binv_hold",
      "+test=grant_epoch",
      "+test=shift",
      "+test=binv_backlog,control_pairs,set_contention,reset_ar"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/l15_icache_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/l15_icache_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
