Clock regions
=============

.. Written by scripts/region_table.py under make reports. Do not edit.

The table gives the clock insertion, skew and enable slack of each clock region of the whole block, from flat timing of the routed top with every lane's routed netlist and parasitics (netlist ``build/rxbuf_1200mhz/final.v``, parasitics ``build/rxbuf_1200mhz/final.spef``), run grade-eco-5 and lane-eco-1 in a clean checkout of commit fb538ae.

Insertion is the late arrival at every flop and SRAM clock pin, at SS with 5% OCV and at FF, and the late skew of a row is the spread of those arrivals. Pair skew is taken over the worst path into each register of the row from a register of the same clock. Setup pair skew is the launch's late arrival less the capture's early arrival, and hold pair skew is the capture's late arrival less the launch's early arrival. Both have the common-path pessimism of the path removed and are positive where they cost slack. Every insertion must stay within its limit and every skew within its own, row by row. The gate-to-leaf latency of a gated row is the latest late arrival at its pins less the late arrival at its gate's clock pin: every picosecond of it comes off the enable's setup slack.

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - flops
     - SRAMs
     - SS insertion min (ps)
     - SS insertion max (ps)
     - SS late skew (ps)
     - SS pair setup skew (ps)
     - SS pair hold skew (ps)
     - FF insertion min (ps)
     - FF insertion max (ps)
     - FF late skew (ps)
     - FF pair setup skew (ps)
     - FF pair hold skew (ps)
     - enable setup slack at SS (ps)
     - enable hold slack at FF (ps)
     - SS gate-to-leaf latency (ps)
     - FF gate-to-leaf latency (ps)
   * - L0
     - u_lane0/u_clock_gate.u_icg
     - 1449
     - 0
     - 505.9
     - 514.7
     - 8.8
     - 33.5
     - 40.7
     - 336.5
     - 343.0
     - 6.5
     - 16.1
     - 23.3
     - 138.8
     - 166.5
     - 133.4
     - 80.2
   * - L1
     - u_lane1/u_clock_gate.u_icg
     - 1449
     - 0
     - 510.4
     - 519.2
     - 8.7
     - 31.2
     - 36.0
     - 340.5
     - 347.0
     - 6.5
     - 16.1
     - 26.2
     - 138.8
     - 166.5
     - 133.4
     - 80.2
   * - L2
     - u_lane2/u_clock_gate.u_icg
     - 1449
     - 0
     - 496.6
     - 505.4
     - 8.8
     - 28.8
     - 36.6
     - 329.5
     - 336.0
     - 6.5
     - 16.1
     - 26.7
     - 128.6
     - 166.5
     - 133.4
     - 80.2
   * - L3
     - u_lane3/u_clock_gate.u_icg
     - 1449
     - 0
     - 495.9
     - 504.6
     - 8.8
     - 36.0
     - 20.9
     - 328.8
     - 335.3
     - 6.5
     - 16.1
     - 17.7
     - 57.4
     - 166.5
     - 133.4
     - 80.2
   * - B0
     - u_bank_group0.u_gate.u_icg
     - 361
     - 4
     - 501.2
     - 516.0
     - 14.8
     - 46.1
     - 32.7
     - 327.6
     - 336.0
     - 8.4
     - 37.0
     - 19.8
     - 83.1
     - 156.9
     - 159.7
     - 89.3
   * - B1
     - u_bank_group1.u_gate.u_icg
     - 361
     - 4
     - 501.3
     - 518.0
     - 16.6
     - 40.7
     - 55.6
     - 329.7
     - 339.0
     - 9.4
     - 30.7
     - 36.9
     - 63.7
     - 162.7
     - 157.3
     - 88.4
   * - B2
     - u_bank_group2.u_gate.u_icg
     - 361
     - 4
     - 485.8
     - 502.0
     - 16.3
     - 72.7
     - 27.5
     - 317.6
     - 325.1
     - 7.5
     - 53.8
     - 13.6
     - 66.6
     - 155.9
     - 155.0
     - 85.4
   * - B3
     - u_bank_group3.u_gate.u_icg
     - 361
     - 4
     - 491.3
     - 508.6
     - 17.3
     - 68.1
     - 31.7
     - 319.2
     - 334.7
     - 15.6
     - 50.6
     - 20.1
     - 61.7
     - 162.6
     - 162.3
     - 95.7
   * - ungated core_clk
     - none
     - 1088
     - 0
     - 486.1
     - 523.1
     - 37.0
     - 62.2
     - 38.7
     - 325.0
     - 350.9
     - 25.9
     - 41.4
     - 30.6
     -
     -
     -
     -
   * - fe_clk
     - none
     - 2900
     - 0
     - 498.7
     - 525.3
     - 26.6
     - 14.2
     - 15.3
     - 332.1
     - 352.3
     - 20.1
     - 9.0
     - 9.3
     -
     -
     -
     -
   * - all core_clk and fe_clk
     -
     - 11228
     - 16
     - 485.8
     - 525.3
     - 39.6
     - 72.7
     - 55.6
     - 317.6
     - 352.3
     - 34.7
     - 53.8
     - 36.9
     -
     -
     -
     -

Of the 8328 core_clk flops, 7240 (86.9%) sit behind a regional gate, and 16 of the 16 SRAMs do.

This page is written by ``scripts/region_table.py`` when you run ``make reports``, so change the script rather than the page.
