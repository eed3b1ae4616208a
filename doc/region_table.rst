Clock regions
=============

.. Written by scripts/region_table.py under make reports. Do not edit.

The table gives the clock insertion, skew and enable slack of each clock region of the whole block, from flat timing of the routed top with every lane's routed netlist and parasitics (netlist ``build/rxbuf/final.v``, parasitics ``build/reports/extract/rxbuf.spef``), run top-route-11 and lane-route-9 (commit f43fb92), rebuilt bit for bit in a clean checkout of commit fb538ae.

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
     - 504.3
     - 513.0
     - 8.7
     - 33.2
     - 40.8
     - 335.1
     - 341.6
     - 6.5
     - 16.0
     - 23.6
     - 243.4
     - 166.5
     - 133.4
     - 80.2
   * - L1
     - u_lane1/u_clock_gate.u_icg
     - 1449
     - 0
     - 509.1
     - 517.9
     - 8.8
     - 30.4
     - 36.1
     - 339.5
     - 346.0
     - 6.5
     - 16.0
     - 26.2
     - 243.4
     - 166.5
     - 133.4
     - 80.2
   * - L2
     - u_lane2/u_clock_gate.u_icg
     - 1449
     - 0
     - 495.5
     - 504.2
     - 8.8
     - 28.8
     - 36.6
     - 328.5
     - 335.0
     - 6.5
     - 16.0
     - 27.5
     - 230.6
     - 166.5
     - 133.4
     - 80.2
   * - L3
     - u_lane3/u_clock_gate.u_icg
     - 1449
     - 0
     - 494.7
     - 503.5
     - 8.8
     - 35.7
     - 21.1
     - 327.9
     - 334.4
     - 6.5
     - 16.0
     - 17.8
     - 165.6
     - 166.5
     - 133.4
     - 80.2
   * - B0
     - u_bank_group0.u_gate.u_icg
     - 361
     - 4
     - 499.5
     - 514.2
     - 14.7
     - 47.9
     - 32.1
     - 326.2
     - 334.6
     - 8.4
     - 37.4
     - 19.5
     - 161.9
     - 161.2
     - 159.5
     - 89.3
   * - B1
     - u_bank_group1.u_gate.u_icg
     - 361
     - 4
     - 500.0
     - 516.1
     - 16.2
     - 40.8
     - 55.3
     - 328.4
     - 337.6
     - 9.2
     - 30.8
     - 36.7
     - 151.8
     - 163.0
     - 156.8
     - 88.1
   * - B2
     - u_bank_group2.u_gate.u_icg
     - 361
     - 4
     - 484.6
     - 500.9
     - 16.2
     - 72.5
     - 27.5
     - 316.6
     - 324.2
     - 7.5
     - 53.7
     - 13.6
     - 168.4
     - 156.0
     - 155.0
     - 85.4
   * - B3
     - u_bank_group3.u_gate.u_icg
     - 361
     - 4
     - 490.1
     - 507.5
     - 17.4
     - 68.1
     - 31.7
     - 318.3
     - 333.8
     - 15.5
     - 50.6
     - 20.1
     - 209.0
     - 162.5
     - 162.3
     - 95.7
   * - ungated core_clk
     - none
     - 1088
     - 0
     - 485.0
     - 521.8
     - 36.9
     - 62.3
     - 39.0
     - 324.1
     - 349.9
     - 25.8
     - 41.3
     - 31.0
     -
     -
     -
     -
   * - fe_clk
     - none
     - 2900
     - 0
     - 498.8
     - 525.2
     - 26.4
     - 14.2
     - 15.3
     - 332.1
     - 352.1
     - 20.0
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
     - 484.6
     - 525.2
     - 40.6
     - 72.5
     - 55.3
     - 316.6
     - 352.1
     - 35.5
     - 53.7
     - 36.7
     -
     -
     -
     -

Of the 8328 core_clk flops, 7240 (86.9%) sit behind a regional gate, and 16 of the 16 SRAMs do.

This page is written by ``scripts/region_table.py`` when you run ``make reports``, so change the script rather than the page.
