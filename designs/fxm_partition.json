{
  "top": "fxm_partition",
  "files": [
    "rtl/fxm_pkg.sv",
    "rtl/fxm_sync.sv",
    "rtl/fxm_clock_gate.sv",
    "rtl/fxm_lockup.sv",
    "rtl/fxm_sram_64x256.sv",
    "rtl/fxm_client_rx.sv",
    "rtl/fxm_transcoder.sv",
    "rtl/fxm_gmp_buffer.sv",
    "rtl/fxm_gmp_mapper.sv",
    "rtl/fxm_gearbox.sv",
    "rtl/fxm_frame_builder.sv",
    "rtl/fxm_interleaver.sv",
    "rtl/fxm_lane_tx.sv",
    "rtl/fxm_ring_node.sv",
    "rtl/fxm_mbist.sv",
    "rtl/fxm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fxm_tb",
    "files": [
      "rtl/fxm_reset_sync.sv",
      "rtl/fxm_clock_mux.sv",
      "rtl/fxm_mf_counter.sv",
      "rtl/fxm_lane_switch.sv",
      "rtl/fxm_ring_master.sv",
      "rtl/fxm_test_clocks.sv",
      "rtl/fxm_top.sv",
      "model/fxm_model.sv",
      "tb/fxm_fault_pkg.sv",
      "tb/fxm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=odu +seed=2",
      "+test=burst +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_core_gid +seed=11",
      "+test=reset_ring +seed=5",
      "+test=reset_test +seed=6",
      "+test=switch +seed=7",
      "+test=bist +seed=8",
      "+test=enable +seed=9",
      "+test=shift +seed=10",
      "+test=odu_stop +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fxm_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/partition/config.mk", "sdc": ["constraints/partition_func.sdc"]},
  "goal": {"figure": "bench_lane_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
