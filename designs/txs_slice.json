{
  "top": "txs_slice",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/common/txs_sync.sv",
    "rtl/common/txs_reset_sync.sv",
    "rtl/common/txs_clock_gate.sv",
    "rtl/common/txs_march.sv",
    "rtl/common/txs_sram_256x128.sv",
    "rtl/common/txs_sram_128x64.sv",
    "rtl/common/txs_sram_64x256.sv",
    "rtl/slice/txs_config_port.sv",
    "rtl/slice/txs_engine.sv",
    "rtl/slice/txs_engine_group.sv",
    "rtl/slice/txs_free_arbiter.sv",
    "rtl/slice/txs_ingress_writer.sv",
    "rtl/slice/txs_max_tree.sv",
    "rtl/slice/txs_merge.sv",
    "rtl/slice/txs_payload_memory.sv",
    "rtl/slice/txs_payload_reader.sv",
    "rtl/slice/txs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txs_tb",
    "instance": "dut.u_slice3",
    "files": [
      "rtl/top/txs_ahb_slave.sv",
      "rtl/top/txs_control_queue.sv",
      "rtl/top/txs_credit_decoder.sv",
      "rtl/top/txs_descriptor_memory.sv",
      "rtl/top/txs_distributor.sv",
      "rtl/top/txs_egress_buffer.sv",
      "rtl/top/txs_framer.sv",
      "rtl/top/txs_free_report.sv",
      "rtl/top/txs_global_pick.sv",
      "rtl/top/txs_mbist_sequencer.sv",
      "rtl/top/txs_payload_chain.sv",
      "rtl/top/txs_register_core.sv",
      "rtl/top/txs_reset_control.sv",
      "rtl/top/txs_round_timer.sv",
      "rtl/top/txs_tap.sv",
      "rtl/top/txs_top.sv",
      "model/txs_ref_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_stream",
      "+test=slice_spread",
      "+test=paced_idle",
      "+test=alternate_ends",
      "+test=disable_overfill",
      "+test=one_slice",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=bist_tap",
      "+test=registers_ctrl"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txs_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/txs_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Hardware NIC Scheduler to Guarantee QoS on High Performance Servers (ISPA 2006)"
    ]
  }
}
