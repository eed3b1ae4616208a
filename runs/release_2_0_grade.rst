Release 2.0: the 1.2 GHz speed grade
====================================

Release 2.0 closes the function of release 1.1 with ``core_clk`` at 833.3 ps
and 25.0 ps of setup uncertainty. The lane is the release 1.1 lane as laid out
(lane-eco-1); the top is a timing ECO on the routed release 1.1 top
(top-eco-1), which keeps its ports, pins, pin order, outline and clock trees.
This record follows the runs that decided it, failed ones too. Setup is at SS
with 5% OCV, hold at FF, both in ps. "Sign-off" figures are the sign-off
command's; "top view" figures come from the project's own timer session on the
routed top with the lanes as their views and the extraction that matches
sign-off (``make late-paths``, ``make port-split``), which gave sign-off's
figures to 0.1 ps at the start; "flat" figures from the project's flat timing
with all four routed lanes.

Why an ECO and not a new layout
-------------------------------

The plan puts the work at the top, on about 60 ps, within one point of
utilization, and prefers threshold-voltage swaps and sizing, which keep the
footprint. The routed 1.1 top already has the pins, outline and clock trees
that release 2.0 must keep, and a scripted ECO on it keeps them by
construction; a new layout from the floorplan would rebuild the trees, which
the enable paths (about 47 ps) cannot afford to lengthen. The lane, with
50 ps in hand and 0.4 points of utilization, is not laid out again: no report
showed a lane path that the top could not make up.

The projection against the measured start
-----------------------------------------

Run grade-start: the 1.1 layouts timed with the grade's constraints and the
1.1 lane budgets (sign-off ``--only timing`` on ``rxbuf_lane_1200mhz`` and on
a configuration of the 1.1 top at 833.3 ps, and flat timing of the 1.1
layouts).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 at 941.2 ps
     - projection at 833.3 ps
     - measured at 833.3 ps
   * - top setup slack, sign-off
     - +46.2
     - -58.5
     - -58.5 (19 endpoints, total -366.2)
   * - lane setup slack, sign-off
     - +154.9
     - +50.2
     - +50.3
   * - flat setup slack
     - +45.5
     - -59.2
     - -59.2 (total -491.3)
   * - least enable slack (B1)
     - +151.3
     - +46.6
     - +46.7
   * - top hold at FF, sign-off
     - +2.9
     - unchanged
     - +2.9
   * - port register spread, top (core_clk, SS)
     - 16.1
     - at most 41.7
     - 16.1

Every setup figure fell by the projected 104.7 ps, to the tenth.

Failing paths by class
----------------------

Endpoints of the top under 60 ps (top view, the grade's functional
constraints, ``scripts/path_classes.py``), before and after the ECO:

.. list-table::
   :header-rows: 1

   * - class
     - grade-start
     - grade-eco-5
   * - calendar and stream next state
     - 18 fail, worst -58.5
     - none under 60
   * - top ring node, core side
     - 1 fail, worst -3.2
     - none under 60
   * - lane event or write into the top
     - 0 fail, worst +10.3
     - 0 fail, worst +44.3
   * - calendar command into a lane
     - 0 fail, worst +21.0
     - 0 fail, worst +51.7
   * - bank group and SRAM write
     - 0 fail, worst +37.7
     - none under 60
   * - pair mux into a lane's read port
     - 0 fail, worst +50.5
     - none under 60
   * - all
     - 19 fail, 111 listed
     - 0 fail, 13 listed

The plan expected the pair-mux path into ``rd_pair*_data`` to bind. On this
layout it has 50.5 ps at the top's view at the start; the calendar's next
state is the class that failed (the entry valid and next registers, fed from
the ring slot registers through 18 cells, most of them RVT and LVT).

The ECO runs
------------

Each run starts from the routed 1.1 top and runs ``flow/grade_eco.tcl``:
setup repair on the extracted wires with threshold-voltage swaps and sizing
only, no new buffers on late paths and no cell moves, then hold repair over
the clocks of both modes at SS and FF, the touched nets routed again round by
round, and fill.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - run
     - settings
     - outcome
   * - grade-eco-1
     - setup margin 10 ps, 3 rounds; clock nets and their drivers kept
     - sign-off timing +6.6 / hold +4.6 (top-grade-signoff-1). Closed, but thin: the lane's crossing paths would leave no room for the split (G1).
   * - grade-eco-2
     - margin 25 ps
     - The reports read the ECO's own SPEF, a fast extraction of the layout tool, which had the same name as the release's, so flat timing, the region table and the split were 22 ps off in insertion. The ECO's SPEF was renamed. With the release's extraction: flat +5.2 ps on the calendar command to lane 3; the split failed there (the top over its budget by 6.0 ps).
   * - grade-eco-3
     - margin 50 ps
     - flow +39.3, flat +14.4, split closed (3.2 ps). But registers had been sized and swapped, and the router took up twelve clock nets, one lane's ungated flops 8 ps late, and B1's gate-to-leaf latency rose 0.5 ps over 1.1. A full sign-off of it (top-grade-signoff-2) was stopped at IR, superseded.
   * - grade-eco-4
     - every cell on a clock net (2,240: drivers, registers, gates, SRAMs, lanes) kept and locked
     - The trees' cells and wires are kept (one ungated calendar leaf rerouted); flat +9.6, split failed on ``cal`` by 1.6 ps. The lanes' views hide the lane's inside derates from the repair: the crossing paths read 14 to 25 ps better against the views than flat.
   * - grade-eco-5
     - as 4, the flow's constraints take the lanes' view checks 10% late, 4 rounds
     - flow +40.2, top view +44.3, flat +31.1, hold flat +9.4 at FF; every crossing group inside its share; trees below the gates kept wire for wire, the trunk net ``core_clk_trunk_1_clk`` rerouted. Taken.

The grade-eco-5 stage is the one that ``make`` runs (commit a95f44a). Its
three kept rounds made 473 resizes (167 up, 36 down, 270 to another
threshold voltage), which left 422 cells of another master than in 1.1: 132
swapped to SLVT, 101 to LVT and 189 of another size. It added 163 hold
buffers, which pad endpoints that meet hold narrowly, and one repair buffer.
A fourth round gained too little and was taken back, so the flow's slack ends
at +40.2 ps, short of its 50 ps aim. No sequential cell changed; legalizing
the resized cells moved 230 other cells a little, which sign-off's frozen
check reports and which the grade's frozen table allows.

Threshold voltage, leakage and utilization
------------------------------------------

Layout shares (``make layout-shares``) and the ECO's own power report at SS
(standard cells, leakage does not depend on the activity):

=================================  =============  ===============
figure                             1.1 top        2.0 top
=================================  =============  ===============
cells                              22,566         22,730
SLVT cells, share                  1,009, 4.5%    1,134, 5.0%
LVT cells (ECO count)              1,553          1,553
block SLVT share (four lanes)      1.6%           1.8%
utilization                        51.94%         51.95%
standard cell leakage at SS        107.6 uW       115.2 uW (+7.6 uW, +7.1%)
=================================  =============  ===============

After each ECO run, from its own log (standard cells without taps and fill;
the utilization adds the change of cell area to the 1.1 layout shares):

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - SLVT cells
     - cell area (um2)
     - utilization
   * - 1.1 top
     - 22,533
     - 1,009 (4.48%)
     - 2,584.1
     - 51.94%
   * - grade-eco-1
     - 22,695
     - 1,039 (4.58%)
     - 2,595.1
     - 51.95%
   * - grade-eco-2
     - 22,695
     - 1,080 (4.76%)
     - 2,596.5
     - 51.95%
   * - grade-eco-3
     - 22,695
     - 1,113 (4.90%)
     - 2,597.8
     - 51.95%
   * - grade-eco-4
     - 22,695
     - 1,095 (4.82%)
     - 2,596.7
     - 51.95%
   * - grade-eco-5
     - 22,697
     - 1,134 (5.00%)
     - 2,598.8
     - 51.95%

The lane is unchanged: 10,578 cells, 7 SLVT (0.1%), 58.59%. Both levels stay
in their own band (top 53% at most, lane 59% at most) after every stage.

The split of the crossing paths (G1)
------------------------------------

The lane keeps what its side needs at 833.3 ps, measured on the 1.1 lane with
the 1.1 budgets (``make port-split``), with 10 ps in hand, to 5 ps; the top
gets the rest of the period less the uncertainty. On the closed top
(grade-eco-5), the top's margin is the flat path's slack less the lane's:

==============  ==========  ==========  ===========  ==========  ========  ==========  ==========
group           lane keeps  lane needs  lane margin  top budget  top uses  top margin  flat slack
==============  ==========  ==========  ===========  ==========  ========  ==========  ==========
cal             365.0       353.8       11.2         443.3       423.4     19.9        31.1
rd_pair_data    205.0       192.9       12.1         603.3       562.8     40.5        52.6
rd_command      455.0       444.8       10.2         353.3       270.8     82.5        92.7
evt_announce    335.0       324.5       10.5         473.3       442.8     30.5        41.0
wr_data         375.0       362.8       12.2         433.3       99.7      333.6       345.8
==============  ==========  ==========  ===========  ==========  ========  ==========  ==========

At 941.2 ps the lane's budgets left it 513 ps of the calendar commands and
the read words; at 833.3 ps it needs 354 and 193 ps, and the top's share of
the read words grows from 400 to 603 ps. ``demod_*`` goes to the top's own read
port, whose budget is the specification's.

The region table (G2)
---------------------

Enable slack and gate-to-leaf latency of each gated region, 1.1 at 941.2 ps
against 2.0 at 833.3 ps (``make region-table`` of each release):

======  =================  =================  ================  ================
region  enable setup, 1.1  enable setup, 2.0  latency SS 1.1    latency SS 2.0
======  =================  =================  ================  ================
L0, L1  243.4              138.8              133.4             133.4
L2      230.6              128.6              133.4             133.4
L3      165.5              57.4               133.4             133.4
B0      159.0              83.1               159.7             159.7
B1      151.3              63.7               156.8             157.3
B2      168.0              66.6               155.0             155.0
B3      209.0              61.7               162.3             162.3
======  =================  =================  ================  ================

Enable hold at FF is 155.9 ps or more in every region. The B rows gained over
the projection because their enable logic was on repaired paths. B1's latency
is 0.5 ps over 1.1 with its tree's cells and wires unchanged: the signal wires
that the ECO routed again beside the tree add up to 2% to a branch's
extracted load (``clknet_2_1__f__07352_`` 18.72 to 19.11 fF). The 2.0 table
allows 1.0 ps for it.

Insertion is 525.3 ps at SS and 352.3 ps at FF, late skew 39.6 and 34.7 ps,
pair skew 72.7 / 55.6 ps at SS and 53.8 / 36.9 ps at FF, all within the
limits.

Port registers (G3)
-------------------

Sign-off's port register check of the grade, against 41.7 ps (runs
top-grade-signoff-4 and lane-grade-signoff-2): the top's 34 ``core_clk`` port
registers lie within 16.0 ps of their mean at SS (1.1: 16.1 ps), the lane's
914 within 4.4 ps (1.1: 4.4 ps). The ECO moved no register clock.

Power (G5)
----------

Sign-off's activity run clocks ``core_clk`` at 834 ps (the benches round each
half period to an odd picosecond), so the power and IR figures are those of
1.199 GHz; sign-off's own power check states the same. The release 2.0 power
table (``power_table_2_0.rst`` beside this record, from the clean checkout of
fb538ae) scales the dynamic power by 834/833.3: the block measures 64.06 mW
with each SRAM once, 64.11 mW at 833.3 ps, and sign-off's 112.06 mW, which
counts each SRAM twice, 112.15 mW. IR is 0.47% in the lane and 1.23% at the
top (1.1: 0.42% and 1.16%).

The region tables of releases 1.1 and 2.0 with the gate-to-leaf latency
column are ``region_table_1_1.rst`` and ``region_table_2_0.rst`` beside this
record; that of release 1.0 is the *Clock regions* page of ``doc/``.

The lane bench at 833.3 ps
--------------------------

The lane bench's ``end_order`` test places a failure and a completion in one
cycle by 40 directed trials whose timing rests on the ratio of ``fe_clk`` to
``core_clk``. At 833.3 ps no trial places it, at any seed; at 941.2 ps 3 of
19 do. The test patch is locked, so the grade's lane configuration runs
``end_order`` at 941.2 ps and the gate test, which shared its run, with
``overflow`` at 833.3 ps. The miss at 833.3 ps stays listed; ``make
bench-misses`` runs it and shows the failure.

Checks seen to fail
-------------------

Run grade-probes-1, on the grade-eco-5 layouts (commit e8a3c3c): every
probe of the own checks of release 2.0 failed as planted, 37 in all: the
scan, reset and gate probes (``make probes RELEASE=2.0``), the report probes
with the new ``latency_reference`` one, a reference table whose B1 latency is
shorter by the tolerance and 1 ps (``make report-probes RELEASE=2.0``), the
view and hand-off constraint probes (``make check-views-probe``, ``make
check-handoff-sdc-probe``, both with ``RELEASE=2.0``), and
``split_budget``, a lane table whose read-word slack is raised above the top's
(``make port-split-probe RELEASE=2.0``). ``make bench-misses
BENCH_MISS_PERIOD_PS=941.2`` failed as it must where ``end_order`` passes.

Picture
-------

``make grade-picture``: the cells that the ECO swapped to SLVT (red), to LVT
(orange), resized (blue) and added (green) over the whole top, with the lanes
(north) and the SRAMs outlined. The swaps crowd the calendar in the spine
above bank group 1; the sized drivers run along the spine to every lane; the
hold buffers lie in the channels between the SRAM pairs.

.. image:: rxbuf_1200mhz.png
