Release 2.1: spare groups for metal-only changes
================================================

Release 2.1 adds spare groups to the routed release 2.0 databases of both
levels: 6 groups to the lane (the release 1.1 lane as laid out, which release
2.0 signs off) and 30 to the grade's top (grade-eco-5). Every other cell keeps
its master, place and orientation, and the clock trees keep their cells.
This record follows the runs that decided it, failed ones too. Setup is at SS
with 5% OCV, hold at FF, both in ps. "Stage" figures come from the spare
stage's own timer session with the flow's constraints (which take the lanes'
view checks 10% late), "sign-off" figures from the sign-off command and "flat"
figures from the project's flat timing with all four routed lanes.

The stage
---------

``flow/spare.tcl`` (settings ``flow/spare_groups.tcl``) reads the routed 2.0
database, records every cell and every net's wires, takes out the fill and
finds the rows' gaps from the placed cells, halos and blockages. The lane's
groups are spread along its length at mid-height; the top's are sited by a
greedy cover of the placed registers. Each cell goes to the free site nearest
its group's centre, widest first. The inputs are tied to the group's own
TIELOx1, each flop's clock pin joins the nearest leaf net, the tie nets are
routed on M2 and M3, each leaf net that gained a flop is routed again whole,
the fill is laid again, and the stage checks that every 2.0 cell kept its
master and place and that no tie wire left M2 and M3. It takes 6 s for the
lane and 25 s for the top.

Runs
----

spare-lane-1 (commit 7cec85d)
   Six groups at x 14.9, 42.2, 70.7, 98.8, 127.1 and 155.5 um, y about
   8.5 um; every lane register within 16.42 um of a group (reach 25 um).
   The flops of groups 0 to 3 went to the ring_clk and fe_clk leaves beside
   them, and those of groups 4 and 5 to leaves below the lane's gate, since
   no other leaf lies within 12 um there. The lane's result did not change
   in any later run.

spare-top-1 (not committed), failed
   The cover, sited for 27.5 um, found 23 groups, and the stage stopped on
   connecting the first flop: ``ODB-0373 Attempt to connect iterm to
   dont_touch net clknet_leaf_7__07353_``. The grade's ECO had left every
   clock net marked do-not-touch. The stage now clears the mark for the
   connection alone and sets it again.

spare-top-2 (not committed)
   Sited for 22.5 um, to come near the plan's 32 groups and leave no
   register at the edge of a reach, the cover gave 30 groups. Two flaws
   showed: the cover counted a register as served from the fitted group's
   centre, so a group whose cells settled 2.5 um away left a crescent of
   registers that a second group 3 to 5 um away then took; and group 6, in
   the channel between the SRAMs of bank group 0, had its nearest register
   22.47 um away, so its flop's clock wire would have been that long. The
   cover now counts from the candidate centre, and a candidate needs a
   register within 12 um.

spare-top-3 (commit 7cec85d)
   30 groups, every top register within 22.41 um, every flop within
   11.95 um of a register of its leaf, none on the wires of the calendar's
   commands to lane 3. The first sign-off runs on this layout and on
   spare-lane-1 are below. Flat timing then gave lane 3's enable 52.6 ps of
   setup slack where release 2.0 had 57.4 ps, and bank group 3's 60.1 ps for
   61.7 ps. The gate-to-leaf latency of both was unchanged; the launch had
   moved. The enable of lane 3 starts at ``u_calendar.enable_east_q``, whose
   leaf had taken group 14's flop and been routed again: its clock arrived
   3.2 ps later and its clock-to-output was 1.5 ps longer. Bank group 3's
   starts at ``u_core_reset_sync.second_stage``, 1.2 ps later. The stage
   now also avoids the leaves of the registers in the fan-in of those
   enables (43 leaves at the top, 100 in the lane) where another leaf is in
   reach.

spare-top-4 (commit 8e5205f)
   The same 30 sites; groups 11 and 14 took other leaves. Lane 3's enable
   is back at 57.5 ps and bank group 3's at 61.9 ps, and no gated region's
   gate-to-leaf latency exceeds that of release 2.0 by more than 0.5 ps
   (B3 at FF, 96.2 for 95.7). This is the release 2.1 layout.

What sign-off said of the spare cells
-------------------------------------

Sign-off ``--only logic,timing`` ran on the first layout of each level before
anything else (lane-spare-lt-1 on spare-lane-1, top-spare-lt-1 on
spare-top-3), and both passed, 14 checks each. What each check made of the
spare cells:

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - equiv, rtl
     - "2358 of 2358 registers' next states proved equal": the design's
       registers only; the 6 spare flops, which drive nothing, have no
       counterpart and were not compared
     - "2011 of 2011 registers' next states proved equal", the 30 spare
       flops likewise left out
   * - structure
     - passed with the 2.0 ``[[allow]]`` lists; the open outputs and the
       TIEHIx1 that drives nothing are no finding
     - the same
   * - frozen
     - ports, pins, pin order, outline, clock tree, placement and netlist 0
       changes; ``except`` allows 78 netlist and 6 clock-tree changes; cells
       added 78, removed, resized and moved 0, nets rerouted 41
     - the same items 0 changes; ``except`` allows 390 netlist and 30
       clock-tree changes; cells added 390, nets rerouted 79
   * - constrained, clocks
     - "0 register clock pins have no clock" in both modes: the spare flops
       are clocked, so check_setup is clean
     - the same
   * - slack
     - setup +10.0 ps, hold +4.8 ps (shift)
     - setup +46.4 ps, hold +4.9 ps (func)

The cells added are 13 a group: the TIEHIx1, whose output is open and which
has no input, is in no net and so not in the netlist that frozen compares.
The nets rerouted are the tie nets, the leaf nets that gained a flop and the
2.0 nets that the router took up (below). The placement item counts no fill.

Wires that the router changed
-----------------------------

Each level's stage lists every 2.0 net whose wires changed
(``runs/excerpts/spare_stage.txt``). In the lane, the 6 tie nets and the 6
leaf nets with a flop were routed, and the router also took up 28 signal nets
beside the groups (``_00373_``, ``_01668_``, ``_02179_``, ``_02447_``,
``_02477_``, ``_05671_``, ``_05760_``, ``_06111_``, ``_06156_``, ``_06456_``,
``_06470_``, ``_06541_``, ``_06603_``, ``_06606_``, ``_06935_``, ``_07492_``,
``_07497_``, ``net103``, ``net110``, ``net2141``, ``net2147``, ``net235``,
``net246``, ``net294``, ``net295``, ``net624``, ``net627``, ``net649``) and
one leaf net without a flop, ``clknet_leaf_2_core_clk``. At the top, the 30
tie nets and 28 leaf nets (two carry two flops) were routed, and 21 signal
nets were taken up (``_01277_``, ``_02673_``, ``_04029_``, ``_11251_``,
``_11988_``, ``_13164_``, ``_13871_``, ``net10761``, ``net10886``,
``net10985``, ``net13071``, ``net14064``, ``net3844``, ``net3927``,
``net461``, ``net5081``, ``net5173``, ``net6077``, ``net7168``, ``net7429``,
``net8465``). No other clock net changed. The router's first pass over the
new nets left 34 markers in the lane and 46 at the top, which it cleared by
moving those neighbours. Sign-off times them as routed.

Before and after
----------------

Release 2.0 figures are those of its clean run (lane-grade-signoff-2,
top-grade-signoff-4, grade-eco-5); release 2.1 figures those of
lane-spare-signoff-2, top-spare-signoff-2 and the own checks of the same
clean run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - lane setup / hold, sign-off
     - +10.2 / +4.8
     - +10.0 / +4.8
   * - top setup / hold, sign-off
     - +44.3 / +4.9
     - +46.4 / +4.9
   * - flat setup at SS / hold at FF
     - +31.1 / +9.4
     - +32.3 / +9.0
   * - least enable setup slack at SS (L3)
     - 57.4
     - 57.5
   * - calendar commands to lane 3, top margin against flat timing
     - 19.9
     - 21.3
   * - B3 gate-to-leaf latency at FF
     - 95.7
     - 96.2
   * - port registers around their mean, top / lane
     - 16.0 / 4.4
     - 16.8 / 4.4
   * - utilization, top / lane (%)
     - 51.95 / 58.59
     - 51.99 / 58.85
   * - cells placed, top / lane
     - 22,714 / 10,578
     - 23,134 / 10,662
   * - cell area, top / lane (um2)
     - 2,599.5 / 1,653.2
     - 2,637.6 / 1,660.8
   * - SLVT share, top / block (%)
     - 4.99 / 1.79
     - 4.90 / 1.77
   * - standard-cell leakage at SS, top / lane (uW)
     - 2,201.40 / 24.01
     - 2,201.77 / 24.08
   * - power by sign-off (mW)
     - 112.06
     - 112.12
   * - wire, top / lane (um)
     - 618,236 / 58,680
     - 618,598 / 58,741

The top's worst setup path is the same in both releases, from lane 2's
``evt_start_slot[0]`` to ``u_calendar.mark_symbol_q[2]``. That register's
leaf, ``clknet_leaf_24_core_clk_leaf_1_clk``, carries group 12's flop, and
its clock now arrives later, which gives the path 2.1 ps. The flat hold at FF
fell by 0.4 ps and stays positive; its path was not traced.

The own checks
--------------

``make RELEASE=2.1 probes report-probes check-views-probe
check-handoff-sdc-probe`` on spare-top-4 and spare-lane-1: every probe of the
scan, reset, gate, report, view and hand-off constraint checks failed as
expected, among them the new ones (a planted non-spare scan flop outside
every chain, a spare flop with its SI on a signal net, an unclocked
register). ``make spare-check-probe`` failed the spare check on a missing
group, an untied input and a spare input on a signal net at both levels, and
``make port-split-probe`` failed the split on a raised read-word budget.

Clean runs
----------

signoff-clean-3 (commit ddf1ff5), failed
   ``make -j2 signoff SIGNOFF_ARGS=--record`` on a clean checkout: all eight
   configurations gave ``SIGNOFF PASS``, but the region tables of releases
   1.0, 1.1 and 2.0 stopped (``region_table.py: error: argument
   --latency-reference: expected one argument``): the rule that names 2.0's
   table as 2.1's reference left a blank word for the other releases. Every
   other own check passed. Fixed in a74a7b8.

signoff-clean-4 (commit a74a7b8)
   The same command on a fresh clean checkout; the figures of this record
   and of the README come from it.

Pictures
--------

``rxbuf_spare_groups.png`` and ``rxbuf_lane_spare_groups.png`` (beside this
record, from ``make spare-pictures``) show each level's groups as numbered
red marks with their reach over the placed registers.

Release runs
------------

On a checkout of commit 5501bc9, which adds only documents and the recorded
figures to a74a7b8, ``signoff run --release`` passed for ``rxbuf_lane_spare``
(lane-spare-release-1, 29 passed) and ``rxbuf_spare`` (top-spare-release-1,
31 passed), and ``make handoff`` gathered 22 files of release 2.1 with a
manifest naming that commit and a clean work tree
(``excerpts/release_2_1.txt``).
