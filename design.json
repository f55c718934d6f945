{
  "top": "tulip_fbc",
  "files": [
    "rtl/tulip_fbc_pkg.sv",
    "rtl/tulip_clock_gate.sv",
    "rtl/tulip_reset_sync.sv",
    "rtl/tulip_sync.sv",
    "rtl/tulip_sram_256x128.sv",
    "rtl/tulip_sram_256x32.sv",
    "rtl/tulip_regfile_128x64.sv",
    "rtl/tulip_cmp_fifo.sv",
    "rtl/tulip_ring_node.sv",
    "rtl/tulip_config_sync.sv",
    "rtl/tulip_pred_lane.sv",
    "rtl/tulip_line_buffer.sv",
    "rtl/tulip_allocator.sv",
    "rtl/tulip_enc_input.sv",
    "rtl/tulip_enc_coder.sv",
    "rtl/tulip_enc_budget.sv",
    "rtl/tulip_enc_escape.sv",
    "rtl/tulip_enc_merge.sv",
    "rtl/tulip_enc_packer.sv",
    "rtl/tulip_enc_words.sv",
    "rtl/tulip_encoder.sv",
    "rtl/tulip_dec_input.sv",
    "rtl/tulip_dec_parser.sv",
    "rtl/tulip_dec_fields.sv",
    "rtl/tulip_residual_decoder.sv",
    "rtl/tulip_dec_reconstruct.sv",
    "rtl/tulip_dec_output.sv",
    "rtl/tulip_decoder.sv",
    "rtl/tulip_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tulip_fbc_tb",
    "files": [
      "tb/tulip_tb_pkg.sv",
      "tb/tulip_ring_agent.sv",
      "tb/tulip_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ratios +seed=1",
      "+test=ratios +seed=2",
      "+test=starved",
      "+test=short +seed=3",
      "+test=directed",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=1",
      "+test=markers",
      "+test=split_config",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tulip_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tulip_fbc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
