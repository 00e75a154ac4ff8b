{
  "top": "tpf",
  "files": [
    "rtl/tpf_pkg.sv",
    "rtl/tpf.sv",
    "rtl/tpf_clock_gate.sv",
    "rtl/tpf_clock_mux.sv",
    "rtl/tpf_config.sv",
    "rtl/tpf_config_ahb.sv",
    "rtl/tpf_config_handshake.sv",
    "rtl/tpf_counters.sv",
    "rtl/tpf_crossing_reset.sv",
    "rtl/tpf_history_packer.sv",
    "rtl/tpf_index_backing.sv",
    "rtl/tpf_ingress_fifo.sv",
    "rtl/tpf_md_scheduler.sv",
    "rtl/tpf_metadata_cache.sv",
    "rtl/tpf_replay_catch_up.sv",
    "rtl/tpf_replay_engine.sv",
    "rtl/tpf_replay_line.sv",
    "rtl/tpf_replay_port.sv",
    "rtl/tpf_replay_stream.sv",
    "rtl/tpf_reset_sync.sv",
    "rtl/tpf_rf_128x64.sv",
    "rtl/tpf_sampler.sv",
    "rtl/tpf_sampler_update_queue.sv",
    "rtl/tpf_sram_2048x39.sv",
    "rtl/tpf_sram_256x128.sv",
    "rtl/tpf_sram_256x34.sv",
    "rtl/tpf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_mesh",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mesh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpf_tb",
    "files": [
      "model/tpf_model_pkg.sv",
      "model/tpf_model.sv",
      "tb/tpf_tb_ahb.sv",
      "tb/tpf_tb_mesh.sv",
      "tb/tpf_tb_controller.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=index_swap",
      "+test=md_miss",
      "+test=yield",
      "+test=wrap",
      "+test=streams",
      "+test=interleaved",
      "+test=registers",
      "+test=resets",
      "+test=slots",
      "+test=chains"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpf_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
