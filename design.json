{
  "top": "pcon",
  "files": [
    "rtl/pcon_sync.sv",
    "rtl/pcon_clock_gate.sv",
    "rtl/pcon_reset_sync.sv",
    "rtl/pcon_audio.sv",
    "rtl/pcon_audio_builder.sv",
    "rtl/pcon_audio_cts.sv",
    "rtl/pcon_audio_measure.sv",
    "rtl/pcon_bch_parity.sv",
    "rtl/pcon_cdc_fifo.sv",
    "rtl/pcon_cfg_sync.sv",
    "rtl/pcon_frl_output.sv",
    "rtl/pcon_frl_packer.sv",
    "rtl/pcon_frl_pattern.sv",
    "rtl/pcon_frl_scheduler.sv",
    "rtl/pcon_ingress.sv",
    "rtl/pcon_ingress_lane.sv",
    "rtl/pcon_ingress_pixel.sv",
    "rtl/pcon_rate_buffer.sv",
    "rtl/pcon_regs.sv",
    "rtl/pcon_rs_encoder.sv",
    "rtl/pcon_sram_128x64.sv",
    "rtl/pcon_sram_256x128.sv",
    "rtl/pcon_sram_256x32.sv",
    "rtl/pcon_timing_regen.sv",
    "rtl/pcon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_link",
      "period_ns": 1.234568,
      "target_ns": 1.234568
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcon_tb",
    "files": [
      "tb/pcon_tb_pkg.sv",
      "tb/pcon_tb_pcs.sv",
      "tb/pcon_tb_east.sv",
      "tb/pcon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=video1080",
      "+test=idle",
      "+test=config",
      "+test=reset_link",
      "+test=reset_core",
      "+test=reset_idle",
      "+test=stops",
      "+test=ready_slip",
      "+test=low_rate",
      "+test=spread",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcon_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcon_func.sdc"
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
