{
  "top": "newburgh_chip",
  "files": [
    "rtl/rfp_pkg.sv",
    "rtl/rfp_sync.sv",
    "rtl/rfp_reset_sync.sv",
    "rtl/rfp_clock_gate.sv",
    "rtl/rfp_clock_mux.sv",
    "rtl/rfp_clock_buffer.sv",
    "rtl/rfp_sram.sv",
    "rtl/rfp_async_fifo.sv",
    "rtl/rfp_input_unit.sv",
    "rtl/rfp_spi_slave.sv",
    "rtl/rfp_revision.sv",
    "rtl/rfp_registers.sv",
    "rtl/rfp_bist_controller.sv",
    "rtl/rfp_formatter.sv",
    "rtl/rfp_issue.sv",
    "rtl/rfp_update.sv",
    "rtl/rfp_segment_close.sv",
    "rtl/rfp_bank_band.sv",
    "rtl/newburgh_core.sv",
    "rtl/rfp_pad_input.sv",
    "rtl/rfp_pad_output.sv",
    "rtl/rfp_pad_supply.sv",
    "rtl/newburgh_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "in_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "newburgh_tb",
    "files": [
      "tb/rfp_model_pkg.sv",
      "tb/newburgh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=quarter_rate",
      "+test=jumps,calibration",
      "+test=noise",
      "+test=frames,last_beat",
      "+test=resets,calibration_resets",
      "+test=bist,bist_pipeline_reset,bist_reset",
      "+test=registers,setting_at_commit",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counters,clear_on_read"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rfp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
