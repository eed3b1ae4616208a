First full pass
===============

This pass took both levels from placement through the clock trees, routing,
fill and the GDS merge to the full sign-off. The lane was routed first and its
views written from the routed layout; the top was then placed against them.
Every figure below is at SS with 5% OCV for setup and at FF for hold, unless
the line says otherwise. The runs named here are rows of the table in
``README.rst`` in this folder.

Lane routing and the pin plan
-----------------------------

The first lane route (lane-route-1) overflowed global routing by 4,203 tracks
on 3,297 gcell edges, all on the horizontal layers M2 and M4. The congestion
report named the read words of both pairs at nearly every overfull edge::

    violation type: Horizontal congestion
      srcs: ... rd_pair0_data[100] rd_pair0_data[102] ... rd_pair1_data[12] ...
      comment: capacity:13 usage:19 congestion:6

The pair-0 word entered at the west half of the south edge and the pair-1
word at the east half, so every bit crossed about 100 um of the lane to meet
its partner at the pair mux, and the expanded REs then spread again across
the whole north edge. A lane of 17.55 um has only M2 and M4 for that. The pins
of the read words, the write word and ``demod_data`` are now placed one RE
slice at a time, so the bits of each RE run straight from the south edge to
the north edge, and the top spreads the pairs' words over its own M6, which
is free above the lanes. The detailed route was stopped at 959 markers.

.. list-table::
   :header-rows: 1

   * - run
     - global overflow
     - router markers
     - setup (ps)
   * - lane-route-1, pairs at either end
     - 4,203 tracks, 3,297 edges
     - 959, stopped
     - +54.5 at placement
   * - lane-route-2, RE slices
     - 17 tracks, 17 edges
     - 14, on M5 at the north pins
     - +67.8 at placement
   * - lane-final-1, pins clear of the straps
     - 17 tracks
     - 0
     - +101.1 extracted

The 14 markers of lane-route-2 were north-edge pins drawn against the M5
supply straps, which the router cannot move. The pin script now spreads pins
over the stretches of each edge that keep 0.15 um clear of the straps.

Clock tree of the top
---------------------

The trunk and the H are built by script, and the tree builder was meant to
work only below the taps. The first tree (top-cts-1) had a tree on every
trunk net too, because the script tested for a variable where the level
defines a procedure, so ``-clk_nets`` was never given. core_clk then reached
the top's registers between 370 and 655 ps. With the nets given, group 3's
tree came out 60 ps later than the other three (182 against about 120 ps
below the gate): its gate had been handed to the tap of group 2, which was
nearer to where the placer had left it. Each gate now goes to the tap of the
registers it clocks. The SRAMs hang on buffers of their own beside the leaf
buffers, and every branch below a tap is brought to the lane registers'
arrival with buffers of the trunk's type; timing repair after the tree may no
longer skew it.

.. list-table::
   :header-rows: 1

   * - run
     - top core_clk registers and SRAM pins (ps, placement estimate)
     - lane registers (ps)
   * - top-cts-1, no net list
     - 370 to 655
     - about 600
   * - top-cts-3, net list, gate at the wrong tap
     - 531 to 617, group 3 mean 614
     - 548
   * - top-cts-6, gates at their own taps, branches matched
     - 530 to 580
     - 539

Top routing and the lane abstract
---------------------------------

The top's first routes (top-route-1 and -2) each left about 6,000 markers, of
which 5,089 were shorts on M5 between a top wire and ``u_lane*`` at the
lanes' south and north edges, one for nearly every lane pin::

    violation type: Short
      srcs: net:net9033 inst:u_lane0
      bbox = (31.0560, 118.8000) - (31.0800, 118.8910) on Layer M5

The abstract written for the lane covered each routing layer whole, pins
included, so any wire reaching a pin entered the obstruction. Windows cut
around single pins (top-route-3) left slivers between them that no wire
could pass and gave 10,178 spacing markers. One band along each edge with
pins, from the first pin to the last and 0.1 um deeper than the pins, left
29 markers at the ends of the bands (top-route-4); with 0.3 um beyond the
end pins the top routed with none (top-route-5). The lanes also sit on the
M5 track pitch now, so their pins lie on the top's tracks.

First sign-off of the top
-------------------------

The first full sign-off of the top (top-signoff-1, on top-route-5) passed 23
checks and failed six:

* slack: hold in shift mode at FF, -3.5 ps at
  ``grant_slot_offset[1]`` into ``u_grant_input.slot_offset_q[1]``. The flow
  timed the functional ports against their own clocks only. It now also
  times them on scan_clk, as sign-off's shift mode does.
* drc: 318 markers of ``M6.W.2`` (M6 at most 0.64 um across) and 43 of
  ``V7.M7.EN.1``, all in the supply stacks from the M5 straps to the 1.6 um
  M8 straps, whose M6 and M7 pads were as tall as the strap. The M8 straps are
  now 0.544 um at half the pitch.
* electrical: ``scan_clk`` reached the three root muxes with no port buffer.
* crossings: the top had no ``[[crossing]]`` entries yet.
* mutants: the pending row had to go, since the check passed (28 of 30).
* levels: the lane's GDS had been rebuilt since the lane's own run.

Flat timing on that layout met setup and hold at both corners (SS setup
+36.5 ps, FF hold +1.4 ps), but the region table failed: core_clk registers
lay between 464 and 545 ps and fe_clk registers between 426 and 463 ps, a
window of 118 ps over both clocks. Stages of the trunk's buffer at the fe_clk
root now bring the lanes' fe_clk registers to the core_clk target.

Final runs of the pass
----------------------

The lane keeps M5 clear of its own wiring in its south and north bands,
except 0.072 um beside each pin (the M5 spacing to metal wider than 0.025 um),
so the bands that its abstract opens hold nothing the top could meet. Keeping
the lane's wiring in the bands as obstruction instead left 142 end-of-line
markers at the top (top-route-7). With the bands clear the top routed with no
marker (top-route-8), and both full sign-off runs (lane-signoff-5,
top-signoff-3) passed every check but the lane's mutant score, which leaves the
lane OPEN and the top's ``levels`` check with it.

.. list-table::
   :header-rows: 1

   * - figure
     - lane (lane-signoff-5)
     - top (top-signoff-3)
     - flat (make reports)
   * - setup at SS
     - +143.7 ps
     - +49.1 ps
     - +20.9 ps
   * - hold at FF
     - +8.1 ps
     - +7.1 ps
     - +9.6 ps
   * - router markers, DRC, LVS
     - 0, passed, passed
     - 0, passed, passed
     - -
   * - static IR drop
     - 0.30%
     - 1.24%
     - -
   * - power at SS, workload
     - 2.87 mW
     - 111.8 mW, of which 107.2 mW in the SRAMs and lanes
     - -
   * - clock insertion and skew, every flop and SRAM pin
     - -
     - -
     - 546.8 ps and 84.9 ps at SS, 347.5 ps and 46.6 ps at FF

The worst flat setup path lies inside the calendar
(``u_calendar.follow_taken_q`` to ``u_calendar.start_follow_ring_q[1]``,
+20.9 ps), a path of the top alone that sign-off reads 28 ps better. Flat
timing reads the router's own extraction, while sign-off extracts afresh,
which is the likely cause; it was not analysed further. Flat hold at FF
(+9.6 ps) lies close to the lane's own +8.1 ps.

Not run or not judged in this pass: an ECO stage (nothing needed one), the
top's own abstract and timing views, and the skew spread that counts early
against late arrivals (the region table uses late arrivals; sign-off's own
skew figure over the top's registers, early against late, is 204 ps).
