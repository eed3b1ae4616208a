Release 1.1: register ring reach by ECO
=======================================

Release 1.1 widens the ring's hop count to six bits and lets a node carry out
only frames that arrive with done clear. It was made as a functional ECO on
the routed 1.0 databases of both levels (``lane-route-9`` and
``top-route-11``), with the RTL and test changes as the patches in ``eco/``.

The ECO runs
------------

Synthesis of the patched RTL changed the whole netlist, not only the ring
node: the lane came out at 8,365 cells against 8,455 for 1.0, and the top at
9,824 against 9,742, with different gate and net names throughout. Comparing
netlists by structure was therefore useless, and the cone script compares
them by function. Simulating both netlists on 16,384 random values of every
port and register output, it found the same five changed register inputs at
both levels and nothing else:

::

  eco cones: 3143 state inputs and output ports compared, 5 changed, 0 of the patched netlist not in the routed one
  eco cones:   changed: u_ring_node.frame_owned$_DFFE_PP_/D
  eco cones:   changed: u_ring_node.out_data[3]$_DFF_P_/D
  eco cones:   changed: u_ring_node.out_data[4]$_DFF_P_/D
  eco cones:   changed: u_ring_node.out_data[5]$_DFF_P_/D
  eco cones:   changed: u_ring_node.out_data[7]$_DFF_P_/D

These are the registers that the patch touches: ``frame_owned`` takes the new
carry-out condition, ``out_data[7]`` the done bit, and ``out_data[5:3]`` the
three new bits of the decrement. ``out_data[2:0]`` keep their function,
because the old and the new decrement agree in bits 2..0. The two scan outputs
differed as well, since the RTL ties them low and the layout drives them from
the chains, and they are left out of the comparison.

The copied cones stopped at routed nets of the same function, so the lane
took 21 new cells and the top 17. Six gates of the lane's old hop logic, and
eight gates and one repair buffer of the top's, were left without loads and
removed. Each ECO stage took under a minute, and the detailed router
finished with no violation after two passes at each level.

The picture shows the lane's change (``lane-eco-1``) over the 1.0 placement:
the new cells are filled red, the removed gates blue, the wires of the new
nets orange, and the 1.0 cells around them are outlined. Every 1.0 cell
stayed where it was, and the new cells went into free sites beside the ring
node. ``make eco-pictures`` draws both levels.

.. image:: rxbuf_lane_eco.png

At the top (``top-eco-1``) the new cells went into free sites of one row
near the north edge, spread over about 150 um west of the removed gates
(blue, at the east end of the window). Each new cell is put at the centroid of
every pin on the nets that it connects to, and some of the nets it reads (the
ring inputs after their port buffers, the reset and the byte-position
decodes) have loads far along the edge. The wires of the new nets (orange)
therefore run back along the row: the top holds 1,470 um more wire than in
1.0 (617,848 against 616,378 um; the lane 125 um more). Every path
through them has more than 4 ns of slack on the 10 ns ``ring_clk``, so the
placement was kept, and it is listed as a weakness: weighting the centroid
by the register that each cone feeds would keep a cone beside its node.

.. image:: rxbuf_eco.png

Checks seen to fail
-------------------

The first sign-off run of the ECO'd lane (``lane-eco-check-1``) could not
start its ``frozen`` check: the sign-off command's reader refused the layout
tool's database (``incompatible database schema revision 0.139 > 0.129``).
The start of both ECO configurations is now the 1.0 DEF, which holds the same
placement, pins and outline. The next run (``lane-eco-check-2``) failed
``frozen`` on the six removed gates, as it must (``fail placement: 6 changes:
_08481_ (removed) ...``), and the top's on its nine. They are now listed under
``except`` with the reason, and ``frozen`` passed with every other 1.0 cell
in place, the clock tree unchanged and no cell moved or resized.

The view check, extended to the ends of each table and to the TT views, first
failed on the ECO'd layouts (``view-check-1``) with 60 findings, all on the
top's ten ``fft_*`` inputs at large input slew, where the view's setup was up
to 7.3 ps smaller than flat timing at every corner. The model writer keeps
the wire from each input port to its first cells at its zero-slew delay, while
the timer's late delay on that wire grows with slew. Bounding the ports'
input transition in the views' constraints changed nothing, since the writer
ignores port slews, and the writer has no option for its index points. The
top's views are now corrected after they are written (integration notes,
"View check"), and the check passed (``view-check-2``, worst remaining
difference on those inputs 0.2 ps, 1.3 ps over the top's ports).

Before and after
----------------

Sign-off figures of the 1.0 runs (lane-signoff-7, top-signoff-5) and the ECO
runs (lane-eco-signoff-1, top-eco-signoff-1), from one ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - setup at SS
     - +154.9 ps
     - +154.9 ps
     - +46.2 ps
     - +46.2 ps
   * - hold at FF, worst mode
     - +4.8 ps (shift)
     - +4.8 ps (shift)
     - +2.8 ps (func)
     - +2.9 ps (func)
   * - cells added / removed
     -
     - 21 / 6
     -
     - 17 / 9
   * - nets rerouted
     -
     - 53
     -
     - 56
   * - placed cells
     - 10,563
     - 10,578
     - 22,542
     - 22,550
   * - synthesized cells
     - 8,455
     - 8,365
     - 9,742
     - 9,824
   * - power by sign-off
     - 2.86 mW
     - 2.86 mW
     - 105.26 mW
     - 105.27 mW
   * - static IR drop
     - 0.42%
     - 0.42%
     - 1.16%
     - 1.16%
   * - mutants, all / control
     - 93.3% / 95%
     - 93.3% / 95%
     - 93.3% / 90%
     - 96.7% / 90%
   * - coverage, lines / branches
     - 99.8% / 99.5%
     - 99.8% / 99.5%
     - 99.5% / 98.7%
     - 99.5% / 98.7%

The top's mutant draw is the same in both runs. The ``decision_capture``
mutant of design review row C9, which changes no port, survived in
the 1.0 run and did not survive in the 1.1 run, as in one earlier 1.0 run.

The changed paths all start or end on ``ring_clk`` registers with a 10 ns
period, so the worst slacks of both levels stay on ``core_clk`` paths that the
ECO does not touch. The worst setup path through a new cell at the top leaves
4,297 ps at SS (``ring_in_valid`` into ``u_ring_node.out_data[4]``, the ECO
stage's own report with the router's extraction).

Not checked
-----------

The ECO stage times only at SS. Hold at FF through the new cells rests on
sign-off's own FF run. The random simulation that picks the cones is no
proof, and sign-off's ``equiv`` and ``rtl`` checks stand in for one. Sign-off
draws few mutants in the new hop logic (six at the lane, eight at the top, all
caught), so six hand-made variants of the ring node, the whole 1.0 node among
them, were run against the patched benches once, outside sign-off, and each
was caught.
