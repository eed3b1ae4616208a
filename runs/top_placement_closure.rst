Top placement setup closure
===========================

Runs ``top-place-1`` to ``top-place-12``, on the RTL of commits 9f54255
(before) and 79090da (after), SS corner, 5% OCV, lane views
of the placed lane.

Cause
-----

The top's first placement (``top-place-1``) missed setup at SS by 351.8 ps
on real paths (TNS -3,157 ps over 54 endpoints). About 300 ps of that came
from lane views written with the flow's constraints, which put ``scan_clk`` on
all three lane clock pins and related the FFT inputs to ``core_clk``; with
views written from the views' own constraints the same RTL gave -58.0 ps
(TNS -285.4 ps, 19 endpoints). The grant input register mixed port checks with logic that needed
the calendar's slot and symbol, so the register sat between the port and the
centre and both halves of the grant path carried part of a 355 um wire. The
calendar then took the grant, the lanes' write announcements and the stream's
follow decision through deep adder and mux chains. The pair-mux select drove
512 loads from one register, and grant_ready and rd_valid hung on the end of
the shared reset tree.

Changes
-------

* The grant input register holds the raw fields. All checks, the age, the
  distance and the ring lookup run in the calendar between edges 0 and 1, the
  lookup from tables that the calendar forms from its own registers. P and the
  slot are taken as they stood at the handshake edge.
* The stream keeps the ring slot and the last PRB instead of row and count
  counters, and registers the next state for an issued and for a held read.
  The grant table registers its next symbol and valid flag for both outcomes
  of the follow. The late issue only selects after the edge.
* Each bank group gives every 32-bit slice of its pair muxes its own copy of
  bank bit 0, takes write bank and row from the registered announcement, and
  clears rd_valid from a synchronizer of its own. grant_ready has its own
  synchronizer too.
* The next-capture register is split per half of the strip, and the
  successor symbol is kept in registers.

The pipeline is unchanged: first PRB at edge 5, 8 at most.

Results
-------

Same lane views and flow, original RTL against changed RTL:

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
worst real setup slack      -58.0 ps    +47.5 ps
real TNS                    -285.4 ps   0
failing real endpoints      19          0
synthesized cells           9,532       9,818
placed cells                15,069      16,339
design area                 58,712 um2  58,833 um2
==========================  ==========  ==========

Lines from the placed report::

  u_lane1/rd_pair1_data[148] (rxbuf_lane)  745.1  697.7   47.5 (MET)
  u_calendar.u_stream.active_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  884.6  822.6   62.0 (MET)
  grant_ready (output)                  493.0  341.2  151.8 (MET)

Not closed or not checked
-------------------------

scan_out[8] still missed its functional output budget by 112.9 ps, because
the top's core chain ended at the east end of the strip. The next record
covers that fix. Hold, clock tree, routing, equivalence and the four-state simulation
were not run. The bench passed 18 of 18 items before and after, with the same
output in every run.
