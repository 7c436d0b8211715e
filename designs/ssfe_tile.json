{
  "top": "ssfe_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/tile/ssfe_tile.sv",
    "rtl/tile/tile_cancel.sv",
    "rtl/tile/tile_context.sv",
    "rtl/tile/tile_distance.sv",
    "rtl/tile/tile_metric.sv",
    "rtl/tile/tile_scale.sv",
    "rtl/tile/tile_slice.sv",
    "rtl/tile/tile_zigzag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "ssfe_tile_tb",
    "files": [
      "tb/ssfe_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+case=tile_random +schedule=dense",
      "+case=tile_edges +schedule=dense",
      "+case=tile_random +schedule=phases +seed=11",
      "+case=tile_edges +schedule=phases +seed=12",
      "+case=tile_edges +schedule=reset +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/samosa_det.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssfe_tile.tcl",
    "sdc": [
      "constraints/ssfe_tile.sdc"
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
