Release 2.2: grants_held by a metal-only change
===============================================

Release 2.2 puts ``grants_held`` into bit 6 of ``time_base`` (0x12) by
connecting seven spare cells of release 2.1 on the routed 2.1 top, with new
wires only. The lane is the 2.1 lane. This record follows the runs that
decided the change, the failed one too. Setup is at SS with 5% OCV and hold
at FF, both in ps, at 833.3 ps. "Top" figures time the top with the lanes as
their views, "flat" figures come from the project's flat timing with all four
routed lanes, and "stage" figures from the stage's own timer session with the
flow's constraints.

The register change
-------------------

The bit is the OR of the grant input register's valid flop, the stream's
busy flop and the four valid bits of the grant table, each of them a net of
the 2.1 netlist. The RTL change (``eco/2.2/grants_held.patch``) brings them
to the register file as ``held_pending | table_held``. The read data bit 6
reaches ``u_ring_node.read_holding[6]`` through an AO32 (``_22006_``) whose
A3 input takes the read data from an inverter (``_22005_``) of
``_13265_``. A NAND2 of ``_13265_`` and the inverted term ``(address ==
0x12) & grants_held`` gives the new read data bit, so the AO32 keeps the
read pulse and reset gating as they are, and its A3 is the one load that
moves.

Slack before the cells were chosen
----------------------------------

The slack at ``read_holding[6]`` and through each net to be tapped was read
on the 2.1 top before anything was placed (``make tap-slack RELEASE=2.1``,
and flat timing). The endpoint had 221.7 ps at SS, so the late read data bit
could take one spare gate and an 18 um wire. The four grant table muxes had
91 to 139 ps and the stream's busy flop 87 ps, so their gates went first,
beside the calendar in group 9, and the 50 um wire back to the ring node
goes through group 9's BUFx4. The decode of 0x12 (227.4 ps) joins at the
OAI21 and the read data bit at the last gate, in group 7, 18 um from the
AO32. The nearest groups to the ring node are 7 (x = 191 um) and 9
(x = 241 um); the AO32 lies at x = 209 um.

Runs
----

metal-top-1 (commit f26f5b1)
   The stage connected the seven cells, moved the AO32's A3 and routed the 18
   changed nets on M2 to M7 (the tapped nets whole, since each gains a
   branch). Every cell kept its master and place, no clock wire changed, no
   wire went below V1, and all 114 new V1 pads lay inside their pins' M1
   shapes. The router took up the wires of two other signal nets, ``_12202_``
   and ``_13167_``. Stage setup +43.1 before, +36.5 after.

metal-lt-1 (commit f26f5b1), failed
   ``signoff run signoff/rxbuf_metal.toml --only logic,timing`` on the first
   layout. Equivalence against a synthesis of the 2.2 source passed (6 of 6,
   compared with ``scan_en`` at 0), and so did the comparison with the RTL
   (6 of 6). The timer passed every item: setup +47.1, hold +4.9. frozen
   failed on its list alone: "13 frozen.except names that match no change",
   the changed nets, which the netlist comparison does not name. It counted
   8 changes (the seven spare cells and ``_22006_``), 0 cells added,
   removed, resized or moved, and 20 nets rerouted. The list now names the
   eight cells.

metal-top-2 (commit 00e4913)
   The other nets are held as special nets during the detailed route, which
   the router takes as fixed, and are made regular again after it. The router
   then changed the wires of the 18 changed nets alone, with no DRC or
   antenna violation. Stage setup +33.7, hold +5.0 after.

metal-lt-2 (commit 00e4913)
   logic and timing on metal-top-2: all 14 checks passed. frozen: 0 changes
   to ports, pins, pin order, outline, clock tree and base layers, the
   netlist's 8 changes all listed, 18 nets rerouted. Setup +47.0, hold +4.9.

mask-compare-1 (commit 00e4913)
   ``make mask-compare`` on the flattened 2.1 and 2.2 top GDS: every layer
   up to and including M1 identical, 12 masks made again, V1 to M7 (for
   example M2 1.13 um2 in 101 polygons and V1 0.020 um2 in 61 polygons, all
   between x = 191 and 266 um). ``make mask-compare-probe``: a copy with one
   cell moved by a site fails on 15 base layers and M1, a copy with an M1
   pad beside a pin fails on M1, and a copy with a tie wire moved by a track
   and a via inside its pin passes, naming V1 and M2.

metal-signoff-1 (commit 0e85050)
   The full sign-off of metal-top-2 with the 2.2 bench. 30 checks passed and
   record failed, as it must before the configuration's first recorded run
   ("runs/signoff.csv has no row for rxbuf_metal"). Gate-level simulation 24
   of 24, DRC clean, LVS with 0 shorts and 0 of 29,895 nets open, IR 1.23% on
   VDD, port registers 17.1 ps around their mean at SS (16.8 in 2.1), top
   wire 618,790 um (618,598 in 2.1).

signoff-clean-5 (commit 2ddb087)
   ``make -j2 signoff SIGNOFF_ARGS=--record`` on a clean checkout with an
   empty build folder, 83.4 minutes: all nine configurations passed, the
   eight earlier ones recorded their earlier figures, and every own check
   of the five releases passed (``excerpts/metal_signoff.txt``). The 1.1
   synthesized netlists, the routed netlists of 1.1 to 2.1 and the DEFs of
   2.0 and 2.1 were byte for byte those of the rebuild of commit ec8aa21
   made before any release 2.2 file existed. The rebuilt metal-top-2 gave
   the figures below unchanged. ``.ci/run`` on a fresh clone of the same
   commit with an empty HOME passed in 985 s beside it (run ci-2.2).

top-metal-release-1 (commit fcbb189)
   ``signoff run signoff/rxbuf_metal.toml --release`` on a checkout of the
   release commit with the clean run's build folder: 31 checks passed, the
   frozen, levels and record checks among them. ``make handoff`` gathered
   the 2.2 views (22 files) with a manifest naming fcbb189 and a clean work
   tree (``excerpts/release_2_2.txt``).

Before and after
----------------

Slack in ps through each tapped net's driver and at the register, 2.1 (the
rebuilt spare-top-4) against 2.2 (metal-top-2):

.. list-table::
   :header-rows: 1

   * - net
     - meaning
     - top setup at SS, 2.1
     - top setup at SS, 2.2
     - flat setup at SS, 2.1
     - flat setup at SS, 2.2
     - flat hold at FF, 2.1
     - flat hold at FF, 2.2
   * - ``read_holding[6]`` D
     - the changed register
     - 221.7
     - 156.4
     - 221.3
     - 156.0
     - 48.7
     - 48.6
   * - ``_10988_``
     - entry_valid[0]
     - 114.9
     - 78.5
     - 107.3
     - 70.7
     - 56.0
     - 61.2
   * - ``_10896_``
     - entry_valid[1]
     - 138.8
     - 93.7
     - 121.8
     - 76.6
     - 63.7
     - 71.6
   * - ``_10949_``
     - entry_valid[2]
     - 91.2
     - 63.2
     - 75.9
     - 47.9
     - 46.1
     - 53.6
   * - ``_10921_``
     - entry_valid[3]
     - 96.2
     - 51.5
     - 90.8
     - 51.3
     - 61.2
     - 68.0
   * - ``_01918_``
     - stream active_q, inverted
     - 87.0
     - 64.8
     - 79.4
     - 57.2
     - 40.8
     - 48.0
   * - ``_01919_``
     - grant input valid_q, inverted
     - 286.3
     - 281.3
     - 286.3
     - 281.3
     - 45.0
     - 45.5
   * - ``_14228_``
     - address == 0x12
     - 227.4
     - 159.4
     - 223.3
     - 148.3
     - 98.8
     - 115.0
   * - ``_13265_``
     - read data bit 6, inverted
     - 221.7
     - 156.4
     - 221.3
     - 156.0
     - 80.6
     - 107.7

Each tapped net now drives a spare input 15 to 25 um away and is routed
again whole, which cost the grant table's muxes 28 to 45 ps and the stream's
busy flop 22 ps. Their worst paths end at the calendar's capture decision,
the table's valid flops and the stream's counters, not on the commands to
lane 3. The new nets have 213.5 ps or more at SS, flat.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - top setup at SS / hold at FF (sign-off)
     - +46.4 / +4.9
     - +47.0 / +4.9
   * - flat setup at SS / hold at FF
     - +32.3 / +9.0
     - +31.7 / +9.0
   * - calendar to lane 3, top margin against flat timing
     - 21.3
     - 20.7
   * - least enable setup slack, L3 / B3
     - 57.5 / 61.9
     - 56.9 / 61.2
   * - gate-to-leaf latency, every region at SS and FF
     - (reference)
     - equal
   * - insertion at SS / FF
     - 525.3 / 352.4
     - 525.8 / 353.0
   * - utilization top / lane, SLVT share top / block
     - 51.99% / 58.85%, 4.90% / 1.77%
     - the same
   * - standard cells at the top
     - 23,057, 2,634.2 um2
     - the same cells
   * - leakage of the top's combinational cells at SS
     - 89.783 uW
     - 89.782 uW
   * - top signal wire (sign-off)
     - 618,598 um
     - 618,790 um

The L3 and B3 enables lost 0.6 and 0.7 ps: the stream's busy flop, which
the change taps, feeds the calendar's enable logic. The ungated and lane
insertions rose by up to 0.7 ps from the coupling of the new wires; no clock
wire changed and the gate-to-leaf latency of every region is that of 2.1.

Checks
------

* Bench on the 2.2 source: 12 runs, 5.5 s together, with ``grants_held`` and
  ``prb_count_change`` in two of them; lines 99.5%, branches 98.7%; mutants
  29 of 30 and 18 of 20. Seeds 1 to 24 of both tests alone passed, and
  ``make test-grants-held`` runs seeds 11 to 13 in CI. On the 2.1 RTL the
  tests fail: "the read sampled at edge 7702 with the handshake at edge 7701
  gives grants_held 0, expected 1".
* Sign-off's mutant draw on the 2.2 source (the default seed and seeds 1 to
  6 tried) held no mutant in the bit's terms, so none could survive there.
  Nineteen hand-made mutants of those terms were run in a copy of the source
  outside the project: ``held_pending`` stuck at 0 or 1 or inverted, each
  input of ``held_pending | table_held`` inverted or stuck at 0,
  ``stream_busy`` stuck at 0 or inverted, ``|entry_valid`` and each entry
  stuck at 0, entry 3 inverted, and the 0x12 mux's bit 6 stuck or inverted.
  Every one failed a run; entries 1 to 3 and ``held_pending`` stuck at 0
  only in ``grants_held``.
* Spare check (``make spare-check-metal``): 7 used cells listed apart, the
  other 766 spare inputs on their tie nets and 383 outputs open; its probe
  leaves ``spare_7_NAND2xp5_0`` off the list and fails on it.
* Scan, reset and lane gate with ``RELEASE=2.2``: 10 of 10 chains, 24 lane
  and 30 top spare flops on no chain; 10 of 10 controlled outputs known after
  reset; every lane gate edge as specified.

Not done
--------

* The tapped nets are routed again whole. Keeping their wires and adding a
  branch would touch fewer masks than the 12 that release 2.2 makes again,
  but the stage has no way to keep part of a net's wires.
* The mask comparison reads the SRAM cells of the merged GDS as empty, so it
  compares the SRAMs by placement only. Its passing probe moves a wire and
  adds a via by geometry, not through the router.
* The hand-made mutants of the bit's terms lie outside the project and are
  not run again by any make target.
