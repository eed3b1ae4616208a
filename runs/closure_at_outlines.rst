Closure at the locked outlines
==============================

Runs ``lane-route-6`` to ``lane-route-9`` and ``top-route-9`` to
``top-route-11``, then the sign-off runs ``lane-signoff-6`` and
``top-signoff-4`` of one ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit 327644e. The layouts of that checkout are bit-identical to
those of commit f43fb92 in the working build (same DEF checksums), so the
project's own reports ran on the working build.

Outlines
--------

The outlines come from the routed areas of the first full pass: the lane
drops from 65 to 62 rows (169.5 x 16.74 um, 2,837.5 um2, goal 2,840) and the
top from 516 to 515 rows (740.0 x 139.05 um, 102,899 um2, goal 102,950). The
lane's global route on M1-M5 at the lower height left 4 tracks of overflow on
4 edges (``lane-route-6``, was 7), so detailed routing went ahead and ended
with no marker; the final lane (``lane-route-9``) left 5. The top's global
route left 173 to 219 tracks, horizontal and at the lane edges as in the
first pass, and detailed routing ended clean in every run.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (lane-signoff-5, top-route-8)
     - at the outlines (lane-route-9, top-route-11)
   * - lane utilization, routed
     - 55.6%
     - 58.5%
   * - top utilization, routed (core less the lane outlines)
     - 52.21%
     - 51.94%
   * - lane setup at SS, sign-off
     - +143.7 ps
     - +154.9 ps
   * - lane global-route overflow
     - 7 tracks
     - 5 tracks

Bank group 3's clock arrived late
---------------------------------

With sign-off's extraction the flat table put group B3 at 552.9 to 579.0 ps
at SS, against 495 to 531 ps for the other groups, and the worst setup pair
skew at 99.0 ps (``u_bank_group3.u_sram3`` into lane 3's read register), 1 ps
inside the limit. B3's leaf buffers spread over 309 um, against 140 to 208 um
for the others: global placement had drawn 22 of its registers (write
announcements, read stage and PRB registers) up to 280 um towards the centre,
where the stream controller's commands come from and its hold logic goes to.
The tree builder balanced the whole subtree to those sinks and padded the near
branch, four levels deep where the others have two. Group 0 had 21 registers
drawn east in the same way.

Placement regions for each group's registers were tried first
(``top-place-13``). The global placer placed each region apart from the rest,
the wire length doubled (1.33 m against 0.58 m of HPWL) and setup after the
tree read -329 ps, with 87,035 tracks of global-route overflow. Regions made
only after global placement (``top-place-14``) were worse: legalization moved
every other cell out of them (HPWL +256%, -1,023 ps). Both runs were stopped.
The placement script now moves a group's registers that lie outside their
group back to its nearest edge once, after global placement, and
legalization only finds them a site (commit cd26cac).

.. list-table::
   :header-rows: 1

   * - flat timing, SS, sign-off's extraction
     - before (first-pass layout)
     - after (top-route-10)
     - final (top-route-11)
   * - B3 insertion, max
     - 579.0 ps
     - 526.1 ps
     - 507.5 ps
   * - late skew, every core_clk and fe_clk pin
     - 88.5 ps
     - 68.1 ps
     - 40.6 ps
   * - worst setup pair skew
     - 99.0 ps
     - 68.2 ps
     - 72.5 ps
   * - top setup after routing (router's figure)
     - +20.9 ps
     - +39.8 ps
     - +33.5 ps

Flat timing against sign-off
----------------------------

Flat timing had read the router's own parasitics and put the calendar path
``u_calendar.follow_taken_q`` to ``start_follow_ring_q[1]`` 29.5 ps below
sign-off's figure. Each level is now extracted from its DEF with the kit's
extraction rules and sign-off's via resistances (``scripts/extract_parasitics.tcl``),
which writes the same SPEF as sign-off's own extraction, and each lane's SPEF
is read under its instance.

.. list-table::
   :header-rows: 1

   * - reading of the calendar path, first-pass layout, SS
     - slack
   * - flat, router's parasitics (before)
     - +20.9 ps
   * - flat, sign-off's extraction (after)
     - +33.7 ps
   * - sign-off, func SS
     - +50.4 ps
   * - static timer alone, same netlists and SPEFs
     - +50.4 ps

The remaining 16.7 ps comes from the layout tool's timer, which adds a delay
for inputs that switch together on two cells of that path; the stand-alone
static timer on the same files agrees with sign-off to 0.1 ps. The flat
figures in the README therefore read a little pessimistic.

A port lost its buffer
----------------------

The first clean-checkout sign-off of the lane failed one electrical item:
"1 ports meet logic with no buffer or pad between: cal_enable". Setup repair
after routing had removed the port's buffer as needless (133 buffers removed
in that step), leaving 107 um of bare M5 from the pin to an OR gate. The nets
between the ports and their buffers are now marked not to be touched once
every port has its buffer (commit f43fb92), and the rerun passed.

Power
-----

The top's sign-off figure (111.8 mW in the first pass, 105.3 mW in
top-signoff-4) counts each SRAM twice: its Liberty power from the workload
activity (2.61 mW in top-signoff-4, nearly all the clock pin's
1.345 pJ an edge, since the workload keeps the gates open 99.9% of the time)
and the 3 mW per SRAM that the locked limits add on top. The lanes add the
lane's own run, 2.87 mW each, and the top's cells 4.6 mW. Counted once the
block is 57.4 mW. The breakdown by level, clock domain and clock tree, and
the saving of the regional gates over a skipped symbol (57.3 mW while closed,
47.3 of it in the bank groups), are in ``doc/power_table.rst``, generated by
``make power-table`` from the workload activity. The SRAM figures rest on a
typical-only model and are estimates, and lanes 1 to 3 take lane 0's
internal activity, because the workload records only lane 0's cells.

Release
-------

On the same checkout, brought to commit 0303d40 (documents and records only,
no stage rebuilt), ``signoff run signoff/NAME.toml --release`` gave
``SIGNOFF PASS`` for the lane (lane-release-1, 28 checks passed) and the top
(top-release-1, 30 passed). The verdict lines are in
``excerpts/release.txt``. CI (``.ci/run`` with an empty home) passed on a
fresh clone of the same commit in 19 minutes.

Checks seen to fail
-------------------

On the final layouts every own check was run on its planted faults and
failed as planted: the 19 report probes (``make report-probes``, the new
utilization band among them with the top measured 40 um wider, 48.96%), the
scan, reset and lane gate probes (``make probes``, ten), and the two view
probes (``make check-views-probe``). The view probe for a missing view first
failed for another reason: with a relative build folder its output went below
the folder that the check changes into. That was mended after release 1.0
(commit after 356b068); the probe is not part of ``make signoff``.

Not run or not checked
----------------------

* The ECO stage was not built: no violation was left after routing.
* The view check compares each arc at one slew and load, and the TT views
  are not compared.
* The gate saving is computed from the workload's activity with the gated
  nets held still, not from a bench run with skipped symbols.
