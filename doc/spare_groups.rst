Spare groups
============

.. Written by scripts/spare_table.py under make spare-table. Do not edit.

Each group holds 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI21xp5, OAI21xp5, AOI22xp5, XOR2xp5, BUFx4, SDFHx1, TIELOx1, TIEHIx1, all RVT, named ``spare_<group>_<cell>_<index>`` (``spare_3_NAND2xp5_1``). Its inputs are on ``spare_<group>_tie_lo``, driven by its TIELOx1, except the flop's clock pin, which is on the clock net given. In the lane the names carry the instance's prefix (``u_lane2/spare_3_INVx2_0``). The location is the centre of the group's cells in the level's own coordinates; the place is the module of the nearest register, and the region the gate or clock above the flop's clock net. The groups are those of layouts spare-lane-1 and spare-top-4, rebuilt in the clean run signoff-clean-5 of commit 2ddb087. The last column names the cells that release 2.2 uses; the group's other cells are still tied and open.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - x (um)
     - y (um)
     - place
     - registers within reach
     - flop clock net
     - clock region
     - clock wire to nearest register (um)
     - used
   * - rxbuf_lane
     - 0
     - 14.93
     - 8.51
     - ``u_ring_node``
     - 457
     - ``clknet_leaf_1_ring_clk``
     - ``ring_clk``
     - 0.35
     - -
   * - rxbuf_lane
     - 1
     - 42.20
     - 8.64
     - ``u_fifo``
     - 802
     - ``clknet_leaf_9_fe_clk``
     - ``fe_clk``
     - 0.26
     - -
   * - rxbuf_lane
     - 2
     - 70.66
     - 8.37
     - ``u_fifo``
     - 815
     - ``clknet_leaf_30_fe_clk``
     - ``fe_clk``
     - 0.41
     - -
   * - rxbuf_lane
     - 3
     - 98.82
     - 8.78
     - ``u_fifo``
     - 727
     - ``clknet_leaf_59_fe_clk``
     - ``fe_clk``
     - 0.37
     - -
   * - rxbuf_lane
     - 4
     - 127.14
     - 8.37
     - ``u_compressor``
     - 731
     - ``clknet_leaf_61__02358_``
     - ``u_clock_gate.u_icg``
     - 0.50
     - -
   * - rxbuf_lane
     - 5
     - 155.49
     - 8.37
     - ``u_compressor``
     - 479
     - ``clknet_leaf_93__02358_``
     - ``u_clock_gate.u_icg``
     - 0.43
     - -
   * - rxbuf
     - 0
     - 41.23
     - 108.67
     - ``u_bank_group0``
     - 55
     - ``clknet_leaf_0__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 11.95
     - -
   * - rxbuf
     - 1
     - 66.07
     - 28.75
     - ``u_bank_group0``
     - 8
     - ``clknet_leaf_7__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 5.79
     - -
   * - rxbuf
     - 2
     - 83.83
     - 111.38
     - ``u_bank_group0``
     - 143
     - ``clknet_leaf_4__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 3.78
     - -
   * - rxbuf
     - 3
     - 126.22
     - 106.25
     - ``u_bank_group0``
     - 120
     - ``clknet_leaf_13__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 7.66
     - -
   * - rxbuf
     - 4
     - 146.18
     - 113.27
     - ``u_bank_group0``
     - 129
     - ``clknet_leaf_15__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 0.28
     - -
   * - rxbuf
     - 5
     - 155.06
     - 30.91
     - ``u_bank_group0``
     - 8
     - ``clknet_leaf_10__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 4.06
     - -
   * - rxbuf
     - 6
     - 188.78
     - 105.57
     - ``u_bank_group0``
     - 209
     - ``clknet_leaf_20__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 4.35
     - -
   * - rxbuf
     - 7
     - 191.24
     - 113.81
     - ``u_bank_group0``
     - 236
     - ``clknet_leaf_20__07353_``
     - ``u_bank_group0.u_gate.u_icg``
     - 2.20
     - ``spare_7_NAND2xp5_0``
   * - rxbuf
     - 8
     - 236.22
     - 111.24
     - ``u_calendar``
     - 551
     - ``clknet_leaf_8_core_clk_leaf_1_clk``
     - ``core_clk``
     - 0.32
     - -
   * - rxbuf
     - 9
     - 241.25
     - 111.24
     - ``u_calendar``
     - 550
     - ``clknet_leaf_10_core_clk_leaf_1_clk``
     - ``core_clk``
     - 0.26
     - ``spare_9_BUFx4_0``, ``spare_9_NAND2xp5_0``, ``spare_9_NAND2xp5_1``, ``spare_9_NOR2xp33_0``, ``spare_9_NOR2xp33_1``, ``spare_9_OAI21xp5_0``
   * - rxbuf
     - 10
     - 244.11
     - 28.75
     - ``u_bank_group1``
     - 8
     - ``clknet_leaf_4__07352_``
     - ``u_bank_group1.u_gate.u_icg``
     - 7.04
     - -
   * - rxbuf
     - 11
     - 281.26
     - 106.25
     - ``u_bank_group1``
     - 246
     - ``clknet_leaf_20_core_clk_leaf_1_clk``
     - ``core_clk``
     - 11.72
     - -
   * - rxbuf
     - 12
     - 308.91
     - 105.70
     - ``u_bank_group1``
     - 140
     - ``clknet_leaf_24_core_clk_leaf_1_clk``
     - ``core_clk``
     - 8.11
     - -
   * - rxbuf
     - 13
     - 333.10
     - 31.32
     - ``u_bank_group1``
     - 8
     - ``clknet_leaf_20__07352_``
     - ``u_bank_group1.u_gate.u_icg``
     - 3.05
     - -
   * - rxbuf
     - 14
     - 348.76
     - 111.24
     - ``u_bank_group1``
     - 144
     - ``clknet_leaf_16__07352_``
     - ``u_bank_group1.u_gate.u_icg``
     - 1.96
     - -
   * - rxbuf
     - 15
     - 388.72
     - 105.57
     - ``u_bank_group2``
     - 81
     - ``clknet_leaf_0__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 9.52
     - -
   * - rxbuf
     - 16
     - 422.14
     - 31.18
     - ``u_bank_group2``
     - 8
     - ``clknet_leaf_6__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 6.95
     - -
   * - rxbuf
     - 17
     - 428.73
     - 108.67
     - ``u_bank_group2``
     - 147
     - ``clknet_leaf_4__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 2.82
     - -
   * - rxbuf
     - 18
     - 436.43
     - 105.70
     - ``u_bank_group2``
     - 152
     - ``clknet_leaf_4__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 4.06
     - -
   * - rxbuf
     - 19
     - 476.25
     - 108.67
     - ``u_bank_group2``
     - 92
     - ``clknet_leaf_9__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 6.92
     - -
   * - rxbuf
     - 20
     - 511.14
     - 36.45
     - ``u_bank_group2``
     - 8
     - ``clknet_leaf_15__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 1.49
     - -
   * - rxbuf
     - 21
     - 518.75
     - 108.67
     - ``u_bank_group2``
     - 155
     - ``clknet_leaf_12__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 4.66
     - -
   * - rxbuf
     - 22
     - 526.26
     - 108.67
     - ``u_bank_group2``
     - 142
     - ``clknet_leaf_14__07351_``
     - ``u_bank_group2.u_gate.u_icg``
     - 5.41
     - -
   * - rxbuf
     - 23
     - 563.71
     - 105.57
     - ``u_bank_group3``
     - 114
     - ``clknet_leaf_0_core_clk_leaf_3_clk``
     - ``core_clk``
     - 10.51
     - -
   * - rxbuf
     - 24
     - 600.18
     - 28.62
     - ``u_bank_group3``
     - 8
     - ``clknet_leaf_7__07350_``
     - ``u_bank_group3.u_gate.u_icg``
     - 3.83
     - -
   * - rxbuf
     - 25
     - 603.77
     - 111.24
     - ``u_bank_group3``
     - 160
     - ``clknet_leaf_5__07350_``
     - ``u_bank_group3.u_gate.u_icg``
     - 3.30
     - -
   * - rxbuf
     - 26
     - 643.73
     - 106.25
     - ``u_bank_group3``
     - 86
     - ``clknet_leaf_10__07350_``
     - ``u_bank_group3.u_gate.u_icg``
     - 8.54
     - -
   * - rxbuf
     - 27
     - 686.23
     - 111.24
     - ``u_bank_group3``
     - 128
     - ``clknet_leaf_1_core_clk_leaf_3_clk``
     - ``core_clk``
     - 11.05
     - -
   * - rxbuf
     - 28
     - 689.17
     - 33.62
     - ``u_bank_group3``
     - 8
     - ``clknet_leaf_15__07350_``
     - ``u_bank_group3.u_gate.u_icg``
     - 1.97
     - -
   * - rxbuf
     - 29
     - 718.77
     - 108.67
     - ``u_bank_group3``
     - 63
     - ``clknet_leaf_17__07350_``
     - ``u_bank_group3.u_gate.u_icg``
     - 10.11
     - -
