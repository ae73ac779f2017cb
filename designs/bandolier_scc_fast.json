{
  "top": "bandolier_scc",
  "files": [
    "rtl/bandolier_builder.sv",
    "rtl/bandolier_builder_palette.sv",
    "rtl/bandolier_builder_snapshot.sv",
    "rtl/bandolier_decoder.sv",
    "rtl/bandolier_dequantizer.sv",
    "rtl/bandolier_dispatch.sv",
    "rtl/bandolier_dispatch_fifo.sv",
    "rtl/bandolier_dispatch_unit_check.sv",
    "rtl/bandolier_engine.sv",
    "rtl/bandolier_engine_walker.sv",
    "rtl/bandolier_input_stage.sv",
    "rtl/bandolier_issue.sv",
    "rtl/bandolier_lanes.sv",
    "rtl/bandolier_output.sv",
    "rtl/bandolier_passthrough.sv",
    "rtl/bandolier_regfile_64x64.sv",
    "rtl/bandolier_registers.sv",
    "rtl/bandolier_reset_sync.sv",
    "rtl/bandolier_residual_fifo.sv",
    "rtl/bandolier_scc.sv",
    "rtl/bandolier_scoreboard.sv",
    "rtl/bandolier_sram_256x128.sv",
    "rtl/bandolier_sram_256x32.sv",
    "rtl/bandolier_transposer.sv",
    "rtl/bandolier_window.sv",
    "rtl/bandolier_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bandolier_tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeram7_256x32.sv",
      "models/fakeregfile_64x64.sv",
      "tb/bandolier_model.sv",
      "tb/bandolier_stimulus.sv",
      "tb/bandolier_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=palette +seed=1",
      "+test=wpp +seed=2",
      "+test=ibc +seed=3",
      "+test=writeback +seed=5",
      "+test=errors +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=window +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=13",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bandolier_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_fast.sdc"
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
