Release 3.0: the stacked top for a 400 um slot
==============================================

Release 3.0 lays out the 2.2 source afresh in a 383.94 x 267.84 um outline,
with the 2.1 lane placed four times unchanged and ``core_clk`` at 833.3 ps.
This record follows the runs that decided the layout, the failed ones too.
Setup is at SS with 5% OCV and hold at FF, both in ps. "Stage" figures come
from the flow's own timer with the flow's constraints and placement or
extraction estimates, "sign-off" figures from ``signoff run`` with the lanes
as their views, and "flat" figures from the project's flat timing with all
four routed lanes.

Synthesis
---------

short-synth-1 (commit 81463ee)
   The 2.2 source against the grade's constraints, with the release 1.1
   script and settings: 9,977 cells, 2,007 flops, worst slack -46.8 ps at
   synthesis's own estimate, which derates cells by a further 5%. The late
   paths are the calendar's start decision and the stream's PRB count, which
   the layout's repair closes with threshold swaps and sizing.

Floorplan and first layout
--------------------------

short-layout-1 (commit 60ff734)
   The first floorplan blocked only three of the six plain channels. The
   SRAMs of the upper row landed 12 nm above the requested 146.1 um on the
   0.048 um grid, and the channel search matched rows by the requested y. It
   now groups the SRAMs by the rows they occupy; this was fixed before the
   placement was judged. Placement then met every path but the tags of the
   read port: ``demod_prb[0]`` at -49.4 ps with ideal clocks, from lane 0's
   pin 132 um below the north edge through an RVT BUFx2. The tree and its
   repair left -1.9 ps (``demod_valid``) and hold at +10.3 ps. Global
   routing left 249 tracks over the adjusted capacity of M6 on 239 edges,
   none short of real tracks, and the detailed router ended with 0
   violations. The upper lanes had landed at 245.712 um, off the 0.27 um
   row grid, for the same reason as the SRAMs.

short-timing-1
   ``signoff run --only timing`` on short-layout-1 with a copy of the 3.0
   configuration that points at the finished top without spares: setup
   +17.9, hold +6.8, every timing group passed.

short-layout-2 (commit 9f45b7f)
   The upper row moved to the 2.16 um grid that rows and M4/M5 tracks share:
   lanes at 246.24 um, SRAMs at 146.64 um, middle band 11.1 um, north band
   4.86 um. The floorplan now stops if a lane lands off the row grid. Stage
   figures: placement -49.4 (the same tags), tree -3.5 before the last
   repair and +10.6 hold, global route 211 tracks over the adjusted M6
   capacity on 206 edges (none short of tracks), router 0 violations, routed
   repair +13.0 and +7.7. Sign-off timing (short-timing-2): setup +27.9,
   hold +6.5.

The worst setup slack of each path class, from ``make short-paths`` on
short-layout-2 (stage, SS, flow constraints; placement with ideal clocks,
global route with the built tree):

.. list-table::
   :header-rows: 1

   * - class
     - placement (ps)
     - global route (ps)
   * - read port, lanes 0 and 1
     - -49.4 (``demod_prb[0]``)
     - +21.6 (``demod_valid``)
   * - read port, lanes 2 and 3
     - +227.7
     - +190.0
   * - FFT inputs, lanes 2 and 3
     - +1685.8
     - +1784.9
   * - FFT inputs, lanes 0 and 1
     - +1874.0
     - +1793.3
   * - skip requests
     - +1882.8
     - +1545.4
   * - calendar to lanes 2 and 3
     - +28.2
     - +75.4
   * - calendar to lanes 0 and 1
     - -12.3
     - +123.4
   * - grant path
     - +146.8
     - +95.7
   * - bank group enables
     - +251.4 (ideal)
     - +83.4
   * - all paths
     - -49.4
     - +4.5 (calendar, ``entry_valid_taken_q[2]``)

The global-route overflow lies on M6 over the two SRAM rows, where the pair
words spread, as in the strip, whose 1.0 top left 219 tracks over the
adjusted capacity. The tightest area is the middle band at the centre node
(98% of what detailed routing can fill).

Lane budgets and spare groups
-----------------------------

lane-short-signoff-1 (commit 8a8b2a0)
   The 2.1 lane against the budgets split for the stack: it keeps 170 ps of
   the FFT inputs (155.2 ps needed), 185 ps of the skip request (174.6 ps)
   and 310 ps of the read port (295.7 ps). PASS, 28 passed, with the 2.1
   figures (setup +10.0, hold +4.8). ``[frozen]`` could not be held against
   the 2.1 lane itself, since sign-off refuses a start equal to the final
   layout ("frozen.start is the final layout itself"); it keeps release
   2.1's comparison with the 2.0 lane instead.

short-spare-1 (commit 7a02320)
   The spare stage on short-layout-2 with the 3.0 settings: the enables with
   the least setup slack and the wires of the paths under 25 ps are found by
   query (bank group 0's enable, 90.3 ps, avoided; 39 nets of 2 paths kept
   clear). At the strip's cover reach of 22.5 um the cover gave 27 groups,
   under the check's 28, so the 3.0 settings use 21 um: 32 groups, 448
   cells, every register within 21.31 um of a group, utilization 52.05%. 9
   signal nets and 31 clock nets were routed again; stage setup 13.0 and
   hold 8.0. The strip's spare layouts came out byte for byte with the
   changed stage.

short-signoff-1
   Full sign-off of short-spare-1: PASS, 31 passed. Setup +27.9, hold +6.5,
   IR 0.93% (VDD) and 0.91% (VSS), DRC, LVS and routing clean, 18 of 18
   faults caught, mutants 96.7% and 90.0%, drain 275 cycles, grant latency
   6 cycles at most, wire 730,151 um, 112.3 mW at SS.

Clock pins of the lanes in shift
--------------------------------

Flat timing of shift, new in release 3.0, first failed hold at FF on the
lanes' own synchronizers. In shift all three root muxes pass ``scan_clk``,
and the lane is signed off in shift with one clock on its three clock pins,
so the top must deliver those pins together. The strip's way of matching
``fe_clk`` to the lanes' registers, and a ``ring_clk`` tree left to the tree
builder, did not. These layouts were settings of ``flow/rxbuf_short.tcl``
between commits 3e77840 and b6ecc69, each run to the finished top, its spare
stage and flat timing; only the last was committed. Flat hold at FF in shift:

.. list-table::
   :header-rows: 1

   * - layout
     - clock matching
     - hold (ps)
     - worst endpoint
   * - short-layout-2
     - ``fe_clk`` to the lanes' registers, ``ring_clk`` by the tree builder
     - -29.8
     - lanes' ring-to-core request synchronizers (``ring_clk`` 120 ps early)
   * - short-layout-3
     - ``ring_clk`` also to the lanes' registers, seven root stages
     - -7.4
     - lanes' FIFO read-pointer synchronizers (``fe_clk`` 56 ps late at the
       lane pins at FF)
   * - short-layout-4
     - both to the lanes' ``core_clk`` pins, at the roots
     - -18.7
     - FIFO write-pointer synchronizers (``fe_clk`` 32 ps early at FF,
       where the estimate said 7 ps at SS)
   * - short-layout-5
     - arms unmatched in length, each lane's pins matched
     - -17.2
     - the same
   * - short-layout-6
     - two ``fe_clk`` root stages beyond the estimate
     - -2.3
     - ``ring_out_data[1]`` against the mean arrival that takes in the lanes
   * - short-layout-7
     - one ``ring_clk`` root stage
     - -12.4
     - lanes 0 and 1's ring-to-core synchronizers (their pins got no stage)
   * - short-layout-8
     - each lane's ``ring_clk`` pin to its ``core_clk`` pin plus 25 ps,
       stopping within half a stage
     - -2.0
     - lane 1's ring-to-core request synchronizer
   * - short-layout-9
     - never stopping short of the target
     - -0.5
     - ``ring_out_data[1]``
   * - short-layout-10 (commit b6ecc69)
     - two ``ring_clk`` root stages
     - +4.3
     - met

The cause behind short-layout-4 to -8 is that the placement estimate misses
about 25 ps of ``core_clk``'s arrival at the lane pins at FF, where its trunk
carries the gates and leaves that the other trunks do not. The settings
therefore add two ``fe_clk`` root stages and a 25 ps bias, both measured on
the routed layouts. On short-layout-10 sign-off timing gives setup +46.4 and
hold +1.8 (shift +6.8), and flat timing +38.7 and +9.2, in shift +4.3 at
FF. The lane pins after matching, at SS by the estimate:

.. list-table::
   :header-rows: 1

   * - lane
     - ``core_clk`` (ps)
     - ``fe_clk`` (ps)
     - ``ring_clk`` (ps)
   * - 0
     - 251.0
     - 282.4
     - 284.4
   * - 1
     - 250.6
     - 282.0
     - 286.3
   * - 2
     - 269.6
     - 300.6
     - 304.3
   * - 3
     - 269.2
     - 300.1
     - 307.9

The 25 ps bias and the two ``fe_clk`` root stages were measured on this one
layout, so they hold for it alone. A re-layout of release 3.0 must time shift
flat at SS and FF, check the arrivals at the lanes' three clock pins, and
derive the ``ring_clk`` bias and the ``fe_clk`` root stages again from the
built ``core_clk`` tree, not from the placement estimate.

Earlier releases in shift (run shift-probe-1)
---------------------------------------------

Releases 1.0 to 2.2 were timed flat in the functional mode only, and their
``ring_clk`` trees were not matched to the lanes' ``core_clk`` pins. ``make
shift-probe`` (commit 354f286, on the layouts of the working build, whose
DEFs and netlists equal the a13b86b rebuild) runs each release's flat timing
again with the shift runs added, in ``build/shift_probe/RELEASE``. Every
earlier release misses hold in shift at both corners; functional flat timing
came out as each release recorded it:

.. list-table::
   :header-rows: 1

   * - release
     - layouts
     - hold, SS shift (ps)
     - hold, FF shift (ps)
     - TNS, FF shift (ps)
     - hold, FF functional (ps)
   * - 1.0
     - ``rxbuf``, ``rxbuf_lane``
     - -21.4
     - -63.7
     - -1,472.2
     - +7.1
   * - 1.1
     - ``rxbuf_eco``, ``rxbuf_lane_eco``
     - -12.9
     - -59.0
     - -1,360.3
     - +7.1
   * - 2.0
     - ``rxbuf_1200mhz``, ``rxbuf_lane_eco``
     - -11.5
     - -60.2
     - -1,324.1
     - +9.4
   * - 2.1
     - ``rxbuf_spare``, ``rxbuf_lane_spare``
     - -11.6
     - -60.1
     - -1,323.4
     - +9.0
   * - 2.2
     - ``rxbuf_metal``, ``rxbuf_lane_spare``
     - -10.9
     - -60.6
     - -1,323.6
     - +9.0
   * - 3.0 (signoff-clean-6)
     - ``rxbuf_short``, ``rxbuf_lane_spare``
     - +29.1
     - +4.3
     - 0
     - +9.2

In every earlier release the worst endpoints listed at FF (ten a path
group) are the lanes' ring-node synchronizers: the first stages of the
crossing reset, read request and write request synchronizers, and the
removal checks of the crossing reset synchronizer, in all four lanes. This
is the cause found on short-layout-2: ``ring_clk`` reaches the lane pins
well before ``core_clk`` once both carry ``scan_clk``. The endpoints are
flip-flops outside the scan chains, so by reasoning (not by simulation) the
shifted data do not pass through them; the requirement of hold at FF in both
modes is nonetheless not met in shift by releases 1.0 to 2.2, whose layouts
stay as released. The top's sign-off in shift does not see these paths,
because the lane's views relate each check to the one clock pin that clocks
it.

Release 3.0 against release 2.2
-------------------------------

Release 3.0 from short-layout-10 as rebuilt in the clean run (sign-off
top-short-signoff-1, own checks of ``RELEASE=3.0``; the same DEFs, netlist
and figures again in the uninterrupted clean run signoff-clean-8, sign-off
top-short-signoff-2), release 2.2 from the
clean run signoff-clean-5:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 3.0
   * - outline (um)
     - 740.0 x 139.05
     - 383.94 x 267.84
   * - setup at SS, top with lane views (ps)
     - +47.0
     - +46.4
   * - hold at FF, top with lane views (ps)
     - +4.9
     - +1.8
   * - flat setup at SS / hold at FF (ps)
     - +31.7 / +9.0
     - +38.7 / +9.2
   * - flat hold at FF in shift (ps)
     - not timed
     - +4.3
   * - top margin of the calendar commands (ps)
     - 20.7
     - 144.5
   * - top margin of the read port (ps)
     - not judged
     - 24.4
   * - insertion at SS / FF (ps)
     - 525.8 / 353.0
     - 406.5 / 257.4
   * - skew over every core_clk and fe_clk pin at SS (ps)
     - 39.6
     - 48.9
   * - least enable setup slack at SS (ps)
     - 56.9 (L3)
     - 129.4 (B2)
   * - utilization at the top (%)
     - 51.99
     - 52.01
   * - SLVT share at the top (%)
     - 4.9
     - 9.3
   * - wire at the top (um)
     - 618,793
     - 729,054
   * - power at SS, sign-off (mW)
     - 112.1
     - 112.3
   * - static IR drop at the top (%)
     - 1.23
     - 0.90

The top needs 18% more wire, mostly the read port of lanes 0 and 1 and the
FFT inputs of lanes 2 and 3 across a macro row, and more SLVT cells, since
it was closed by its own flow at 833.3 ps rather than by a timing ECO of a
1.1 layout. Its shorter trunk lowers the insertion by about 120 ps and
frees the enables; the calendar sits within about 275 um of every lane.

Checks seen to fail
-------------------

The 3.0 floorplan check failed, as it must, on a copy of the placed DEF with
the die stretched to 401 um ("FAIL length 401.000 um west to east, over
400.0 um"), and on copies with rows dropped, a channel widened to 12.5 um, an
SRAM turned, a lane moved off its group and the ports of RE 0 of lanes 0 and
2 swapped. The crossing split failed on a copy with the top 1 ps over its FFT
budget. The spare check failed on a 3.0 top without its middle group (33
registers beyond reach).
