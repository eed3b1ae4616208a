Clock regions
=============

Insertion, skew and the enable's slack of each clock region of the whole block, from flat timing of the routed top with every lane's routed netlist and parasitics (run top-route-8, commit 6cf1294). Insertion is the late arrival at every flop and SRAM clock pin, at SS with 5% OCV and at FF. The table is written by ``make reports`` (``scripts/region_table.py``) and copied here unchanged.

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - flops
     - SRAMs
     - SS insertion min (ps)
     - SS insertion max (ps)
     - SS skew (ps)
     - FF insertion min (ps)
     - FF insertion max (ps)
     - FF skew (ps)
     - enable setup slack at SS (ps)
     - enable hold slack at FF (ps)
   * - L0
     - u_lane0/u_clock_gate.u_icg
     - 1449
     - 0
     - 486.6
     - 492.0
     - 5.4
     - 317.4
     - 322.5
     - 5.1
     - 174.5
     - 145.9
   * - L1
     - u_lane1/u_clock_gate.u_icg
     - 1449
     - 0
     - 489.9
     - 495.3
     - 5.4
     - 320.4
     - 325.6
     - 5.1
     - 203.9
     - 145.9
   * - L2
     - u_lane2/u_clock_gate.u_icg
     - 1449
     - 0
     - 476.3
     - 481.7
     - 5.4
     - 309.7
     - 314.8
     - 5.1
     - 203.9
     - 145.9
   * - L3
     - u_lane3/u_clock_gate.u_icg
     - 1449
     - 0
     - 474.9
     - 480.3
     - 5.4
     - 308.3
     - 313.5
     - 5.1
     - 168.0
     - 145.9
   * - B0
     - u_bank_group0.u_gate.u_icg
     - 361
     - 4
     - 476.1
     - 495.6
     - 19.6
     - 309.0
     - 317.6
     - 8.6
     - 135.0
     - 153.8
   * - B1
     - u_bank_group1.u_gate.u_icg
     - 361
     - 4
     - 476.0
     - 500.0
     - 24.1
     - 310.7
     - 322.2
     - 11.5
     - 129.4
     - 169.6
   * - B2
     - u_bank_group2.u_gate.u_icg
     - 361
     - 4
     - 466.6
     - 483.0
     - 16.4
     - 300.9
     - 308.6
     - 7.7
     - 124.0
     - 168.1
   * - B3
     - u_bank_group3.u_gate.u_icg
     - 361
     - 4
     - 523.1
     - 546.8
     - 23.7
     - 332.7
     - 347.5
     - 14.8
     - 100.8
     - 203.9
   * - ungated core_clk
     - none
     - 1088
     - 0
     - 461.9
     - 494.5
     - 32.5
     - 305.4
     - 325.2
     - 19.9
     -
     -
   * - fe_clk
     - none
     - 2900
     - 0
     - 475.4
     - 495.7
     - 20.4
     - 310.1
     - 326.7
     - 16.6
     -
     -
   * - all core_clk and fe_clk
     -
     - 11228
     - 16
     - 461.9
     - 546.8
     - 84.9
     - 300.9
     - 347.5
     - 46.6
     -
     -
