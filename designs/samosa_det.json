{
  "top": "samosa_det",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/rstore_sram.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/tile/ssfe_tile.sv",
    "rtl/tile/tile_cancel.sv",
    "rtl/tile/tile_context.sv",
    "rtl/tile/tile_distance.sv",
    "rtl/tile/tile_metric.sv",
    "rtl/tile/tile_scale.sv",
    "rtl/tile/tile_slice.sv",
    "rtl/tile/tile_zigzag.sv",
    "rtl/top/issue_ctrl.sv",
    "rtl/top/leaf_bank.sv",
    "rtl/top/llr_output.sv",
    "rtl/top/reduction.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/rloader.sv",
    "rtl/top/rmat_input.sv",
    "rtl/top/rstore.sv",
    "rtl/top/samosa_det.sv",
    "rtl/top/vec_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "samosa_det_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/samosa_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=gaps +seed=2",
      "+test=one_group",
      "+test=slots",
      "+test=errors",
      "+test=numeric",
      "+test=registers +seed=3",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=leaf_reset",
      "+test=burst +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/samosa_det.py",
  "macros": [
    "fakeram_256x64",
    "ssfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/samosa_det.tcl",
    "sdc": [
      "constraints/samosa_det.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
