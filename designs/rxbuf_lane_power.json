{
  "top": "rxbuf_lane",
  "files": [
    "build/r40/source/rtl/rxbuf_sync.v",
    "build/r40/source/rtl/rxbuf_clock_gate.v",
    "build/r40/source/rtl/rxbuf_ring_node.v",
    "build/r40/source/rtl/rxbuf_lane_input.v",
    "build/r40/source/rtl/rxbuf_async_fifo.v",
    "build/r40/source/rtl/rxbuf_mark_reader.v",
    "build/r40/source/rtl/rxbuf_compressor.v",
    "build/r40/source/rtl/rxbuf_expander.v",
    "build/r40/source/rtl/rxbuf_skip_request.v",
    "build/r40/source/rtl/rxbuf_lane_registers.v",
    "build/r40/source/rtl/rxbuf_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/r40/source/tb/rxbuf_lane_tb.sv"
    ],
    "inc": [
      "build/r40/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=capture",
      "+test=decisions",
      "+test=prb_errors",
      "+test=counter_clear",
      "+test=ring,hops +seed=2",
      "+test=readback +seed=3",
      "+test=core_reset,reset_after_write",
      "+test=fe_reset",
      "+test=ring_reset,ring_reset_window +seed=4",
      "+test=overflow,gate",
      "+test=end_order +period_ns=0.9412",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r40/source/model/rxbuf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxbuf_lane_power.tcl",
    "sdc": [
      "constraints/grade/rxbuf_lane_func.sdc"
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
