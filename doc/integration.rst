Integration notes
=================

Vallenar-RXBUF is the PDSCH capture buffer of one 100 MHz carrier, delivered
as the hard block ``rxbuf``. It contains four hardened lanes (``rxbuf_lane``,
one per antenna) and sixteen ``fakeram7_256x256`` SRAMs, and runs at
1.0625 GHz in ASAP7. The modem carries two instances, one per carrier. The
ports and their behaviour are given in the interface specification
(*Vallenar-RXBUF interface*), and the design in the *Vallenar-RXBUF
specification*.

Placement
---------

The block is placed as a strip between the FFT block to its south and the
demodulator to its north. Its outline is 740.016 x 139.05 um. Place it
unrotated (orientation N), with its long side running east to west. The pins
are on three edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M4
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - y 20.9 to 59.1
   * - west
     - M4
     - ``grant_*``
     - y 64.6 to 99.4
   * - west
     - M4
     - ``core_clk``, ``fe_clk``, ``ring_clk``, ``scan_clk``, ``core_rst_n``,
       ``fe_rst_n``, ``ring_rst_n``
     - y 107.7 to 116.3
   * - west
     - M4
     - ``ring_in_*``, ``ring_out_*``
     - y 120.4 to 135.6
   * - south
     - M5
     - ``fft_*`` and ``skip_request`` of antenna 0, 1, 2, 3
     - x 108.2 to 121.9, 286.3 to 300.0, 464.3 to 478.0, 642.3 to 656.0
   * - north
     - M5
     - ``demod_valid``, ``demod_slot``, ``demod_symbol``, ``demod_prb``,
       ``demod_last``
     - x 30.9 to 41.7
   * - north
     - M5
     - ``demod_data`` of antenna 0, 1, 2, 3 (bits 384a+383..384a)
     - x 42.2 to 187.9, 220.2 to 365.9, 398.3 to 543.9, 576.3 to 722.0

Antenna 0 is westmost on both long edges, and each antenna's FFT inputs lie
under its slice of the read port. Keep this order in the FFT and the
demodulator, so that the buses run straight across the edges. The port timing
assumes a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 4 fF on
every output.

The FFT must deliver its symbols as the interface specification requires in
sections "Receiving REs" and "Slot calendar". In particular it delivers the
first RE of every symbol with its marks, skipped symbols included, and the
four antennas in step. The block cannot stall the FFT, and the demodulator
cannot stall the read port.

Layers
^^^^^^

The block routes signals on M1 to M7, and its abstract blocks these layers
over the whole outline. Only a band of 0.184 um along the pin edges is left
open on the pin layers (M4 on the west edge, M5 on the north and south
edges), so that your wires reach each pin on its track. Route across the block
on M8 and M9 only, clear of its power straps.

Power
-----

The block's supply mesh is on M8 and M9, and its straps are the ``VDD`` and
``VSS`` pins of the abstract. Inside, the M8 straps feed the M5 straps of the
standard cells and SRAMs, and connect straight to the lanes' M5 pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS spacing (um)
     - pitch (um)
     - straps
   * - M8
     - horizontal
     - 0.544
     - 0.544
     - 6.48
     - 22 VSS and 21 VDD across the full width, centred at y 2.0 (VSS) and
       3.088 (VDD) plus multiples of the pitch
   * - M9
     - vertical
     - 1.6
     - 1.2
     - 43.2
     - 18 VSS and 17 VDD over the full height, centred at x 4.0 (VSS) and
       6.8 (VDD) plus multiples of the pitch

Your grid must reach every M9 strap of both rails. The block's sign-off feeds
the supply into the M9 straps over their whole length, so its drop is
measured from those straps. The drop from your supply to the straps, and
along them, comes on top of the block's.

The static drop limit is 3% per rail at SS (19 mV at 0.63 V), counted from
the M9 straps to the cells. The drops of the two levels add, so the limit is
split into 1% inside a lane and 2% at the top.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured, VDD
     - measured, VSS
   * - lane
     - 1%
     - 0.36% (2.26 mV)
     - 0.42% (2.64 mV)
   * - top
     - 2%
     - 1.16% (7.33 mV)
     - 0.86% (5.39 mV)

Added, the two levels come to 1.52% on VDD and 1.28% on VSS.

Clocks and port timing
----------------------

All four clock pins are on the west edge. The functional clocks are
asynchronous to each other, and the block assumes no phase relation between
them. ``scan_clk`` is used in shift only.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup / hold uncertainty (ps)
     - mode
     - insertion at SS, min to max (ps)
     - insertion at FF, min to max (ps)
   * - ``core_clk``
     - 941.2
     - 28.24 / 8
     - func
     - 413.9 to 466.3
     - 268.9 to 310.0
   * - ``fe_clk``
     - 4,069.1
     - 122.1 / 8
     - func
     - 423.1 to 461.2
     - 278.8 to 303.4
   * - ``ring_clk``
     - 10,000
     - 300 / 8
     - func
     - 291.7 to 314.6
     - 184.9 to 199.5
   * - ``scan_clk``
     - 10,000
     - 300 / 8
     - shift
     - not in the views
     - not in the views

The insertion figures are the block's own clock tree from each pin to its
registers, as the timing views give them at a 0 ps input transition. The
views table them against the input transition, and they grow by about 5 ps
at SS for a 20 ps transition. Flat timing of the whole block, with every lane
and 5% OCV at SS, puts all core_clk and fe_clk flop and SRAM clock pins
between 484.6 and 525.2 ps at SS and between 316.6 and 352.1 ps at FF. The
insertion limit is 595 ps.

Balance the chip's clock tree so that the block's clock pins lead the
registers that face its ports by the block's insertion delay. The port
budgets below count from the mean clock arrival of the block's own port
registers, so with a balanced tree the insertion delay does not reduce them.
The Liberty views include the insertion delay. Every arc is given from the
clock pin, and each clock pin carries ``min_clock_tree_path`` and
``max_clock_tree_path``, which a chip tree tool reads as the pin's insertion
delay. The views define the functional clocks only, and ``scan_clk`` is a
plain input in them.

The external delays in each mode are those of the constraints for ``func``
and ``shift``, which sign-off also holds as the port budgets of the block.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - func, clock
     - func, external delay
     - shift, on ``scan_clk``
   * - ``fft_*``
     - ``fe_clk``
     - input 1.8 ns
     - input 4.0 ns
   * - ``skip_request``
     - ``fe_clk``
     - output 1.6 ns
     - output 4.0 ns
   * - ``grant_*`` inputs
     - ``core_clk``
     - input 420 ps
     - input 4.0 ns
   * - ``grant_ready``
     - ``core_clk``
     - output 420 ps
     - output 4.0 ns
   * - ``demod_*``
     - ``core_clk``
     - output 380 ps
     - output 4.0 ns
   * - ``ring_in_*``
     - ``ring_clk``
     - input 4.5 ns
     - input 4.0 ns
   * - ``ring_out_*``
     - ``ring_clk``
     - output 4.5 ns
     - output 4.0 ns
   * - ``scan_in``
     - none
     - held at 0
     - input 4.0 ns
   * - ``scan_out``
     - clock of the chain's last flop
     - output 100 ps
     - output 4.0 ns
   * - ``core_rst_n``, ``fe_rst_n``, ``ring_rst_n``
     - own domain's clock
     - 2 ns inside the block at most, no hold check
     - held at 1
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

In ``func`` the last flop of chains 0, 2, 4, 6 and 9 is on ``ring_clk``, of
chains 1, 3, 5 and 7 on ``fe_clk``, and of chain 8 on ``core_clk``. Nothing
samples ``scan_out`` in functional use.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``fe_rst_n``,
``ring_rst_n``). You can assert and release them in any order, and the block
synchronizes their release. A pulse of 1 ns or longer is enough. Keep each
domain's clock running while its reset is asserted, because every flop apart
from the reset synchronizers resets synchronously. Valid and ready outputs
fall as soon as their reset is asserted.

A reset of one domain alone does the following. The interface specification
gives the details in section "Resets", with the first cycles after a release
in which an RE or a ring frame may be lost.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``core_rst_n``
     - The calendar, its tables, the arbiters and the core side of every lane
       clear. Nothing captured before is played. The capture masks,
       ``prb_count`` and the counters return to their reset values, so you
       must write the configuration again. ``grant_ready`` stays low until the
       FFT has delivered the next symbol start.
   * - ``fe_rst_n``
     - The lane input registers and FIFOs clear and ``skip_request`` goes
       low. A symbol in capture fails on every antenna, and the calendar goes
       on with the marks that follow.
   * - ``ring_rst_n``
     - Only the ring transport clears. Bytes in flight are lost and the
       registers keep their values.

A ring reset can meet a register write that is still crossing from
``ring_clk`` to ``core_clk``, at the top node or at any lane node. The ring
reset wins. A write that has not yet left its synchronizer when
``ring_rst_n`` is asserted is cancelled, and the register keeps its old
value. A write that has already left it takes effect and is kept. A read
still crossing is lost in the same way. After a ring reset, write again any
register whose write may have been in flight.

Register ring
-------------

The block is a piece of the chip's register ring on ``ring_clk``. From
``ring_in`` to ``ring_out`` it holds five nodes: the top node and lanes 0 to
3. Every node lowers the six-bit hop count by one (modulo 64) and carries out
only a frame that reaches it with hop count 0 and done clear, so a frame that
enters with hop count n leaves with (n - 5) mod 64. Frames and registers are
given in the interface specification, section "Register ring".

Both instances of the modem can share one ring segment, the second one's
``ring_in_*`` driven by the first one's ``ring_out_*``. Address the first
instance's nodes with hop counts 0 to 4 and the second one's with 5 to 9. A
segment holds at most 64 nodes. Every instance on a segment must be driven by
one ``ring_clk`` and one ``ring_rst_n``. A ring reset forces
``ring_out_valid`` low at once, so with a reset of its own the next instance
would sample its ``ring_in_valid`` at an arbitrary instant and could carry out
a data byte that never came.

The link between two instances is timed at chip level with the blocks'
Liberty views. The block's own budgets stay the specification's, and its
views give these arcs at its ports, from the ``ring_clk`` pin with propagated
clocks and no derate, in the nominal case of the view check on the release 1.1
layouts.

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``ring_out_*`` clock to output, latest
     - 867.7 ps (``ring_out_valid``)
     - 467.1 ps (``ring_out_valid``)
   * - ``ring_out_*`` clock to output, earliest
     - 620.7 ps (``ring_out_data[2]``)
     - 357.3 ps (``ring_out_data[4]``)
   * - ``ring_in_*`` setup, largest
     - 325.8 ps (``ring_in_data[2]``)
     - 108.0 ps (``ring_in_data[2]``)
   * - ``ring_in_*`` hold, largest
     - 176.3 ps (``ring_in_data[3]``)
     - 124.3 ps (``ring_in_data[3]``)

At SS a direct link may therefore take up to 10,000 - 300 - 867.7 - 325.8 =
8,506 ps of wire and repeater delay, less the chip's skew between the two
``ring_clk`` pins and its derates. At FF the earliest output leaves
357.3 - 124.3 - 8 = 225 ps of hold margin with no wire at all, so the link
needs no delay of its own unless the second instance's ``ring_clk`` pin is
reached more than 225 ps after the first one's.

Release 1.0 lowers a three-bit hop count and carries out any frame that
reaches a node with hop count 0, done or not. With release 1.0 each instance
needs a ring segment of its own.

Scan and test
-------------

``test_mode`` is static. At 1 it selects ``scan_clk`` at the root of
``core_clk``, ``fe_clk`` and ``ring_clk`` and opens every clock gate through
its test enable. To shift, hold ``test_mode`` and ``scan_en`` at 1 and the
three resets released, and clock ``scan_clk`` at up to 100 MHz. The
functional clocks are not used in shift. In functional use, hold
``test_mode``, ``scan_en`` and ``scan_in`` at 0.

There are ten chains, from ``scan_in[9:0]`` to ``scan_out[9:0]``. They are
stitched by location after placement, so their order is that of the hand-off
netlist. The reset and crossing synchronizers are not in any chain.

.. list-table::
   :header-rows: 1

   * - chain
     - runs through
     - functional clock of its flops
     - scan flops
     - lockup latches
     - inverts
   * - 0, 2, 4, 6 (2a)
     - lane a, its chain 0
     - 1,574 on ``core_clk``, then 32 on ``ring_clk``
     - 1,606
     - 1, between the two clocks
     - no
   * - 1, 3, 5, 7 (2a+1)
     - lane a, its chain 1
     - ``fe_clk``
     - 709
     - none
     - yes
   * - 8
     - the top
     - ``core_clk``
     - 1,934
     - none
     - no
   * - 9
     - the top
     - ``ring_clk``
     - 49
     - none
     - yes

A chain that inverts delivers on ``scan_out`` the complement of the bit
shifted in.

Two instances
-------------

The two instances are the same hard block with the same views, netlist and
scan chains. The block is hardened with ``EXPAND_RES_PER_CYCLE`` at 12, and an
instance takes no parameter, strap or tie-off. Nothing in the block's own
configuration tells the instances apart, and nothing needs to.

They differ only in how the chip connects them:

* their position on the register ring, each on a segment of its own as
  described above
* the FFT and demodulator of their carrier, and that carrier's ``fe_clk``
* their resets, which you can drive per carrier so that one carrier is reset
  without the other
* their clock sources

The instances may share clocks or not, because the block assumes no phase
relation between any of its clocks. Balance each instance's clock pins
against the registers that face its ports. The capture masks and
``prb_count`` are written over the ring for each carrier.

Hand-off views
--------------

``make handoff-1.1`` gathers release 1.1 of both levels in
``build/handoff_1.1/rxbuf`` and ``build/handoff_1.1/rxbuf_lane``. It takes the
layouts of the ECO stage (``build/rxbuf_lane_eco`` and ``build/rxbuf_eco``),
extracts them, writes their views and constraints where needed and checks the
constraints before it copies anything.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the layout. The top's GDS holds the four lanes.
   * - LEF
     - the abstract with outline, pins, supply straps and obstructions
   * - Liberty
     - timing at SS, TT and FF, each written in a session with one corner
       loaded, from the extracted parasitics. The top's views hold the lane's
       views of the same corner.
   * - netlist
     - the routed netlist with the scan chains
   * - SPEF
     - parasitics of the routed layout, extracted from its DEF by OpenROAD's
       extractor with the kit's rules and sign-off's via resistances. This is
       the extraction that sign-off times, and the views, the view check, flat
       timing and the power table read the same file.
   * - SDC
     - the constraints for ``func`` and for ``shift``, which stand alone

The top's views are enough to place the block and time the chip. Where the
whole netlist is read, for gate-level simulation or flat timing, you also need
the lane's netlist and parasitics. ``manifest.txt`` names the release, the
folders it was gathered from and the commit, states whether the work tree was
clean, and gives the md5 and size of each file. The target warns when the work
tree holds changes that no commit has, and such a hand-off should not be
released.

Hand-off constraints
^^^^^^^^^^^^^^^^^^^^

The project's constraints take their port reference from a procedure of the
sign-off installation, which you cannot run. The hand-off SDC of each level
and mode is therefore written by the timer after it has read the project's
constraints on the routed netlist with the extracted parasitics at the
corner. Every
port delay is a number, and it counts from the clock's arrival at the register
clock pin that ``-reference_pin`` names. The header lists the reference pin of
each clock. Nothing is sourced, times are in ps and capacitances in fF.

The reference pins are pins of the routed netlist, so read the hand-off SDC
with the netlist (and, for the top, the lane's netlist or its views), not with
the abstract alone. Sign-off picks the reference pin at each corner in a
session of its own, and the picks differ between SS and FF, so each level and
mode has one file for each corner (``rxbuf_func_ss.sdc``,
``rxbuf_func_ff.sdc`` and so on). Read the file of the corner you time.

``make check-handoff-sdc`` reads each written SDC in a fresh session on the
routed netlist and compares it with the project's constraints read the same
way. It fails when a file or a report section is missing, when the written SDC
has a ``source`` line, or when the two differ in any of the following.

.. list-table::
   :header-rows: 1

   * - item
     - compared
   * - clocks
     - name, period, waveform, source pins, propagation
   * - each port
     - input and output delays, load, driving cell, case analysis, as the
       timer holds them
   * - everything else the timer holds
     - uncertainty, derates, exceptions
   * - slack at each port
     - setup and hold, within 0.1 ps
   * - worst slack of each path group
     - setup and hold at the file's corner, within 0.1 ps

Release 1.0
^^^^^^^^^^^

``make handoff-1.0`` gathers release 1.0 in ``build/handoff`` exactly as it
was handed off: the router's own SPEF, views written from it, and the
project's constraints, which source a Tcl file of the sign-off installation.

View check
----------

``make check-views`` holds each Liberty view against flat timing of the
routed netlists with the extracted parasitics, for both levels at SS, TT and
FF. The view is read alone in a wrapper of the same ports. Each port is timed
from the edge of its own clock with no external delay, clocks propagated and
no derate, and the check compares the setup and hold of every input and the
maximum and minimum delay of every output. The top's flat run holds the four
routed lanes with their own parasitics.

Each port is timed in five cases. Apart from the nominal case, each port
takes an end of its own tables, as ``ends.tsv`` beside the results lists
them. Where a port's tables end at slightly different points, the end that
every table holds is taken, so that no table is read beyond its range. An
output's load is the table's total capacitance less the view pin's own.

.. list-table::
   :header-rows: 1

   * - case
     - clock slew
     - data input slew
     - output load
   * - nominal
     - 0
     - 0
     - 4 fF, as in the constraints
   * - low
     - smallest
     - smallest
     - smallest
   * - high
     - largest
     - largest
     - largest
   * - clock_low
     - smallest
     - largest
     - largest
   * - clock_high
     - largest
     - smallest
     - smallest

Together the cases reach the four corners of every table of two axes. A view
passes when every port is within 5 ps of flat timing in every case.
``make check-views-probe`` shows the check failing on a setup arc shifted by
twice the tolerance, on an output delay shifted only at its largest load, and
on a missing view.

The check leaves the following out:

* points inside the tables, which are only reached by interpolation
* the output transitions that the views give, since only delays and
  constraints are compared
* the scan, test and reset ports, the asynchronous reset checks and the clock
  pins' own insertion delays (``min_clock_tree_path`` and
  ``max_clock_tree_path``)
* the shift mode, since the views hold the functional clocks only
* derates and clock uncertainty, which the views leave to the chip
* any error that the timer makes alike in the flat run and in the view, since
  one timer runs both
* a real driver at the inputs, since every case applies an ideal ramp. With
  the specified ``BUFx4_ASAP7_75t_R`` driving ``fft_valid[1]``, the top's view
  reads about 9.3 ps pessimistic in setup and 9.9 ps optimistic in hold at SS,
  and about 5.5 to 5.9 ps each way at FF, because a view gives the pin one
  lumped capacitance where flat timing sees the net's resistance. Leave that
  margin on the ``fft_*`` inputs when you time the chip with the views.

The model writer keeps the wire from each input port to its first cells at
its zero-slew delay, while the timer's late delay on that wire grows with the
slew. On the 12 to 16 fF nets of the ``fft_*`` inputs the written setup was up
to 7.3 ps optimistic at the largest slew. The top's views are therefore
corrected after they are written: the late delay of each input port's net is
timed at every slew of the setup tables, on the netlist, lane views and
parasitics that the view is written from, and its growth over the zero-slew
value is added to each column. The worst remaining setup difference on those
inputs is 0.2 ps. The lane's port nets are short, and its views are used as
written.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of release 1.1, for the modem that
runs its core at 1.2 GHz. It drops into the place of release 1.1: the top's
ports, pin positions, pin order, outline, layers and power straps are those
of release 1.1, and so is the lane, which is the release 1.1 lane as laid
out. Only ``core_clk`` changes: its period is 833.3 ps and its setup
uncertainty 25.0 ps (hold 8 ps). The port budgets of the table above hold in
ns, and the ``fe_clk``, ``ring_clk`` and ``scan_clk`` figures are unchanged.

The top was closed by a timing ECO on its routed 1.1 database, which kept
every clock net and every cell on one, so the clock trees and their
insertion are those of release 1.1: flat timing puts the core_clk and fe_clk
clock pins between 485.8 and 525.3 ps at SS and 317.6 and 352.3 ps at FF
(region table of release 2.0). Balance the chip's tree to the 2.0 views as to
those of 1.1.

``make handoff`` gathers release 2.0 in ``build/handoff_2.0``, with the same
kinds of view as above: the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and the stand-alone constraints of each mode and corner of both levels, the
lane's views and constraints written from the grade's constraints, each view
checked against flat timing (``make check-views RELEASE=2.0``) and each
constraint file against the project's (``make check-handoff-sdc
RELEASE=2.0``). ``make handoff-1.1`` gathers release 1.1 as before.

Sign-off takes its power from a workload run that clocks ``core_clk`` at
834 ps, so its figures are those of 1.199 GHz; the release 2.0 power table
scales the dynamic part to 833.3 ps.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in both levels, so that a later
functional fix can be made in the metal layers alone. It drops into the place
of release 2.0: the ports, pin positions, pin order, outline, layers and
power straps are unchanged, and so are the clock trees' cells and the place
of every 2.0 cell. The views differ from those of 2.0 only in the cell area
and by fractions of a picosecond in some arcs. ``make handoff`` gathers
release 2.1 in ``build/handoff_2.1``, and ``make handoff-2.0`` gathers
release 2.0 as before.

Each lane holds 6 spare groups and the top 30, so the block holds 54. A
group is 14 RVT cells: two each of INVx2, NAND2xp5 and NOR2xp33, one each of
AOI21xp5, OAI21xp5, AOI22xp5, XOR2xp5, BUFx4 and SDFHx1, a TIELOx1 and a
TIEHIx1. Every cell is named ``spare_<group>_<cell>_<index>``
(``spare_12_NAND2xp5_1``), and a lane's cells carry the instance's prefix
(``u_lane2/spare_3_INVx2_0``). *Spare groups* (``doc/spare_groups.rst``)
lists every group with its place, the clock net of its flop and the number
of registers within its reach. Every lane register lies within 25 um of a
lane group, and every top register within 30 um of a top group.

All inputs of a group, the flop's clock pin aside, are on the group's tie
net ``spare_<group>_tie_lo``, driven by its TIELOx1, and every output is
open. The tie nets are routed on M2 and M3. The SDFHx1's D, SE and SI are
tied low, and its clock pin is on the leaf net given in the table, so it is
clocked like its neighbours and is timed as a register.

A metal-only change may alter the routing on V1 and the layers above it. It
must leave every cell's own shapes as they are, and in this kit those lie on
M1, V1 and M2 (the SDFHx1's D, SE and SI pins, for example, have shapes on
all three). Make a fix from a group as follows:

1. Pick the cells from a group whose reach covers the logic to change. A
   spare input can reach any net whose wires pass within that distance.
2. For each spare input that the fix uses, cut its branch of the tie net:
   remove the M2 or M3 wire and the V1 via that join the pin to
   ``spare_<group>_tie_lo``, and route the pin to its new net. Keep the
   TIELOx1 on the branches that stay tied, so no spare input is left
   floating. An input that must be at 1 takes the TIEHIx1's open output.
3. Route each used output to its loads, and cut the wire of the net's old
   driver where the fix replaces it.
4. To use the flop, cut D from the tie net and connect it. SE and SI stay
   tied unless the flop must join a scan chain. Note that its output is QN,
   inverted, and that it has no asynchronous reset.
5. Compare the changed layout with the 2.1 layout under sign-off's
   ``[frozen]`` with ``keep = ["base_layers"]`` (the same cells in the same
   places, fill too), and sign it off again.

A change inside the lane is made once, in the lane's own layout, and reaches
all four instances; the top then takes the changed lane's GDS and views.

Release 2.2
-----------

Release 2.2 is release 2.1 with one register bit more: bit 6 of
``time_base`` (0x12), ``grants_held``, reads 1 while a grant taken at an
earlier edge has not ended and 0 otherwise (interface specification, "Top
registers"). Earlier releases read the bit as 0 at all times, and the block
has no version register, so tell release 2.2 apart by the chip's revision.
Use the bit in the procedure the specification gives for a change of
``prb_count``: hold the grant source idle, read ``time_base`` until a value
captured after that shows bit 6 at 0, write ``prb_count``, and let grants
resume only once ``time_base`` shows the next symbol. The bit at 0 alone
does not make the change safe, because a read returns the value captured by
the previous read of the node.

The change is made in the metal layers alone, so release 2.2 is built on the
base-layer masks of release 2.1. Its top has the same cells in the same
places as the 2.1 top, fill included, and the lane is the 2.1 lane. Ports,
pins, pin order, outline, straps and the clock trees are unchanged, and the
views differ from those of 2.1 in the arcs through the changed nets alone.
``make handoff`` gathers release 2.2 in ``build/handoff_2.2``, and ``make
handoff-2.1`` gathers release 2.1 as before.

The comparison of the flattened 2.1 and 2.2 top GDS, layer by layer on merged
geometry, finds every layer up to and including M1 identical. Release 2.2
makes these 12 masks again: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7.
M1 is unchanged because every new V1 via keeps its M1 pad inside the M1
shape of the pin it lands on, and the pads of the vias that the change
removed lay inside their pins too.

The change uses seven spare cells of top groups 7 and 9 and moves one load:

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
     - output
   * - ``spare_9_NOR2xp33_0``
     - entry_valid[0] (``_10988_``), entry_valid[1] (``_10896_``)
     - ``grants_held_entries_low_n``
   * - ``spare_9_NOR2xp33_1``
     - entry_valid[2] (``_10949_``), entry_valid[3] (``_10921_``)
     - ``grants_held_entries_high_n``
   * - ``spare_9_NAND2xp5_0``
     - ``grants_held_entries_low_n``, ``grants_held_entries_high_n``
     - ``grants_held_entries``: any grant table entry valid
   * - ``spare_9_NAND2xp5_1``
     - stream ``active_q`` and grant input ``valid_q``, inverted
       (``_01918_``, ``_01919_``)
     - ``grants_held_stream_input``
   * - ``spare_9_OAI21xp5_0``
     - ``grants_held_entries``, ``grants_held_stream_input``, address
       0x12 (``_14228_``)
     - ``grants_held_read_n``
   * - ``spare_9_BUFx4_0``
     - ``grants_held_read_n``
     - ``grants_held_read_n_buffered``, 50 um to group 7
   * - ``spare_7_NAND2xp5_0``
     - read data bit 6 inverted (``_13265_``), ``grants_held_read_n_buffered``
     - ``read_data_6_held``
   * - ``_22006_`` (AO32, the load moved)
     - A3 from ``_14281_`` to ``read_data_6_held``
     - read_holding[6]'s D, unchanged

The inverter ``_22005_`` that drove ``_14281_`` stays in place with its
output open. The stage's settings (``flow/metal_eco_cells.tcl``) list these
connections, and *Spare groups* marks the used cells. Group 9 keeps its two
INVx2, AOI21xp5, AOI22xp5, XOR2xp5, SDFHx1 and tie cells; group 7 keeps
all its cells but one NAND2xp5. The other 28 top groups and all 6 lane groups
are untouched, so 413 of the top's 420 spare cells and all 84 spare cells of
the lane remain for a later change.

Release 3.0
-----------

Release 3.0 is the function of release 2.2 at 833.3 ps for a slot of at most
400 um from west to east. Its outline is 383.94 x 267.84 um (102,835 um2),
and it holds the 2.1 lane four times, each lane above its own bank group as
in the strip: bank groups 0 and 1 with lanes 0 and 1 in the lower half, and
groups 2 and 3 with lanes 2 and 3 in the upper half. Ports, names and
functions are those of release 2.2, and each port keeps its edge: ``fft_*``
and ``skip_request`` south, ``demod_*`` north, and the grant port, the ring,
the clocks, the resets and the test ports west. Layers, straps and M9 supply
pins follow the strip's rules: signals on M1 to M7, the M8 and M9 mesh over
the whole outline.

The north and south pin order is the derivative's own. Lanes 0 and 2, and 1
and 3, stand at the same x, so each RE slice of the north edge carries RE r
of the two antennas that share it: the lower lane's port 0.048 um west of
the lane pin's x and the upper lane's port 0.048 um east of it (interface
specification, "Release 3.0"). The south edge does the same for the FFT
inputs and the skip requests. Wire the demodulator and the FFT to the pin
positions of the 3.0 LEF, not to the strip's order, which was antenna-major
from west to east. The west edge holds the scan and test ports at y 20 to
60 um, the grant port at 95 to 133 um, the clocks and resets at 135.5 to
146.5 um and the ring at 150 to 166 um.

The lanes' budgets for the FFT inputs, the skip request and the read port
are split again for the stack, and the chip-level budgets at the block's
ports are those of release 2.0: 1,800 ps outside for ``fft_*``, 1,600 ps
for ``skip_request`` and 380 ps for ``demod_*``. Flat timing puts every
``core_clk`` and ``fe_clk`` clock pin between 357.6 and 406.5 ps at SS and
224.2 and 257.4 ps at FF (region table of release 3.0). Balance the chip's
tree to the 3.0 views. In shift the block brings each lane's three clock
pins together, as the lane's own sign-off in shift assumes.

That matching rests on a 25 ps bias on ``ring_clk`` and two ``fe_clk`` root
stages, both measured on the one routed 3.0 layout. A re-layout of release
3.0 must time shift flat at SS and FF, check the arrivals at the lanes'
three clock pins, and derive the ``ring_clk`` bias and the ``fe_clk`` root
stages again from the built ``core_clk`` tree.

The top has 32 spare groups sited by query, with every top register within
21.3 um of one (table *Spare groups* lists the 2.1 strip's groups; the 3.0
groups are listed by ``make spare-check RELEASE=3.0`` in the build folder).
``make handoff`` gathers release 3.0 in ``build/handoff_3.0``, and ``make
handoff-2.2`` gathers release 2.2 as before.

Release 4.0
-----------

Release 4.0 is not yet released (its clean sign-off run is still to come). It is the function of release 2.2 at 833.3 ps in
the strip, with local clock gates below the regional gates at the SRAMs and
at the register groups that hold still, so it draws less power. It drops
into the place of release 2.2: the top's outline of 740.016 x 139.05 um, its
ports, pin positions and pin order are those of release 2.2, and every port
behaves as in release 2.2 (interface specification, "Release 4.0"). Inside,
each SRAM sees one rising clock edge per access in functional mode with
``core_rst_n`` high, and in shift and capture every local gate is open.

The lane has 56 rows, 15.12 um in place of 16.74 um, with its pins at the
same x. It keeps its origin and south edge, and its north edge comes 1.62 um
lower. Its width of 169.506 um is unchanged.

The power figures come from the power tables of releases 2.2 and 4.0, made
by the same script on the same workload, which count each SRAM once. The
4.0 figures are those of the layouts of commit a75f8c2 (run record of
release 4.0):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 4.0
   * - lane outline (um)
     - 169.506 x 16.74
     - 169.506 x 15.12
   * - top outline, pins and pin order
     - 740.016 x 139.05 um
     - those of release 2.2
   * - clock insertion at SS / FF (ps)
     - 525.8 / 353.0
     - 582.3 / 366.8
   * - power of the block on the workload at SS, each SRAM once (mW)
     - 64.1, an estimate on the typical-only SRAM model
     - 12.3, an estimate on the same model
   * - power of the standard cells of both levels at SS (mW)
     - 17.28
     - 9.85
   * - static IR drop at the top
     - 1.23%
     - 0.70%
   * - views and stand-alone constraints
     - ``make handoff-2.2``
     - ``make handoff`` (``make handoff-3.0`` for release 3.0)

Known limitations
-----------------

* The SRAM has a typical timing view only. Its timing at SS and FF is that
  view with a 10% derate, so the block's timing views at SS and FF and every
  figure that rests on the SRAM are estimates.
* The shipped simulation model of the SRAM ORs a write into the old word. Use
  the project's behavioural model of the macro (``sim/fakeram7_256x256.v``)
  in chip-level simulation.
* The kit has no layout of the SRAM, so the SRAM cells in the GDS are empty.
* Only shift is timed in test. Capture cycles with ``test_mode`` at 1 are not
  timed as a mode of their own.

Figures
-------

The outline, pins, layers and straps are read from the LEF of the layout of
run top-route-11 (commit f43fb92), and the insertion delays from its Liberty views at SS and
FF. The flat insertion range is the last row of the per-region table (*Clock
regions*) from flat timing of the same layout. The chain lengths are traced
from the routed netlists of top-route-11. The lane's drops come from sign-off
run lane-signoff-6 and the top's from top-signoff-4, both on this layout.
The figures of section "Release 2.0" come from the layout of run grade-eco-5
(commit a95f44a): the insertion from the region table of release 2.0, the
power from sign-off run top-grade-signoff-4.
The figures of section "Release 2.1" and the table *Spare groups* come from
the layouts spare-lane-1 and spare-top-4, rebuilt in the clean run
signoff-clean-4 (commit a74a7b8).
The figures of section "Release 2.2" come from the layout of run metal-top-2
and its mask comparison (run mask-compare-1), both rebuilt in the clean run
signoff-clean-5 (commit 2ddb087).
The figures of section "Release 3.0" come from the layout of run
short-layout-10 and its spare stage, rebuilt in the clean run
signoff-clean-6 (commit b6ecc69) and again, byte for byte, in the
uninterrupted clean run signoff-clean-8 (commit bbf4c7c): the outline and
pins from its LEF, the
insertion from the region table of release 3.0.
