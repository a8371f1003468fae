{
  "top": "ferrite_mvt",
  "files": [
    "rtl/ferrite_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/prefix_adder.sv",
    "rtl/booth_tree.sv",
    "rtl/multiply_accumulate.sv",
    "rtl/normalizer.sv",
    "rtl/radix4_divider.sv",
    "rtl/centroid_divider.sv",
    "rtl/gain_multiplier.sv",
    "rtl/hit_capture.sv",
    "rtl/time_base.sv",
    "rtl/chan_record.sv",
    "rtl/event_builder.sv",
    "rtl/acq_stop_ctrl.sv",
    "rtl/rec_fifo.sv",
    "rtl/dispatcher.sv",
    "rtl/fit_lane.sv",
    "rtl/event_combiner.sv",
    "rtl/out_framer.sv",
    "rtl/out_fifo.sv",
    "rtl/link_tx.sv",
    "rtl/apb_regs.sv",
    "rtl/table_access.sv",
    "rtl/clk_rst_ctrl.sv",
    "rtl/ferrite_mvt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "acq_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "link_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "apb_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ferrite_tb",
    "files": [
      "model/ferrite_model.sv",
      "tb/ferrite_tb_pkg.sv",
      "tb/ferrite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=domain_reset",
      "+test=chip_reset",
      "+test=overflow",
      "+test=tables",
      "+test=time_sync",
      "+test=link",
      "+test=fit_accuracy",
      "+test=crossing",
      "+test=channel_mask",
      "+test=stop_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ferrite_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}