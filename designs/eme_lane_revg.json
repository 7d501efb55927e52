{
  "top": "eme_lane",
  "files": [
    "rtl/eme_pkg.sv",
    "rtl/eme_clock_gate.sv",
    "rtl/eme_sram_256x64.sv",
    "rtl/eme_regfile_64x64.sv",
    "build/revg/rtl/eme_sample_ingest.sv",
    "rtl/eme_moment_store.sv",
    "rtl/eme_drift_adapter.sv",
    "rtl/eme_update_channel.sv",
    "build/revg/rtl/eme_label_intake.sv",
    "build/revg/rtl/eme_record_path.sv",
    "rtl/eme_round_sequence.sv",
    "rtl/eme_model_port.sv",
    "rtl/eme_lane_status.sv",
    "rtl/eme_chain_node.sv",
    "build/revg/rtl/eme_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.2987,
      "target_ns": 1.2987
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eme_tb",
    "files": [
      "rtl/eme_sync.sv",
      "build/revg/rtl/eme_reset_control.sv",
      "rtl/eme_async_fifo.sv",
      "build/revg/rtl/eme_state_receive.sv",
      "build/revg/rtl/eme_state_transmit.sv",
      "build/revg/rtl/eme_packet_decoder.sv",
      "rtl/eme_round_control.sv",
      "build/revg/rtl/eme_sample_control.sv",
      "rtl/eme_return_collector.sv",
      "rtl/eme_top_counters.sv",
      "build/revg/rtl/eme_top.sv",
      "build/revg/tb/eme_tb_pkg.sv",
      "build/revg/tb/eme_tb.sv"
    ],
    "inc": [
      "build/revg/tb"
    ],
    "data": [
      "tests/cases/update_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=swaps",
      "+test=hazards",
      "+test=resets",
      "+test=reset_reads +latency=12 +seed=2",
      "+test=stream",
      "+test=slots +latency=2 +seed=2",
      "+test=recovery",
      "+test=swap_merge",
      "+test=pair_forward",
      "+test=group_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eme_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
