{
  "top": "rxbuf",
  "files": [
    "build/r40/source/rtl/rxbuf_sync.v",
    "build/r40/source/rtl/rxbuf_clock_gate.v",
    "build/r40/source/rtl/rxbuf_clock_mux.v",
    "build/r40/source/rtl/rxbuf_sram.v",
    "build/r40/source/rtl/rxbuf_ring_node.v",
    "build/r40/source/rtl/rxbuf_lane_input.v",
    "build/r40/source/rtl/rxbuf_async_fifo.v",
    "build/r40/source/rtl/rxbuf_mark_reader.v",
    "build/r40/source/rtl/rxbuf_compressor.v",
    "build/r40/source/rtl/rxbuf_expander.v",
    "build/r40/source/rtl/rxbuf_skip_request.v",
    "build/r40/source/rtl/rxbuf_lane_registers.v",
    "build/r40/source/rtl/rxbuf_lane.v",
    "build/r40/source/rtl/rxbuf_grant_input.v",
    "build/r40/source/rtl/rxbuf_stream.v",
    "build/r40/source/rtl/rxbuf_calendar.v",
    "build/r40/source/rtl/rxbuf_top_registers.v",
    "build/r40/source/rtl/rxbuf_bank_arbiter.v",
    "build/r40/source/rtl/rxbuf_bank_group.v",
    "build/r40/source/rtl/rxbuf.v"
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
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
    "top": "rxbuf_tb",
    "files": [
      "build/r40/source/sim/fakeram7_256x256.v",
      "build/r40/source/model/rxbuf_model.sv",
      "build/r40/source/tb/rxbuf_tb.sv"
    ],
    "inc": [
      "build/r40/source/tb",
      "build/r40/source/model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=parked_follow,workload",
      "+test=grant_edges",
      "+test=cross_slot",
      "+test=back_to_back +seed=2",
      "+test=write_collision +seed=3",
      "+test=skips +seed=4",
      "+test=core_reset,ring_reset,hops,reset_after_last",
      "+test=fe_reset,prb_count_change +seed=5",
      "+test=counter_clear,ring_reset_window",
      "+test=lanes_out_of_step,parked_grant_ready +seed=6",
      "+test=compression,grants_held +seed=7",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r40/source/model/rxbuf_model.sv",
  "macros": [
    "fakeram7_256x256",
    "rxbuf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxbuf_power.tcl",
    "sdc": [
      "constraints/power/rxbuf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Vallenar-RXBUF requirements"
    ]
  }
}
