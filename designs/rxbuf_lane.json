{
  "top": "rxbuf_lane",
  "files": [
    "rtl/rxbuf_sync.v",
    "rtl/rxbuf_clock_gate.v",
    "rtl/rxbuf_ring_node.v",
    "rtl/rxbuf_lane_input.v",
    "rtl/rxbuf_async_fifo.v",
    "rtl/rxbuf_mark_reader.v",
    "rtl/rxbuf_compressor.v",
    "rtl/rxbuf_expander.v",
    "rtl/rxbuf_skip_request.v",
    "rtl/rxbuf_lane_registers.v",
    "rtl/rxbuf_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "fe_clk",
      "period_ns": 4.0691,
      "target_ns": 4.0691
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
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxbuf_lane_tb",
    "files": [
      "tb/rxbuf_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=capture",
      "+test=decisions",
      "+test=prb_errors",
      "+test=counter_clear",
      "+test=ring +seed=2",
      "+test=readback +seed=3",
      "+test=core_reset",
      "+test=fe_reset",
      "+test=ring_reset +seed=4",
      "+test=overflow",
      "+test=end_order,gate",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxbuf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxbuf_lane.tcl",
    "sdc": [
      "constraints/rxbuf_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Vallenar-RXBUF requirements"
    ]
  }
}
