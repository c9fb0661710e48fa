{
  "top": "dws",
  "files": [
    "rtl/dws_pkg.sv",
    "rtl/dws.sv",
    "rtl/dws_buffer.sv",
    "rtl/dws_cfg_port.sv",
    "rtl/dws_chunk_table.sv",
    "rtl/dws_clock_gate.sv",
    "rtl/dws_ecc_dec.sv",
    "rtl/dws_ecc_enc.sv",
    "rtl/dws_egress.sv",
    "rtl/dws_hash.sv",
    "rtl/dws_ingress.sv",
    "rtl/dws_join.sv",
    "rtl/dws_mbist.sv",
    "rtl/dws_regs.sv",
    "rtl/dws_req_arb.sv",
    "rtl/dws_reset_ctrl.sv",
    "rtl/dws_reset_sync.sv",
    "rtl/dws_rf_64x64.sv",
    "rtl/dws_slicer.sv",
    "rtl/dws_sram_128x64.sv",
    "rtl/dws_sync.sv",
    "rtl/dws_tap.sv",
    "rtl/dws_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dws_tb",
    "files": [
      "tb/dws_bench_pkg.sv",
      "tb/dws_ref_model.sv",
      "tb/dws_cfg_host.sv",
      "tb/dws_home_model.sv",
      "tb/dws_in_driver.sv",
      "tb/dws_tap_host.sv",
      "tb/dws_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=quarter",
      "+test=idle",
      "+test=latency",
      "+test=conflict",
      "+test=retry",
      "+test=reset",
      "+test=regs",
      "+test=mbist",
      "+test=mbist_fault +stuck_macro=u_buffer.gen_bank[1].gen_slice[3].u_sram:5:6,u_buffer.gen_bank[1].gen_slice[1].u_sram:17,u_join.gen_rf[2].u_rf:40 +expect_fail=402800",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/dws_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dws_func.sdc",
      "constraints/dws_shift.sdc",
      "constraints/dws_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
