Clock regions
=============

.. Written by scripts/region_table.py under make reports. Do not edit.

The table gives the clock insertion, skew and enable slack of each clock region of the whole block, from flat timing of the routed top with every lane's routed netlist and parasitics (netlist ``build/rxbuf_spare/final.v``, parasitics ``build/rxbuf_spare/final.spef``), run layouts spare-top-4 and spare-lane-1 in a clean checkout of commit a74a7b8 (run signoff-clean-4).

Insertion is the late arrival at every flop and SRAM clock pin, at SS with 5% OCV and at FF, and the late skew of a row is the spread of those arrivals. Pair skew is taken over the worst path into each register of the row from a register of the same clock. Setup pair skew is the launch's late arrival less the capture's early arrival, and hold pair skew is the capture's late arrival less the launch's early arrival. Both have the common-path pessimism of the path removed and are positive where they cost slack. Every insertion must stay within its limit and every skew within its own, row by row. The gate-to-leaf latency of a gated row is the latest late arrival at its pins less the late arrival at its gate's clock pin: every picosecond of it comes off the enable's setup slack.

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - flops
     - spare flops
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
     - 1451
     - 2
     - 0
     - 505.8
     - 514.5
     - 8.8
     - 33.5
     - 40.7
     - 336.4
     - 342.9
     - 6.5
     - 16.1
     - 22.4
     - 138.8
     - 166.5
     - 133.4
     - 80.2
   * - L1
     - u_lane1/u_clock_gate.u_icg
     - 1451
     - 2
     - 0
     - 510.3
     - 519.1
     - 8.8
     - 31.2
     - 36.0
     - 340.4
     - 346.9
     - 6.5
     - 16.1
     - 26.2
     - 138.8
     - 166.5
     - 133.4
     - 80.2
   * - L2
     - u_lane2/u_clock_gate.u_icg
     - 1451
     - 2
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
     - 1451
     - 2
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
     - 11.2
     - 57.5
     - 166.5
     - 133.4
     - 80.2
   * - B0
     - u_bank_group0.u_gate.u_icg
     - 369
     - 8
     - 4
     - 501.6
     - 515.9
     - 14.3
     - 46.1
     - 32.7
     - 327.5
     - 335.9
     - 8.4
     - 37.0
     - 18.7
     - 83.0
     - 157.0
     - 159.7
     - 89.3
   * - B1
     - u_bank_group1.u_gate.u_icg
     - 364
     - 3
     - 4
     - 501.7
     - 517.8
     - 16.1
     - 40.7
     - 54.0
     - 329.6
     - 338.9
     - 9.4
     - 30.7
     - 35.9
     - 63.7
     - 162.7
     - 157.3
     - 88.4
   * - B2
     - u_bank_group2.u_gate.u_icg
     - 369
     - 8
     - 4
     - 486.6
     - 502.0
     - 15.4
     - 72.5
     - 27.0
     - 317.6
     - 325.1
     - 7.5
     - 53.6
     - 13.6
     - 66.5
     - 155.9
     - 155.0
     - 85.4
   * - B3
     - u_bank_group3.u_gate.u_icg
     - 366
     - 5
     - 4
     - 491.3
     - 508.6
     - 17.3
     - 68.0
     - 33.2
     - 319.2
     - 335.2
     - 16.1
     - 50.6
     - 21.1
     - 61.9
     - 162.6
     - 162.3
     - 96.2
   * - ungated core_clk
     - none
     - 1094
     - 6
     - 0
     - 486.1
     - 525.1
     - 39.0
     - 58.9
     - 39.3
     - 325.0
     - 352.4
     - 27.4
     - 40.4
     - 30.6
     -
     -
     -
     -
   * - fe_clk
     - none
     - 2912
     - 12
     - 0
     - 498.8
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
     - 11278
     - 50
     - 16
     - 486.1
     - 525.3
     - 39.2
     - 72.5
     - 54.0
     - 317.6
     - 352.4
     - 34.8
     - 53.6
     - 35.9
     -
     -
     -
     -

Of the 8366 core_clk flops, 7272 (86.9%) sit behind a regional gate, and 16 of the 16 SRAMs do.

The flops include 50 spare flops, 38 of them on core_clk and 32 of those behind a regional gate. Without the spare flops, 7240 of the 8328 core_clk flops (86.9%) sit behind a regional gate. The table leaves out the spare flops of clocks that have no row (4 on ring_clk).

This page is written by ``scripts/region_table.py`` when you run ``make reports``, so change the script rather than the page.
