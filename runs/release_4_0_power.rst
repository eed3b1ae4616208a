Release 4.0: power recovery at the grade
========================================

Release 4.0 is the 2.2 function at 833.3 ps in the strip's outline, with 36
local clock gates in each lane and 24 at the top below the regional gates.
Both levels were synthesized from the 4.0 source and laid out afresh. This
record follows the runs that decided the layout, the failed ones too. Setup
is at SS with 5% OCV and hold at FF, in ps. "Stage" figures come from the
flow's own timer with placement or router estimates, "sign-off" figures from
``signoff run``.

Synthesis
---------

power-synth-1 (RTL of commit 9517735)
   The lane: 6,183 cells (8,413 for the 2.2 source at the same clock), 2,357
   flops, 1,051 um² against 1,302 um², worst slack -58.5 ps at synthesis's
   own estimate on the compressor's running exponent, which layout's repair
   closes. The top: 8,859 cells, worst slack -63.2 ps on the calendar's mark
   registers (-60.3 ps for 2.2).

Lane rows
---------

lane-power-route-1 (58 rows)
   Routed without violations, 1,430.9 um² of cells: 53.9%, below the band
   of 57% to 59%. The hold muxes that the gates replace took more area than
   the estimate of the specification, because synthesis maps the logic
   around them afresh.

lane-power-route-2 and -3 (54 rows)
   58.58%, and then 59.04% once the regional gate drove its first level
   itself, which with the six spare groups (7.6 um²) comes to 59.35%, over
   59%. The top's share then stood at about 51.1%.

lane-power-route-4 (55 rows)
   57.98%, 58.27% with spares; the top 51.2%. The derivation is in the
   specification, "Release 4.0", "Lane rows". The released lane (layout of
   commit 428ce74, with the root buffers taken out of its tree) holds
   1,443.9 um² of cells, 57.36%, and 57.66% with its spare groups.

Local gates in the clock tree
-----------------------------

lane-power-cts-1: gates taken off their trees, subtrees built apart
   The tree builder built each local gate's subtree as a tree of its own,
   with a root buffer. Hung on the regional gate's net, the gated leaves
   arrived 84 to 178 ps after the region's other leaves (``u_lgate_data``
   +127.2 ps), and hold repair failed (-96 ps, TNS -8,457 ps).

lane-power-cts-2: branches and feeds by script
   Leaf buffers over clusters of 24 pins and feed buffers per six gates,
   with delay stages at the free part's root: the gated leaves still came at
   288.8 ps against 127.9 ps, because the large groups (the 384
   ``demod_data`` and 216 mantissa flops) span the lane's 169.5 um width and
   one gate cannot reach them in one stage.

lane-power-cts-3: the tree builder through both gates
   With every local gate first moved to the centre of the pins it clocks,
   and left on its net, the tree builder built one tree per clock through
   the regional and local gates. Every gate's leaves arrived within 3 ps of
   the region's other leaves (largest -2.0 ps, ``u_lgate_data``), and the
   FIFO gates within 2 ps of ``fe_clk``'s other leaves. The lane's latency
   was 157 to 168 ps against 158 to 165 ps for the 2.2 lane, because each
   gated branch kept the usual depth below its gate. Taking out the root
   buffers below the regional gate and, later, behind the ``core_clk`` port
   (cts of commit 428ce74) brought the lane's registers 22 ps sooner: 159.2
   ps inside the lane at SS as the top sees it, against 181.7 ps before.

top-power-cts-1 to -4: bank groups
   At the top the tree builder works below the hand-built trunk on the nets
   it is given. Given the regional nets alone, it passed through the local
   gates but left the write data gate driving its 256 flops unbuffered
   (slew 370.6 ps). Given the local gates' nets too, it built their
   subtrees apart, and the write data leaves came 125 to 160 ps late. Each
   local gate is now moved by query along its bank group's tree, one gate at
   a time, largest first, keeping a move only where the gate's leaves
   measure closer to the group's other leaves. The write data gates end
   within 10 ps; the SRAM and read tag gates, whose leaves are one pin or
   16 flops, move in steps of a whole buffer stage and end between -53 and
   +59 ps of their group (top-power-cts-4).

top-power-cts-5: stages in front of the bank groups' gates
   The strip adds buffer stages below each bank group's gate until its
   registers meet the lanes'. With the 4.0 lane's longer inside latency (181.7
   ps) that took the groups' gate-to-leaf latency to 217 to 248 ps (155 to
   162 ps in 2.2) and the insertion to 605 ps. The stages now go in front of
   the gate, on its clock input, and with the lane's shorter latency (159.2
   ps) no bank group needs any.

Shift
-----

The region table and flat timing of the top of top-power-cts-4 showed hold
in shift missing by up to 38.5 ps at FF at every lane's ring-node
synchronizers, as in releases 1.0 to 2.2: ``ring_clk`` reached lane 1's pin
at 206.2 ps and ``core_clk`` at 269.8 ps. The rule of release 4.0 reads the
built ``core_clk`` tree at the slow and the fast corner and gives each lane's
``ring_clk`` pin stages of the trunk's buffer until it arrives no earlier than
that lane's ``core_clk`` pin at both (top-power-cts-5, 5 stages per lane):

.. list-table::
   :header-rows: 1

   * - lane
     - SS core_clk / ring_clk (ps)
     - FF core_clk / ring_clk (ps)
   * - u_lane0
     - 388.6 / 437.0
     - 268.2 / 271.1
   * - u_lane1
     - 388.1 / 429.7
     - 267.8 / 268.8
   * - u_lane2
     - 387.8 / 428.0
     - 267.6 / 268.7
   * - u_lane3
     - 387.6 / 436.6
     - 267.3 / 276.5

Cells scale by about 1.5 from FF to SS and the ring path has more of them,
so the pin lands up to 49 ps late at SS. The lane's core-to-ring paths carry
that: their registers stand about 75 ps apart inside the lane, ``core_clk``'s
behind. Flat timing of the routed block in shift at SS and FF is the check.

Sign-off
--------

lane-power-signoff-1 (54 rows)
   FAIL on hold in shift at FF, -2.1 ps from ``cal_next_capture`` to the skip
   request's synchronizer: the flow's constraints timed the lane's data ports
   against ``scan_clk`` only for the test ports, so hold repair never saw
   that path. The lane's layout constraints (``constraints/power``) now time
   every data port in shift as sign-off does.

top-power-signoff-1
   FAIL in ``constrained``: 88 endpoints unconstrained, the write data
   registers of the spare header bits (``wr_data[219]`` and
   ``wr_data[255:235]`` of each lane), which the lanes drive at 0 and which
   now load with no hold mux in front. The top's constraints of release 4.0
   hold the lane pins at 0 by case analysis. Every other check passed,
   faults 23 of 23.

top-power-signoff-2
   FAIL in ``levels``: the lane had been laid out again after its sign-off
   run, so no run of its own had judged its GDS.

lane-power-signoff-4 and top-power-signoff-5 (layouts of commit 428ce74)
   ``SIGNOFF PASS`` for both: the lane 28 passed, setup +17.0 ps, hold +3.1
   ps, IR 0.54%, 1.552 mW; the top 31 passed with 23 of 23 faults, setup
   +28.3 ps, hold +1.3 ps (shift at FF, on the grant port), IR 0.70%, wire
   619,588 um, 1,142 s with a largest process of 13.5 GB. Their excerpts
   stood in ``excerpts/power_signoff.txt`` up to commit 3271eda; the file
   now holds those of top-power-signoff-15.

lane-power-signoff-5 (commit 0af5197)
   FAIL on hold in shift at FF, -3.1 ps on ``rd_pair0_data[61]`` to
   ``read_word[61]``, after the lane's synchronizer margins went in. The
   lane's data inputs now repair hold in shift with 10 ps in hand; 15 ps left
   the spare stage with two touching nets after its routing (run
   lane-power-spare-9, commit 25f0a5f).

lane-power-signoff-7 and -8 (55 rows)
   PASS, but the hold buffers of the margins took the lane to 1,485.6 um²
   of cells, 59.02% and 59.32% with spares, over 59%. One of the two runs
   read a lane laid out again at another thread count after a stage stamp
   named the count, so the lane was laid out once more at the flow's own
   count before the runs below.

lane-power-signoff-9 and top-power-signoff-11 (56 rows, layouts of commit a75f8c2)
   ``SIGNOFF PASS`` for both. The lane: 28 passed, setup +0.4 ps, hold
   +10.4 ps, IR 0.65%, 1.676 mW, 57.90% with spares. The top: 31 passed
   with 23 of 23 faults, setup +32.7 ps, hold +5.7 ps, IR 0.70%, 1,313 s
   with a largest process of 12.2 GB.

reports-power-12 (same layouts)
   Flat timing met in both modes at SS and FF: setup +27.9 ps at SS, hold
   +5.5 ps at FF in both modes and +29.9 ps at SS. The region table misses
   two of its limits: every region's gate-to-leaf latency is longer than in
   release 2.2 (lanes 152.2 ps against 133.4 ps, bank groups 181.5 to 225.3
   ps against 155.0 to 162.3 ps at SS), and the block's skew is 106.7 ps at
   SS (54.7 ps at FF). Insertion is 582.3 ps at SS, the regional enables
   keep 121.0 ps of setup slack at least and the local ones 162.5 ps. The
   top's share is 51.51% and the lane's 57.90%; 86.9% of the core_clk flops
   lie behind a lane or bank group gate.

power-power-12 (same layouts, the top's sign-off activity)
   Standard cells of both levels 9.85 mW against 17.28 mW for release 2.2
   by the same script (57.0%), the block 12.27 mW against 64.12 mW (19.1%);
   the 168 local gate groups take 3.84 mW. The tables are
   ``power_table_2_2.rst`` and ``power_table_4_0.rst``.

Mends of the ring nodes, the calendar and the routing stage
-----------------------------------------------------------

Three faults of the 4.0 source and two of the routing stage were mended
in one new layout of both levels (commits 6c44147 to d507ff9). The faults and
their tests are in the commit messages; the bench tests are
``ring_reset_window`` (top and lane benches), ``parked_grant_ready`` (top)
and ``expand_latency`` (``make check-expand-6``, the top at 6 REs per cycle).
Each failed on the 4.0 source without the mends and passes with them:

.. list-table::
   :header-rows: 1

   * - test
     - without the mends
     - with them
   * - ``ring_reset_window``, top
     - ring_out ``fb 00 40 bc 10`` from R+9; capture_mask_low[0] reads 0x40
     - ring_out ``fb 01 10`` at R+11 to R+13 alone
   * - ``ring_reset_window``, lane
     - 5 bytes from R+4, 16 mismatches
     - 3 bytes from R+6
   * - ``parked_grant_ready``
     - 51 grants taken between the stream's last read command and A's start
     - A starts with no grant taken in between, in all six trials
   * - ``expand_latency`` at 6
     - ``demod_valid`` first at edge 6
     - first at edge 7

lane-power-mend-1 and top-power-mend-1
   The lane laid out in 56 rows from the mended source, repairing before
   detailed routing on the global routes: the stage's own report read -33.7
   ps before and +2.6 ps after that repair, and the finished lane +2.4 ps on
   its extracted wires. The top's first floorplan stopped reading its
   netlist (STA-0171): synthesis writes the lanes' parameter on each lane
   instance, which the layout tools can't read. ``scripts/box_parameters.py``
   now checks that each value is the hardened lane's (12) and takes them
   off; the netlist is otherwise the one synthesis wrote.

top-power-mend-2
   The top's report read +10.2 ps before the global-route repair and +47.5
   ps after it, and +27.9 ps on the extracted wires.

lane-power-signoff-10
   Every check passed but ``frozen``: the run started before the 2.1 lane it
   is frozen against had been laid out. ``signoff-rxbuf_lane_power`` now
   waits for that layout. Setup +2.6 ps (+0.4 ps before), hold +10.5 ps.

lane-route-identity-1 and -2
   The first rebuild of releases 1.0 to 3.0 with the new routing stage gave
   a 1.0 lane whose routed database differed from the one that the flow of
   f1b9aee builds, and the 2.0 and 2.1 lanes, which sign off that layout at
   the grade's clock, missed setup. The repair was the same; the detailed
   router's first iteration left 885 markers against 855, because its order
   of nets reads the timing and the global-route estimates were now loaded.
   With the placement estimates loaded again before detailed routing in
   releases 1.0 to 3.0, the lane's routed database and DEF equal those of
   f1b9aee byte for byte (-2). The 4.0 levels, routed again after that
   commit, gave the same four DEFs as before it.

reference-f1b9aee
   Releases 1.0 to 3.0 laid out by the scripts of f1b9aee in a checkout of
   their own, as the reference for the clean run below: the DEF, netlist and
   GDS of every level.

top-power-signoff-12 (slack, electrical and corners only)
   Passed: setup +70.0 ps at SS, hold +9.2 ps at FF in both modes.

lane-power-signoff-11
   ``SIGNOFF PASS``, 29 passed: setup +2.6 ps, hold +10.5 ps, IR 0.75%,
   1.677 mW, 58.08% with spares, port registers 24.3 ps from their mean.

top-power-signoff-13
   A first full run was stopped by the kernel for want of memory beside the
   clean run's two top runs. The second fails ``clocks``:
   ``port_skew/func/SS/core_clk`` 51.3 ps against 41.7 ps, the grant port's
   register ``u_grant_input.prb_start_q[2]`` clocked early. Every other check
   that had ended passed (frozen, bench, coverage, mutants, slack, DRC, LVS,
   IR, levels, goals); its fault run had not ended when this was written.
   Not mended: a mend needs the grant port's registers balanced on the
   built tree and a new top layout.

reports-power-13, checks-power-6 and floorplan-power-13 (main build)
   Flat timing met in both modes: setup +28.0 ps at SS, hold +4.2 ps at FF
   in func, +9.1 ps at FF and +27.7 ps at SS in shift. The region table
   misses at SS: insertion 616.0 ps (bank group 2) against 595 ps, skew
   146.1 ps against 100 ps, gate-to-leaf latency of lanes 144.2 ps and of
   bank groups 203.5 to 241.8 ps; at FF 390.6 ps and 78.2 ps. Shares: top
   52.08%, lane 58.08%, gating 86.9%. Scan 10 of 10 chains, reset, lane gate,
   views, hand-off constraints, spare check, local gate edges and the top at
   6 REs per cycle passed; the crossing split fails as listed; the floorplan
   check passed 38 of 38 with its 12 probes failing as planned. The
   clock-sink probe stopped with ``RELEASE=4.0``, since the 4.0 lane already
   holds the gate it plants; on the 1.0 lane it passes. The power table was
   not made, for want of the 2.2 table in this build.

signoff-clean-9 (fresh checkout of 4e1102c, empty build, ``make -j2 signoff
SIGNOFF_ARGS=--record``)
   Not ended when this was written. Releases 1.0 to 2.2 and the 4.0 lane
   gave ``SIGNOFF PASS`` with ``runs/signoff.csv`` unchanged but for the 4.0
   lane's rows. Its 1.0 to 3.0 DEFs, netlists and GDS equal those of
   reference-f1b9aee (27 files, ``scripts/compare_builds.py``).

ci-4.0-2
   ``.ci/run`` on a fresh clone of d507ff9 with an empty HOME passed in 2,531
   s beside the clean run and the sign-off runs (load about 30 on 15 cores).

The top's clock tree on the mended layouts
------------------------------------------

The top of d507ff9 failed ``clocks`` and its region table had grown against
the layouts of a75f8c2 that it replaced (insertion 616.0 ps against 582.3,
skew 146.1 ps against 106.7, bank groups' gate-to-leaf latency up to 241.8
ps against 225.3). Its clock tree stage and routed layout were read with the
routed databases' clock paths (``report_arrival`` at each stage, and the
region table's rows of local gates):

- ``u_grant_input.prb_start_q[2]`` had been placed nearer tap 0 than tap 1,
  so the trunk script hung it on tap 0's leaf buffer, which clocks three
  registers, while the other 31 grant registers sit on tap 1's leaf of 500
  pins. The branch matching gave each leaf a rounded count of 22 ps stages
  (4 for tap 0), each 19.9 ps at that load, so tap 0's leaf stood 20.7 ps
  before tap 1's at the clock tree stage and 28 ps after routing, and the
  register 51.3 ps before the port registers' mean in sign-off. The leaves
  of taps 2 and 3 were short the same way. A leaf of two or three registers
  at a tap's boundary is where a small change of placement, such as the
  mended netlist's, shows.
- The local gates move along their bank group's tree by whole buffer
  stages. The SRAM and read tag gates ended up to +47.8 ps late where no
  earlier net lay within reach, and up to 55 ps early elsewhere. The late
  SRAM pins set the insertion (bank group 2's SRAM 3) and the read tag the
  longest gate-to-leaf latency (bank group 3).
- Bank group 2 took a stage in front of its gate for its 91 plain
  registers, while its gated leaves, three quarters of the group, came
  later than they.
- Synthesis gave the bank groups' regional and local gates ICGx2 in the
  regular flavor; each drives the root of a tree across its group.

Which of the mends, the new lane views and the routing stage moved the
placement near tap 0 was not separated: the layouts of a75f8c2 were not
built again. The matching no longer depends on it (commit 67e3988): each
branch takes stages one at a time, measured, until its registers lie within
half a stage of the target; a local gate still late after the whole-stage
move is hung on the nearest earlier net within twice its reach, and an
early one takes BUFx2 pads on its clock input, up to its group's other
leaves or the branch target, whichever comes first; the stages in front of
a bank group's gate are matched after the local gates, on all the group's
leaves; and the bank groups' regional gates become ICGx8DC and their
register groups' local gates ICGx5, in the trunk's LVT flavor.

top-power-tree-1 (clock tree stage only)
   With pads up to the group's other leaves, bank group 3's write data gate
   took a pad (+25 ps on 256 registers) and the bank groups' leaves came to
   595 to 616 ps at the stage's estimate against a target of 542.8 ps. Pads
   now stop at the branch target.

top-power-tree-2 (routed, region table read from its flat timing)
   Insertion 579.6 ps and skew 94.6 ps at SS, bank groups' gate-to-leaf
   latency 187.0 to 225.0 ps. Flat timing missed hold at FF by 3.9 ps on
   five grant inputs: the flat constraints count the grant port from the
   mean of every register, lanes' included, which the grant registers
   follow by about 58 ps at FF. The flow's constraints now repair the grant
   inputs' hold with 30 ps in hand, not 20.

top-power-tree-3
   Flat timing met; insertion 578.8 ps, skew 100.0 ps, but bank group 2's
   write data leaves 227.6 ps behind its gate, over the 225.3 ps of the
   layouts of a75f8c2. The gates were then sized.

top-power-tree-4 (the layout of 67e3988)
   Every region within its limits at SS and FF: insertion 538.6 ps and skew
   69.8 ps at SS, 354.6 ps and 43.2 ps at FF; pair skew 60.8 ps (setup) and
   57.4 ps (hold) at SS; bank groups' gate-to-leaf latency 155.9 to 172.4
   ps, lanes' 144.5 ps. Flat timing: setup +21.8 ps at SS, hold +10.1 ps at
   FF in both modes and +27.7 ps at SS. The 32 grant port registers lie
   within 7.5 ps of each other at SS with the flow's 5% OCV (507.3 to 514.8
   ps). Laid out again after comment edits to the
   script, the top's DEFs were byte for byte the same.

top-power-signoff-14 (layouts of 67e3988, working build)
   Every check that ended passed: ``clocks`` (the port registers within
   their limit), slack (setup +13.8 ps at SS, on the grant inputs, whose
   hold repair now keeps 30 ps in hand; hold +10.1 ps at FF in both modes),
   DRC, LVS, IR 0.70%, frozen, bench 18 of 18, coverage (lines 99.5%,
   branches 98.7%), mutants (all 93.3%, control 90.0%) and goals (grant
   latency 5 or 6 cycles in the bench's 12 latency figures, drain 275
   cycles). ``levels`` failed: the working build, on a new checkout, had
   merged the lane's GDS again after the lane's sign-off, since the GDS
   rules followed file dates, and the new header date made it a GDS that no
   lane run had judged. The GDS rules now follow the merge script's
   content. The fault run was stopped by the kernel for want of
   memory: this run was a third top sign-off beside the clean run's two
   (largest process 13.0 GB), and the kernel stopped those two as well.

signoff-clean-10 (fresh checkout of 67e3988, empty build, ``make -j2 signoff
SIGNOFF_ARGS=--record``)
   Not run to its end. The first part (4,623 s) built every layout but the
   2.0, 2.1 and 2.2 tops and gave ``SIGNOFF PASS`` for all six lanes, before
   the stop above ended its 1.0 and 1.1 top sign-offs. Started again in the
   same build folder, where make keeps the layouts and runs every sign-off
   again (10,978 s), it built the remaining layouts and gave ``SIGNOFF PASS``
   for the six lanes, the 1.0 top (2,435 s), the 1.1 top (2,328 s) and the
   2.0 top (1,955 s). The kernel stopped the 2.1 top's sign-off when a fault
   run of the working build went beside it (top-power-faults-15 below), and
   the 2.2 top's after 5,159 s, when its fault run and the 4.0 top's
   compiled their benches at the same time. The 3.0 top and the own checks
   did not run. ``runs/signoff.csv`` came out unchanged but for the 4.0
   lane's rows (setup +2.6 ps, hold +10.5 ps, 1.677 mW). The DEF, netlist
   and GDS of every level of releases 1.0 to 3.0 equal those of
   reference-f1b9aee (27 files), and the 4.0 DEFs equal the working build's.

top-power-faults-15 (working build)
   The lane signed off again on the GDS that the working build had merged
   anew (``SIGNOFF PASS``, 29 passed), and the top's ``levels`` then passed.
   Its fault run was stopped by hand when the machine's memory ran out; the
   kernel had already stopped the clean run's 2.1 top.

top-power-signoff-15 (layouts of 67e3988, clean build, ``signoff run
signoff/rxbuf_power.toml --record`` as the recipe runs it)
   Started on its own beside the clean run's 2.2 top. ``SIGNOFF PASS``, 31
   passed, faults 23 of 23, 4,194 s with a largest process of 14.2 GB:
   setup +13.8 ps at SS (grant inputs), hold +10.1 ps at FF in both modes
   (a calendar scan path), port registers 10.4 ps from their mean at most
   (``u_grant_input.length_q[2]``), IR 0.70%, 60.40 mW, wire 621,128 um.
   ``runs/signoff.csv`` takes its rows. Excerpts of it and of the clean
   run's lane are in ``excerpts/power_signoff.txt``.

reports-power-15 (clean build of signoff-clean-10, ``make RELEASE=4.0
reports`` and ``region-table``)
   The same figures as top-power-tree-4: flat setup +21.8 ps at SS, hold
   +10.1 ps at FF in both modes; insertion 538.6 ps, skew 69.8 ps at SS.
   Against release 2.2's table, which the clean build made from its own
   layouts, every region's gate-to-leaf latency is longer but bank group 1's
   at SS (155.9 ps against 157.3 ps), as listed.

signoff-clean-10, continued (same build)
   The 2.2 and 2.1 tops' sign-offs, run again one at a time by the recipe's
   command with ``--record``, gave ``SIGNOFF PASS`` (31 passed in 2,326 s,
   and 30 passed in 1,322 s) with their recorded figures unchanged. The 3.0
   top's, run the same way, failed ``faults`` (1 of 18 passed): each fault
   run copies the project to a temporary folder, and the disk filled (``No
   space left on device``; 1.6 GB free afterwards, with the working, clean
   and reference builds on it). Its other 30 checks passed (1,733 s). It was
   not run again, nor were the own checks other than the 4.0 reports and
   power table.

power-power-15 (clean build, ``make RELEASE=4.0 power-table``)
   Standard cells of both levels 9.973 mW against 17.279 mW for release 2.2
   (57.7%, limit 75%), the block 12.398 mW against 64.119 mW (19.3%, limit
   30%); the 168 local gate groups take 3.853 mW. The 2.2 table that the
   same build made equals ``power_table_2_2.rst``; ``power_table_4_0.rst``
   is this run's.

ci-4.0-3 (fresh clone of 62aef58, empty HOME and build folder)
   ``.ci/run`` passed in 3,250 s beside the clean run's sign-offs.

ci-4.0-4 (the project's CI on b619c79)
   ``make test`` failed after 922 s. The 4.0 lane's bench, coverage and
   mutants passed; the C++ compiles of the 4.0 top's bench and coverage
   builds then stopped with errors, and their compile logs were not kept.
   The working, clean and reference builds had left 1.6 GB free on the disk,
   and each bench, coverage and mutant run builds its own simulator. The
   disk is taken for the cause, but that was not shown.

ci-4.0-5 (fresh clone of b619c79, empty HOME and build folder)
   With the clean build of 67e3988 and the fault runs' leftover copies
   deleted (69 GB free), ``.ci/run`` passed in 2,198 s, beside the clean
   run's layouts and lane sign-offs (signoff-clean-11).

signoff-clean-11 (fresh checkout of b619c79, empty build, ``make -j2 signoff
SIGNOFF_ARGS=--record``, with nothing heavy beside it but ci-4.0-5)
   Ran to its end in 15,756 s (4.4 hours) and ended with make's exit
   status 2. Every one of the thirteen configurations gave ``SIGNOFF PASS``
   with ``runs/signoff.csv`` unchanged: the lanes in 327 to 655 s, the tops
   of 1.0, 1.1, 2.0 and 2.1 two at a time in 2,125 to 2,263 s, then the 2.2,
   3.0 and 4.0 tops one after the other in 1,852, 1,819 and 1,651 s, the
   4.0 top with 31 checks passed and faults 23 of 23. Its largest process
   took 13.2 GB, and the machine's memory in use peaked at 39 GB of 47.
   The 4.0 figures equal those of top-power-signoff-15 and the lane's
   earlier run: setup +2.6 ps (lane) and +13.8 ps (top, grant inputs), hold
   +10.5 and +10.1 ps, port registers 24.3 and 10.4 ps from their mean, IR
   0.75% and 0.70%; mutants (all 93.3%, control 90.0%), coverage (lines
   99.5%, branches 98.7%), grant latency 5 cycles and drain 275 cycles.
   Every own check of releases 1.0 to 3.0 passed. Of release 4.0's, two
   failed as listed: the region table, on gate-to-leaf latency in every
   region at FF and in all but bank group 1 at SS, and the crossing split,
   for want of lane shares for ``demod``, ``fft`` and ``skip_request``. The
   rest passed: scan, reset, lane gate, views, hand-off constraints, spare
   check, the power table (57.7% and 19.3%), the floorplan check (19 of 19
   on the placed layouts) with its 12 probes failing as planned, the local
   gate edges, the top at 6 REs per cycle, the clock-sink probe and the
   local gate pictures, which came out equal to the committed ones. The 4.0
   DEFs, netlists and GDS equal the working build's, and releases 1.0 to 3.0
   equal reference-f1b9aee (27 files, ``scripts/compare_builds.py``).
   Excerpts: ``runs/excerpts/signoff_clean_11.txt`` and
   ``runs/excerpts/power_signoff.txt``.

ci-4.0-6 (fresh clone of 4d7e194, empty HOME and build folder)
   ``.ci/run`` passed in 1,491 s with nothing else running and 76 GB free
   on the disk.

ci-4.0-7 (fresh clone of 054f75c, empty HOME and build folder)
   ``.ci/run`` passed in 1,087 s on a new machine, beside the first 18
   minutes of signoff-clean-12.

signoff-clean-12 (fresh checkout of 054f75c, empty build, ``make -j2 signoff SIGNOFF_ARGS=--record``)
   Ran to its end in 7,165 s on a new machine, whose memory in use peaked
   at 37.8 GB of 47. Every one of the thirteen configurations gave
   ``SIGNOFF PASS`` with ``runs/signoff.csv`` unchanged: the lanes in 166
   to 315 s, the tops in 787 to 928 s, the 4.0 top's largest process 13.9
   GB. The 4.0 lane's sign-off read the lane's own functional constraints
   for the first time, the grade's with every budget written as a share.
   Two own checks failed, so make exited 2. The region table failed on
   gate-to-leaf latency as listed. The crossing split, which now judged
   every group, failed on three: the top used 480.2 ps of its 473.3 ps for
   the events and write announcements, 448.9 ps of its 420.0 ps for the
   read port, and 2,984.1 ps of its 2,000.0 ps for the FFT inputs, whose
   worst paths pass 28 or 29 hold buffers at the top (24 in release 2.2).
   The lane needed 231.4, 266.8 and 149.8 ps of those paths. Every other
   own check passed. The summary at the end of the output named the two
   failed rules and their FAIL lines, and also the bench's ``BENCH FAIL``
   line of the listed ``end_order`` miss, which passes as listed; that line
   now carries ``bench misses:`` and is left out.

lane-power-tree-look-1 (a timer session on the routed lanes of signoff-clean-12, outside the project's checks)
   The routed 4.0 lane and the 2.1 lane that release 2.2 uses, read with
   their extracted SPEF at SS and the 4.0 lane's functional constraints.
   The 4.0 lane's regional gate is clocked 16.7 ps after the ``core_clk``
   pin and its last leaf 162.5 ps after it, 145.8 ps below the gate; the
   2.1 lane's gate is clocked at 33.4 ps, behind the root buffer that the
   4.0 lane's tree stage takes out, and its last leaf at 166.9 ps, 133.5 ps
   below the gate. The latest leaf of each group below either gate has three
   cells between it and the gate. In the 2.1 lane the gate drives two buffers beside it (27.3
   ps for that stage); in the 4.0 lane it drives seven loads across the
   lane, the large groups' local gates among them, after its first buffers
   were taken out (37 to 47 ps), and a local gate takes 26 to 35 ps where
   a buffer took 29. 1,167 of the 4.0 lane's 1,452 leaves lie more than
   133.4 ps below the gate, so no single branch sets the figure. At the
   top, with its extracted SPEF, the latest leaf of every bank group lies
   on the write data gate's tree (a write data register, or in group 3 a
   spare flop on one of its leaf nets), 133.4 to 139.8 ps below that gate,
   which is clocked 22.5 to 32.6 ps after the group's regional gate.

lane-power-tree-probe-1 to -3 (working build, one setting appended to the lane's settings for each run and not kept)
   Three changes of the lane's tree stage, each judged on the routed lane
   with its extracted SPEF by the session above (gate-to-leaf latency at
   SS, 145.8 ps before): clusters of 16 pins in place of 24 gave 162.1
   ps; root buffers kept below the gate, 161.2 ps; a cluster diameter of
   30 um in place of 40, 152.5 ps. None is kept.

split-power-1 (the build of signoff-clean-12, with the shares of ddfcfb3)
   The lane keeps what its side needs with 10 ps in hand, rounded up to 5
   ps: 245 ps of the events and write announcements, 280 ps of the read
   port and 160 ps of the FFT inputs. ``make signoff-rxbuf_lane_power``
   gave ``SIGNOFF PASS`` (29 passed; setup +2.6 ps at SS on the read
   words, +59.1 ps at TT and +83.0 ps at FF on the FFT inputs; hold +10.5
   ps at FF), ``make RELEASE=4.0 port-split`` closed every group and
   ``make RELEASE=4.0 check-handoff-sdc`` found 8 cases alike within 0.1
   ps. A lane flow that read the shares placed the lane otherwise (its
   placed DEF differed), so the lane's synthesis and flow keep the grade's
   budgets, which give the lane more time on these three groups.

   .. list-table:: Crossing split of release 4.0 (ps)
      :header-rows: 1

      * - group
        - lane keeps
        - lane needs
        - lane margin
        - top budget
        - top uses
        - top margin
      * - ``cal``
        - 365.0
        - 360.0
        - 5.0
        - 443.3
        - 322.6
        - 120.7
      * - ``rd_pair_data``
        - 205.0
        - 202.4
        - 2.6
        - 603.3
        - 521.6
        - 81.7
      * - ``rd_command``
        - 455.0
        - 385.3
        - 69.7
        - 353.3
        - 267.0
        - 86.3
      * - ``evt_announce``
        - 245.0
        - 231.4
        - 13.6
        - 563.3
        - 480.2
        - 83.1
      * - ``wr_data``
        - 375.0
        - 254.4
        - 120.6
        - 433.3
        - 36.4
        - 396.9
      * - ``demod``
        - 280.0
        - 266.8
        - 13.2
        - 528.3
        - 448.9
        - 79.4
      * - ``fft``
        - 160.0
        - 149.8
        - 10.2
        - 3787.0
        - 2984.1
        - 802.9
      * - ``skip_request``
        - 2147.0
        - 158.9
        - 1988.1
        - 1800.0
        - 1776.9
        - 23.1

ci-4.0-8 (fresh clone of 8003e08, empty HOME and build folder)
   ``.ci/run`` passed in 1,075 s, beside the first 18 minutes of
   signoff-clean-13.

signoff-clean-13 (fresh checkout of 8003e08, empty build, ``make -j2 signoff SIGNOFF_ARGS=--record``)
   Ran to its end in 7,288 s; the machine's memory in use peaked at 40.7 GB
   of 47. Every one of the thirteen configurations gave ``SIGNOFF PASS``
   with ``runs/signoff.csv`` unchanged: the lanes in 160 to 295 s, the tops
   in 844 to 937 s, the 4.0 lane with 28 checks passed and the 4.0 top with
   31 (faults 23 of 23, largest process 13.1 GB). The DEF, netlist and GDS
   of every level equal those of signoff-clean-12 (33 files,
   ``scripts/compare_builds.py``). Of the own checks, the 4.0 region table
   failed as listed and the 4.0 crossing split closed every group, but
   release 2.0's flat timing failed: ``build/reports_2.0/flat/ss/timing.rpt:
   unexpected section setup``. The reports time a release flat in a make of
   their own, and the crossing split in the same ``make -k`` needs the same
   SS table, so under ``-j2`` two sessions timed SS into one folder at once
   and the report was read while the second wrote it. Earlier clean runs did
   not meet the race. Since 0bd8f5e each release's reports run alone before
   its other checks.

signoff-checks-13 (the build of signoff-clean-13 at 0bd8f5e, ``make -j2 signoff`` with each ``signoff-LEVEL`` given to make as old, so that only the own checks ran)
   Ended in 748 s with make's exit status 2 and one failed rule, the 4.0
   region table, on gate-to-leaf latency as listed. Every other own check
   of every release passed, release 2.0's flat timing and the 4.0 crossing
   split among them, whose table equals that of split-power-1. The summary
   at the end of the output is in ``excerpts/signoff_checks_13.txt``.

ci-4.0-9 (fresh clone of 0bd8f5e, empty HOME and build folder)
   ``.ci/run`` passed in 741 s, beside signoff-checks-13.

Release 4.0 against release 2.2
-------------------------------

Release 4.0 on the layouts of 67e3988 (power-power-15, top-power-signoff-15,
reports-power-15 and lane-power-signoff-11; signoff-clean-11 and
signoff-clean-13 gave the same figures) against release 2.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 4.0
   * - top standard cells, workload at SS (mW)
     - 4.619 (clock tree 1.792)
     - 3.269 (1.297)
   * - one lane (mW)
     - 3.165 (0.860)
     - 1.676 (0.351)
   * - 16 SRAMs, each once, estimate (mW)
     - 46.841
     - 2.423
   * - block (mW)
     - 64.119
     - 12.398
   * - top setup at SS, hold at FF (sign-off, ps)
     - +47.0, +4.9
     - +13.8, +10.1
   * - flat setup at SS, hold at FF (ps)
     - +31.7, +9.0; shift hold -60.6
     - +21.8, +10.1; shift hold +10.1
   * - insertion at SS, skew at SS (ps)
     - 525.8, 39.6
     - 538.6, 69.8
   * - least regional enable setup slack (ps)
     - 56.9
     - 134.0
   * - utilization, top and lane
     - 51.99%, 58.85%
     - 51.60%, 58.08%
   * - wire at the top (um)
     - 618,790
     - 621,128 (sign-off)
   * - IR drop, lane and top
     - 0.47%, 1.23%
     - 0.75%, 0.70%

Path classes
------------

Worst setup slack of the top's classes with the flow's constraints (``make
power-paths``), before the stages moved in front of the gates:

.. list-table::
   :header-rows: 1

   * - class
     - placement (ps)
     - global route (ps)
   * - pair words into the lanes
     - +39.5
     - +93.2
   * - write announcement
     - +25.2
     - +62.4
   * - read port
     - +177.5
     - +147.5
   * - regional enables
     - +259.4
     - +88.4
   * - local enables
     - +217.3
     - +175.7
   * - calendar commands
     - +26.2
     - +43.0
   * - grant path
     - +100.4
     - +100.7

After routing, sign-off's worst setup path is inside the calendar (+28.3
ps) and its worst hold path on the grant port in shift (+1.3 ps at FF).
