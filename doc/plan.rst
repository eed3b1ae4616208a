Vallenar-RXBUF specification
============================

Vallenar-RXBUF is the PDSCH capture buffer of one 100 MHz carrier, built in
ASAP7 for a core clock of 1.0625 GHz. Four antenna lanes take resource
elements (REs) from the FFT on ``fe_clk``, cross them to ``core_clk``,
compress each PRB into one 256-bit word and write it into a ring that holds
the last three captured symbols in sixteen 256 x 256 SRAMs. A slot calendar at
the top takes grants from the PDCCH decoder and decides for each symbol whether
it is captured, read back or skipped. A skipped symbol stops the core clock of
the lanes and bank groups behind their regional clock gates. Read-back plays
one PRB of all four antennas per core cycle on a 1,536-bit port, so the
demodulator can go back for symbols that arrived before their grant was
decoded.

You will find the ports, registers and their outcomes in the interface
specification (*Vallenar-RXBUF interface*), which this page does not repeat.
Figures on this page that are not limits of the requirements are planned
figures. The measured ones are in the run table and the README.

Levels and instances
--------------------

The block has two levels. The lane is hardened once and placed four times,
antenna 0 westmost, and has no parameter override or tie-off that tells the
copies apart.

=====  ==============  =================  ==============================  =======
level  module          instances          contains                        planned
                                                                          cells
=====  ==============  =================  ==============================  =======
top    ``rxbuf``       1                  grant input, calendar and       10,000
                                          stream controller, top
                                          register node, four bank
                                          groups, clock roots
lane   ``rxbuf_lane``  ``u_lane0`` to     input registers, FIFO, mark      8,500
                       ``u_lane3``        reader, compressor, expander,   each
                                          skip request, lane registers,
                                          ring node
=====  ==============  =================  ==============================  =======

The planned sizes are the cell counts of the first synthesis with
``EXPAND_RES_PER_CYCLE`` at 12 (lane 8,235, top 9,818), rounded up. The
requirements first estimated 26,000 cells for a lane and 17,000 for the top,
before any RTL existed, and those estimates were corrected to the measured
design at RTL freeze. The size limit of each level is twice its planned size
(17,000 and 20,000 cells).

A bank group (``rxbuf_bank_group``) belongs to the top and sits under its
lane. It holds the four SRAMs of one antenna, an arbiter for each bank
(``rxbuf_bank_arbiter``) and the group's address registers. The SRAM is the
kit's ``fakeram7_256x256`` (33.25 x 84 um, one read/write port, all pins on M4
along one edge, typical timing view only). The SRAM is reached only through
``rxbuf_sram``, the kit's ICG through ``rxbuf_clock_gate`` (test enable on
``test_mode``), the test mux at each clock root through ``rxbuf_clock_mux``
and the two-flop synchronizers through ``rxbuf_sync``.

The shipped simulation model of the SRAM ORs a write into the old word. The
project keeps its own behavioural model of the macro, and simulations use that
model.

Data flow and pipeline
----------------------

Capture
^^^^^^^

Each lane registers its slice of the FFT inputs on ``fe_clk`` and writes each
RE with its marks into a 16-entry FIFO with Gray-coded pointers. On the
``core_clk`` side the mark reader takes the REs out. It reports each symbol
start to the calendar (``evt_start_*``), waits for the calendar's decision for
that symbol, and then passes the symbol to the compressor or drops it. The
FIFO read pointer and the mark reader's symbol tracking are not gated, so
symbol starts reach the calendar while the rest of the lane is stopped. The
mark reader's hand-over registers to the compressor are gated, and the mark
reader opens the lane gate as soon as a decision to capture arrives. The compressor turns each PRB
into one word. The lane announces the write (``wr_announce_*``) one cycle
before it presents the word (``wr_*``) to its bank group, and the arbiter
writes it into the bank and row that the memory map gives.

Read-back
^^^^^^^^^

The stream controller in the calendar issues one read command (PRB, bank, row)
per cycle and sends the same command to all four bank groups. The pair mux of
each group, in the logic channel beside its SRAMs, picks the bank within a
pair. The lane makes the final choice between the two pairs, expands the PRB
and registers it at its north edge. Edges are counted from the edge at which
the grant is taken.

====  ===========================================  ========================
edge  registered                                   place
====  ===========================================  ========================
0     grant in the input register                  west end
1     grant decoded, first read command            calendar, spine centre
2     command in the arbiter register              head of each bank group
3     address sampled by the SRAM                  macro
4     word after the pair mux and final select,    logic channel and lane
      in the lane input register
5     expanded PRB in the lane output register,    north edge of the lane
      on ``demod_*``
====  ===========================================  ========================

Two stages carry long wires. At edge 1 the grant crosses about 340 um from the
west end to the centre. With repeaters that costs about 340 ps of the 913 ps
left after uncertainty, and the rest is enough to decode the grant and form
the first command. At edge 2 the command reaches the farthest group head,
about 270 um from the centre. The other stages stay within one group and its
lane.

If the first granted symbol is already complete, its first PRB leaves the lane
output register at edge 5. A capture write to the bank of a read holds that
read back by one cycle. The four antennas come from one FFT, so the lanes'
writes of one PRB fall within two core cycles and at most two reads are held
back in a row. With ``EXPAND_RES_PER_CYCLE`` = 6 the expander takes two
cycles, which adds one more. The worst case is therefore 5 + 2 + 1 = 8 edges,
which is the latency limit. The testbench reports the largest grant latency of
each run that plays a complete symbol, and the drain time of the workload run.

Compressor and expander
^^^^^^^^^^^^^^^^^^^^^^^

The word format and the rounding rule are given in the interface
specification, section "Compressed word". The compressor collects the 12 REs
of a PRB as they leave the FIFO. A PRB arrives at most every 12 ``fe_clk``
cycles, which is about 52 core cycles, so the compressor can work on a few REs
per cycle and is sized for area rather than speed. It tests each candidate
exponent on the rounded values instead of deriving the exponent from the
largest magnitude, because rounding can carry a value past the 9-bit range
(511 with e = 1 rounds to 256). Writes of one lane are at least 8 cycles
apart.

The expander shifts each mantissa left by the exponent into a 16-bit value. It
produces ``EXPAND_RES_PER_CYCLE`` REs per cycle, 12 as planned, so a whole PRB
is expanded between the lane input and output registers.

Memory map and ring
-------------------

Each antenna owns one bank group. PRB p of a symbol held in ring slot s goes
to bank ``p mod 4`` at row ``69 s + p div 4``, as the interface
specification states in section "Ring and memory map". The three ring slots
take rows 0 to 206, and rows 207 to 255 are not used. Within a group, banks 0
and 1 form the west pair and banks 2 and 3 the east pair. The pair mux selects
on bit 0 of the bank and the lane's final select (``rd_pair``) on bit 1.

The calendar's ring table holds, for each ring slot, the slot and symbol
number it answers for, its state (empty, in capture, complete or incomplete)
and a complete flag from each lane.

Slot calendar
-------------

The calendar's rules are given in the interface specification, sections "Slot
calendar" and "Grants". From the outside you can read them as follows.

* The calendar follows the symbol-start marks. The first lane to report a new
  slot or symbol moves it on, and a lane that lags does not move it back.
* At each symbol start it decides whether to capture the symbol, from the
  capture mask of its slot or from a parked grant, and gives it the empty or
  oldest ring slot.
* A ring slot is readable only when all four lanes report the symbol complete.
  A symbol that fails, or is not complete when the symbol after next begins,
  is retired and counted in ``symbols_lost``.
* At each slot change, ring slots that hold a symbol two or more slots back
  are emptied, so a slot number that comes round again finds nothing old.
* A grant's age, ``(current slot - grant_slot) mod 4``, must be 0 or 1. The
  calendar keeps the grant's distance, ``grant_slot_offset`` less the age (-1
  to 3), in its grant table of four entries and lowers it at each slot change.
* One stream runs at a time. Before a parked grant starts, ``grant_ready``
  stays low for two cycles, and a grant taken in that time is served first.
* ``skip_request`` gives each antenna the decision for the next symbol as it
  stands, and follows the calendar within 12 ``fe_clk`` cycles.

Throughput
----------

A 273-PRB symbol on all four antennas drains in 273 cycles plus one for each
held-back read. Each lane writes one PRB every 12 ``fe_clk`` cycles, about 52
core cycles, and the four lanes' writes of one PRB fall within two core
cycles. A drain therefore meets about six write windows while the next symbol
is captured. A window holds back at most two reads. Between windows the
stream issues about 50 reads while the write bank moves on by one, so a
window that holds back reads is normally followed by one that holds back none.
The planned drain is about 279 cycles, against the limit of 280. The margin is
one or two cycles, and the workload run measures it.

Clocks and modes
----------------

============  ===========  =============  ==================  =====
clock         period (ns)  source         uncertainty (ps),   mode
                                          setup / hold
============  ===========  =============  ==================  =====
``core_clk``  0.9412       modem PLL      28.2 / 8            func
``fe_clk``    4.0691       front-end PLL  122.1 / 8           func
``ring_clk``  10           asynchronous   300 / 8             func
``scan_clk``  10           tester         300 / 8             shift
============  ===========  =============  ==================  =====

The modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` and
``scan_en`` high) the mux at the root of ``core_clk``, ``fe_clk`` and
``ring_clk`` selects ``scan_clk``, and each regional gate passes the clock
through its test enable. Timing must hold at SS (0.63 V, 100 C) and at FF, with
a derate of 5% early and late on cells and nets. The SRAM has only a typical
view, so its cell delays get a 10% derate and its figures are estimates.

The functional clocks are asynchronous to each other. Signals cross between
them only through the lane FIFO's Gray pointers, the synchronizers and the
synchronized handshakes of the ring nodes. Each crossing is bounded to one
``core_clk`` period, ignoring clock latency, and has no hold check.

====================  ============  ===============  =========================
interface             clock         external delay   left inside the block
====================  ============  ===============  =========================
``fft_*``             ``fe_clk``    input 1.8 ns     2.15 ns to the lane input
                                                     register
``skip_request``      ``fe_clk``    output 1.6 ns    2.35 ns from the lane
                                                     register
``grant_*``           ``core_clk``  input and        493 ps to or from the
                                    output 420 ps    west-end registers
``demod_*``           ``core_clk``  output 380 ps    533 ps from the lane
                                                     output register
``ring_in_*``,        ``ring_clk``  4.5 ns each way  5.2 ns
``ring_out_*``
====================  ============  ===============  =========================

Port budgets count from the mean clock arrival of the port's registers, so
insertion delay does not reduce them. Sign-off holds the registers of a port
within 5% of the period of their mean arrival.

Clocking plan
-------------

``core_clk`` enters at the west end and passes its root mux and a root buffer.
A trunk on M6 and M7, routed at double width and double spacing, carries it
about 355 um to a centre node between ``u_lane1`` and ``u_lane2``. From there
an H reaches four taps. The centre node feeds two sub-nodes about 178 um away
(between groups 0 and 1, and between groups 2 and 3), and each sub-node feeds
two taps about 89 um further on, at the heads of its groups. All four taps are
thus about 267 um and the same number of stages from the centre. The branches
are matched in wire and in buffers of the trunk's type, not with delay cells,
so that FF tracks SS. The floorplan script places the trunk and the H, and the
tree builder builds the subtrees below the gates with a bounded skew.

At each tap sit the bank group's gate, at the top level, and the lane's
``core_clk`` pin, whose gate is the first cell inside the lane. Flops without
a gate take their clock from branches matched to a tap. The west-end registers
hang on a branch matched to the group 0 tap, and the calendar on a matched
branch off the centre node. Inside the lane, the ungated flops sit on a branch
that is balanced against the gated subtree. ``fe_clk`` has a trunk of the same
shape without gates, and ``ring_clk`` a plain tree.

===============================================  ===
insertion at SS with 5% OCV                      ps
===============================================  ===
clock pin, test mux, root buffer                 45
trunk to the centre node (about 355 um)          175
centre node to each tap (about 267 um)           135
regional gate                                    35
subtree below a gate, in a lane or a bank group  120
total, against the limit of 595                  510
===============================================  ===

All flop and SRAM clock pins of ``core_clk`` and of ``fe_clk``, in the top and
in the four lanes, must lie within one 100 ps window at SS and at FF. The lane
is hardened once, so its internal latency is the same in each copy and the
window rests on matching the taps. The planned split of the window is about
30 ps between taps and ungated branches, 50 ps within a subtree and 20 ps of
reserve.

Skew is measured in the per-region table, from flat timing of the whole block
with every lane's routed netlist and parasitics, at SS with 5% OCV and at FF.
Each row gives the spread of late arrivals over its flop and SRAM clock pins,
and the worst setup and hold skew over the path into each of its registers,
with common-path pessimism removed. Each of these is held to 100 ps. The
sign-off command's own skew figure counts something else: the spread of one
clock's arrivals over the top's own registers, without SRAM pins, lane
registers or common-path removal, over every mode and corner. It reached
204 ps in the first full pass in shift mode at SS, where ``scan_clk`` clocks
both the ring node's registers and the ``core_clk`` tree, which meet only
through synchronizers, so it is not held to the window.

A bank group's registers must sit over their own group. Global placement
draws the registers that take the stream controller's commands and the write
announcements towards the centre, and a group's gated tree then reaches as
far and arrives late at every pin. The placement script moves them back over
their group before legalization.

Regions
^^^^^^^

================  ========================================  ===============
region            contains                                  gate
================  ========================================  ===============
``L0`` to ``L3``  core side of lane a (RE hand-over,        first cell
                  compressor, write path, read input,       inside the lane
                  expander)
``B0`` to ``B3``  the four SRAM clock pins, arbiters and    top level, at
                  address registers of group a              the tap
ungated           calendar, grant input, synchronizers,     none
                  and in each lane the FIFO read pointer,
                  the mark reader's symbol tracking and
                  the lane registers
================  ========================================  ===============

At least 85% of ``core_clk`` flops and all SRAMs must sit behind a regional
gate, so the ungated remainder must stay under 15%. A region's enable is the
calendar's decision for it OR the region's busy term, so a gate cannot close
while its region holds data. The busy term of a lane covers a pending capture
decision, the RE hand-over, the compressor, the read stream and the
expander, and ``demod_valid`` falls only after
``demod_last``. That of a bank group covers an announced write and an issued
read.

The flow leaves ``test_mode`` free. The timer passes no edge through an ICG
whose test enable is held at 1, and the flops behind it would go unrepaired.
Sign-off's shift mode sets ``test_mode`` by case analysis.

Skip-decision path
^^^^^^^^^^^^^^^^^^

The skip decision leaves one calendar register and must reach all regional
gates in the same cycle, because the first capture write can follow in the
next cycle. The path cannot be pipelined. The register sits at the centre
node, with at most one duplicate for the second half fed from the same logic,
and is clocked at leaf latency like the rest of the calendar. Its wires run
beside the H to the taps.

=====================================================  =========
enable path at SS                                      ps
=====================================================  =========
period less setup uncertainty                          913
ICG enable setup                                       -65
gate clock ahead of the leaves (gate 35, subtree 120)  -155
OCV on the path                                        -20
available                                              about 670
=====================================================  =========

The register's clock-to-output and the OR with the busy term take about
120 ps. Wiring with repeaters costs about 100 ps per 100 um at SS, so the
300 um from the centre to the farthest gate leave about 250 ps of slack. The
same register at the west end would be 650 um from the farthest gate and
leave none. A bank group's gate opens for the cycle after the decision, which
can carry the first capture write.

Resets
------

What a reset of one domain alone does is given in the interface
specification, section "Resets". It is built as follows.

* Each partition that uses a domain has a ``rxbuf_sync`` for that domain's
  reset. Assertion acts at once, and release passes two flops on the domain's
  clock. These synchronizers are the only flops with an asynchronous clear.
* All other flops reset synchronously from the synchronized reset, because the
  kit's scan flops have no asynchronous reset.
* A regional gate is forced open while its domain is in reset, so that the
  synchronous reset reaches the flops behind it.
* Each valid and ready output is ANDed with the synchronizer output. It falls
  as soon as the reset is asserted, and no handshake completes at the edge at
  which a reset is taken.
* The lane FIFO is one reset unit. A reset of either domain clears both
  pointers and both pointer synchronizers, and each side leaves reset only
  after it has seen the other side's release through a synchronizer.

Scan
----

The top has ten chains.

=================  ===========================  ==========================
chain              runs through                 clock trees
=================  ===========================  ==========================
2a (0, 2, 4, 6)    lane a, core and ring flops  ``core_clk``, ``ring_clk``
                                                and a lockup latch
2a+1 (1, 3, 5, 7)  lane a, fe flops             ``fe_clk``
8                  the top, core flops          ``core_clk``
9                  the top, ring flops          ``ring_clk``
=================  ===========================  ==========================

In shift the root muxes select ``scan_clk`` and each gate opens through its
test enable, so the 100 MHz shift clock reaches all flops. Flops are swapped
for scan flops after the floorplan and stitched by location after a first
global placement. No chain ends on a synchronizer's first stage, and the
synchronizers are not scanned. ``scan_en`` is buffered as a tree.

Floorplan
---------

The outline is a strip of 740.0 x 139.05 um (5.3:1) between the FFT block to
the south and the demodulator to the north. From south to north it has these
bands.

=============  ===========  ==============================================
band           height (um)  contains
=============  ===========  ==============================================
south band     about 15     FFT input buffers under each lane, skip output
                            buffers
macro row      84           four antenna groups, west to east, each two
                            facing pairs of SRAMs
spine channel  about 10     ``core_clk`` and ``fe_clk`` trunks,
                            skip-decision wires, regional gates, arbiter
                            registers, calendar at the centre
lane band      about 36     ``u_lane0`` to ``u_lane3``, each above its
                            group
north band     about 10     the top's buffers for the read port
=============  ===========  ==============================================

The west end, about 30 um wide, holds the clock roots, the grant input
register, the ring end and the test ports. In each pair the west SRAM is
mirrored (MY) and the east one is not, so both pin edges face a shared logic
channel of 14 um. That channel holds the pair's arbiter drivers, its read mux
and the hold buffers at the SRAM inputs. The control pins of the SRAM (clock,
address, enables) lie at the north end of its pin edge, next to the spine.
Between pairs and between groups are plain channels of at most 12 um, covered
by placement blockages.

With its halos a 14 um channel leaves row segments of about 10 um, which the
stock tap step skips. The floorplan script finds each row segment in the logic
channels and the spine by query and places a tap at both ends.

========================================  =========
width, west to east                       um
========================================  =========
west end                                  about 30
16 SRAMs of 33.25                         532
8 logic channels of 14                    112
7 plain channels of about 9 (12 at most)  about 63
total                                     about 737
========================================  =========

With the core margin the strip is about 740 um long, and the bands add up to
about 155 um of height. A lane is about 170 um wide, the
width of its group, so its outline is about 170 x 36 um.

=====  ===============================================================
edge   top pins
=====  ===============================================================
south  ``fft_*`` under each lane, ``skip_request``
north  ``demod_*``, the slice of antenna a above lane a
west   grant port, register ring, clocks, resets, test and scan ports
=====  ===============================================================

A lane has its read port on its north edge and all other pins on its south
edge, facing the spine. Lanes route on M1 to M5 and the top on M1 to M7, and
M8 and M9 carry the top's power mesh. The SRAMs block M1 to M4, so the top
crosses the macro row on M5 to M7 or in the plain channels.

Along the lane's edges the read words of both pairs, the write word and
``demod_data`` are placed one RE slice at a time (twelve slices of 11 um), so
each RE's bits run straight from the south edge to the north edge. The lane
has only M2 and M4 for horizontal wiring, and with each pair's word at one
end of the edge its global routing overflowed by 4,203 tracks. The top
spreads the pairs' words over the slices on M6, which is free above the lanes.
The lane keeps a band of 0.184 um along its south and north edges free of its
own M5 wiring, except 0.072 um beside each pin, and its abstract leaves that
band open, so the top's wires reach each pin on its track.

Utilization
^^^^^^^^^^^

Utilization is measured on the routed layout, counting cells with taps, tree
and repair buffers and without fill. At the top it is the top's standard cells
and SRAMs over the core less the lane outlines, with a target of 52%. In a
lane it is the lane's cells over its outline, with a target of 58%. The
outline is sized from the first synthesis plus the growth that scan, tree and
repair add, as measured in the first full pass. Both are checked as a band,
within one point of the target on either side.

The outlines were locked at RTL freeze from the routed areas of the first
full pass, and replace the planned ones above. The lane band is lowered to
the new lane height.

================================  ================
locked area                       um²
================================  ================
core, 740.0 x 139.05 (515 rows)   102,899
lane outlines, 4 x 169.5 x 16.74  11,350
counted at the top                91,549
SRAMs, 16 x 33.25 x 84            44,688
top standard cells at 52%         about 2,900
lane cells at 58%                 about 1,650 each
================================  ================

The SRAMs alone fill about 49% of the area counted at the top. The top's
standard cells, including the hold buffers at the SRAM inputs and the port
buffers, therefore have about 2,600 um², and any growth in them lengthens the
strip.

Power
-----

The static drop limit is 3% per rail at SS (19 mV at 0.63 V). The drops of
the two levels add, so the limit is shared as 1% inside a lane and 2% at the
top. Each SRAM is
taken at 3 mW at SS, 48 mW for all sixteen, and the rest of the power comes
from the activity of the workload run. The mesh on M8 and M9 covers the whole
strip. Lanes take their supply from M5 straps, and the SRAM rails on M4 are
reached by M5 straps.

Sizing parameter
----------------

``EXPAND_RES_PER_CYCLE`` sets how many REs the expander produces per cycle and
moves the lane's size more than any other choice. It is set in the lane, the
same in the four copies, and from release 4.0 the top passes its own value to
them. The planned value is 12, and 6 is the only other legal value. A top
synthesized at another value than the hardened lane's stops at synthesis,
because the lanes would have to be hardened at that value too. If you build with 6, one PRB takes two cycles, so the drain time
doubles and the grant latency gains one cycle. The drain limit of 280 cycles
can only be met at 12.

Implementation flow
-------------------

The flow is one Tcl script per stage, driven by make, and each stage saves a
checkpoint that the next one reads. The stages are synthesis, scan swap,
floorplan and pins, power grid, placement (with chain stitching after a first
global placement), clock tree, routing, ECO, and views and GDS.

The lane is built first. Its LEF and its Liberty at SS, TT and FF, each
Liberty written in a session of its own with one corner loaded, feed the top,
which places the lane four times as a hard macro. The floorplan, pin, power
grid and trunk scripts find their objects by query.

Sign-off
--------

Both levels are signed off by the installed sign-off command, in modes
``func`` and ``shift`` at SS and FF. It also holds the testbench's drain
figure to 280 cycles and its largest grant latency to 8. The project's own
scripts cover what the command does not measure.

===========================  ============================================
script                       checks
===========================  ============================================
scan shift simulation        a pattern through each of the ten chains
four-state reset simulation  no control output is unknown after each
                             reset
flat timing                  the top with each lane's netlist and
                             parasitics, at SS and FF
per-region table             insertion, skew and enable slack of each
                             region at SS and FF
gating share                 at least 85% of ``core_clk`` flops and all
                             SRAMs behind a regional gate
utilization                  52% at the top and 58% in a lane, as defined
                             above
SLVT share                   at most 28% of cells
===========================  ============================================

CI runs the early sign-off on each level and holds the placed design and the
flow's settings to the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers).

Ordering model
--------------

The ring's ordering rules were model-checked in Murphi before the calendar,
stream controller and arbiter RTL was written. ``make model`` runs both models
(about four minutes; it needs the ``rumur`` package) and fails unless each
reports no error. The models, their sizes and what they leave out are
described in the models' own notes beside them.

=====================  ======================================================  ==========
model                  represents                                              states
=====================  ======================================================  ==========
``ring_messages``      symbol starts, decisions, captures, completions,        2,779,213
                       grants and reads between two lanes, the calendar
                       and the arbiters; an unexpected message is an error
``read_pipeline``      write announcement, stream controller, per-bank         480,887
                       arbiters and read pipeline, cycle by cycle, two
                       bank groups of two banks, independent writes
=====================  ======================================================  ==========

Both check ownership (no write and read meet at a bank), data (a played PRB is
the one captured for its antenna, slot, symbol and PRB), order, progress
(every granted symbol is played or counted lost) and, in the pipeline model,
that both groups carry the same PRB on every ``demod_valid`` cycle.

The models settled these rules, which the interface specification now states:

* A lane raises its end event for symbol k before its start event for symbol
  k+2, and the calendar takes an end event only for a ring slot in capture.
  The first message model found that a late end event, which names only a
  ring slot, could otherwise credit a newer symbol that reused the slot.
* Each granted symbol is classified by its distance from the current symbol
  before the ring is searched, and a future symbol is never looked up. A grant
  three slots ahead otherwise matched the previous slot's words (a planted
  fault, caught in 18 steps).
* The read that would reach an arbiter together with an announced write is
  held back in every group at once. Without the hold-back a write on one
  antenna only met a read at the first PRB of a read-back (a planted fault,
  caught at edge 13).
* A parked grant searches the ring when its stream starts, so a symbol evicted
  during the two-cycle wait is lost and its ring slot is never read. A stream
  already reading an emptied or reallocated ring slot ends with the old words.
* In one cycle an end event is taken before a start event.

The 8-cycle latency bound rests on the four antennas delivering each RE in the
same ``fe_clk`` cycle. With independent arrivals each lane could hold a read
once, and the bound would be 10 cycles.

Release 1.1: register ring reach
--------------------------------

Release 1.1 widens the ring's hop count to six bits and lets a node carry out
only frames that arrive with done clear, so that the modem's two instances
can share one ring segment of up to 64 nodes (the interface specification,
section "Register ring", gives the rules and what release 1.0 did). The change
is a functional ECO on the routed 1.0 databases of both levels. The 1.0 RTL,
bench, constraints and scripts stay as they are, so ``make`` still rebuilds
the 1.0 databases bit for bit.

The RTL and test changes are patches in ``eco/`` that ``make eco-source``
applies, in name order, to a copy of the RTL, benches, memory model and
reference model in ``build/eco/source``. The ECO of each level has four steps:

1. The patched RTL is synthesized with the 1.0 script and settings. Its
   netlist is the level's ``files.synth`` for sign-off.
2. ``scripts/eco_cones.py`` simulates the routed 1.0 netlist and the patched
   netlist on the same 16,384 random values of every input port and state
   output, and compares every register input and output port. The registers
   whose next state changed are listed, and each changed cone is copied from
   the patched netlist gate by gate until it reaches a net that computes the
   same values in the routed netlist. Register names match between the two
   netlists, gate and net names do not. The script stops if a flop would be
   added or an output port changes without a register.
3. ``flow/eco.tcl`` reads the routed 1.0 database, removes the fill, adds the
   new cells and nets, moves each changed register input to its new cone, and
   removes the gates left without loads. Every 1.0 cell is locked while the
   new cells are placed beside the cells that they connect to and legalized
   into free sites. The nets whose pins changed lose their wires and are
   routed again, and the rows are filled.
4. GDS, netlist, the extraction that matches sign-off and the views are
   written as for 1.0. The lane is one master, so one lane ECO serves all four
   instances, and the top's ECO reads the ECO'd lane's views and merges its
   GDS.

Random simulation only selects the cones. Sign-off proves the ECO'd netlist
equal to the patched netlist and to the patched RTL, and its ``frozen`` check
holds ports, pins, pin order, outline, clock tree and the placement of every
1.0 cell to the 1.0 DEF. The removed gates are listed there with the reason.
The limit is 100 added cells at each level.

Release 2.0: the 1.2 GHz speed grade
------------------------------------

Release 2.0 is the function of release 1.1 closed with ``core_clk`` at
833.3 ps and 25.0 ps of setup uncertainty, for a modem that runs its core at
1.2 GHz. Everything else of the requirements stands in absolute figures, and
the top keeps the ports, pin positions, pin order and outline of release 1.1.
The RTL, the benches with the 1.1 test patch and the SRAM model are those of
release 1.1.

The grade has its own constraints, ``constraints/grade``, which take the
period from one setting, ``CORE_PERIOD_PS``, a mode variable of each grade
configuration (``signoff/rxbuf_lane_1200mhz.toml``,
``signoff/rxbuf_1200mhz.toml``) that the Makefile reads for the layout and
the own checks. The setup uncertainty is 3% of the period and every core
crossing is bounded by one period. The 1.0 and 1.1 constraints are unchanged,
so their databases are rebuilt bit for bit.

Timed at 833.3 ps, every setup slack of the 1.1 layouts falls by 104.7 ps.
The lane keeps about 50 ps and is signed off as laid out. The top misses by
about 58 ps, almost all of it in the calendar's next state, and is closed by
a timing ECO on its routed 1.1 database (``flow/grade_eco.tcl``, settings in
``flow/grade.tcl``):

1. Every clock net, every cell that drives one and every cell that it
   clocks (registers, clock gates, SRAMs and lanes) is kept, locked in its
   place, so the trees keep their loads and wires and no register is clocked
   apart for slack.
2. Setup is repaired on the extracted wires with threshold-voltage swaps and
   sizing only; hold is then repaired over the clocks of both modes at SS
   and FF; the touched nets are routed again and extracted, round by round.
3. The fill is laid again, and the database, DEF, netlist and GDS are
   written; the views, the extraction that matches sign-off and the hand-off
   constraints come from the release rules.

The lane's partition budgets are derived again from the split that closes
each crossing path (the grade's lane constraints, "Partition budgets of the
speed grade"): the lane keeps what its own side needs at 833.3 ps with 10 ps
in hand, and the top gets the rest. ``make port-split RELEASE=2.0`` checks
the split on the closed top: the lane's margin is its own slack, the top's is
the flat path's slack less the lane's, since the lane's view leaves the
derates of the lane's inside to the top.

The enable path of each regional gate keeps about 47 ps and cannot be
pipelined, so the region table gives each gated region's gate-to-leaf
latency, and the table of release 2.0 fails where a region's latency exceeds
that of release 1.1.

Release 2.1: spare cells for metal-only changes
-----------------------------------------------

Release 2.1 is release 2.0 with spare groups in both levels, so that a later
functional fix can be made in the metal layers alone. Function, ports,
pins, pin order, outline, the clock trees' cells and the placement of every
2.0 cell stay as they are, and the level is signed off at 833.3 ps with the
grade's locked limits (``signoff/rxbuf_lane_spare.toml``,
``signoff/rxbuf_spare.toml``).

A group is 14 RVT cells, 4.70 um of row and 1.27 um2: two each of INVx2,
NAND2xp5 and NOR2xp33, one each of AOI21xp5, OAI21xp5, AOI22xp5, XOR2xp5,
BUFx4 and SDFHx1, and a TIELOx1 and a TIEHIx1. Every input is tied low by the
group's own TIELOx1 on the net ``spare_<group>_tie_lo``, the flop's clock
aside, and every output is left open. Each instance is named
``spare_<group>_<cell>_<index>``.

The groups go into the routed 2.0 databases, by one scripted stage per level
(``flow/spare.tcl``, settings in ``flow/spare_groups.tcl``):

1. Every 2.0 cell is recorded and locked, and the fill is taken out. The
   rows' gaps come from a query of the placed cells, halos and blockages.
2. The lane takes six groups spread along its length at mid-height, each at
   the nearest centre whose gaps fit it. The top's groups are sited by a
   greedy cover of its placed registers: each round takes the candidate
   centre that brings the most registers within 22.5 um, among centres that
   have a register within 12 um, away from the wires of the calendar's
   commands to lane 3 where another centre serves. The required reach is
   25 um in the lane and 30 um at the top, and every cell of a group lies
   within 2.5 um of its centre.
3. Each cell goes to the free site nearest the group's centre, widest first,
   in the orientation of its row.
4. The inputs are tied, and each spare flop's clock pin joins the nearest
   leaf net that clocks a register within 12 um. The regions with the least
   enable slack in release 2.0 are lane 3 and bank groups 3 and 1, so a leaf
   below the lane's gate or the gates of bank groups 1 and 3, or one that
   clocks a register launching their enables, is taken only where no other
   leaf is in reach. A flop on a launching register's leaf delays that
   register's clock: on the calendar's leaf it took 4.8 ps from lane 3's
   enable.
5. The tie nets are routed on M2 and M3 alone, and each leaf net that gained
   a flop is routed again whole on the clock layers. The stage stops if a
   tie wire lies elsewhere, if a 2.0 cell changed master, place or
   orientation, or if a register lies out of reach, and it lists every 2.0
   net whose wires the router changed.
6. The rows are filled again, and the database, DEF, netlist and GDS are
   written. The lane's views come from the release rules, and the top's
   stage reads them.

Planned, the lane goes from 58.59% to about 58.86% of its core and the top
from 51.95% to about 52.0%. The spare flops are counted as registers of
their clock, and the clock-sink trace and the scan check list them apart.

Release 2.2: grants_held, a metal-only change
---------------------------------------------

Release 2.2 adds ``grants_held`` as bit 6 of ``time_base`` (0x12) and makes
the change in the metal layers of the routed 2.1 top alone, so that release
2.2 is built on the base-layer masks of release 2.1. The lane is the 2.1
lane, and the top is signed off at 833.3 ps with the grade's locked limits
(``signoff/rxbuf_metal.toml``).

The bit is the OR of three things that the 2.1 netlist already holds: the
grant input register's valid flop, the four valid bits of the grant table
and the stream's busy flop. It joins the read data bit 6 that the ring node
captures in ``read_holding[6]`` when address 0x12 is read. The RTL change
(``eco/2.2/grants_held.patch``) states the same terms, and the bench change
(``eco/2.2/grants_held_tests.patch``) adds the two tests and the model's
prediction of the bit. Both apply to a copy of the 1.1 source that only
release 2.2 reads, so every earlier release rebuilds as it was.

One scripted stage (``flow/metal_eco.tcl``, settings in
``flow/metal_eco_cells.tcl``) does the change:

1. The slack at ``read_holding[6]`` and through every net to be tapped is
   read on the 2.1 top first (``make tap-slack RELEASE=2.1`` and flat
   timing). The gate chain follows from it: the grant-state terms take the
   first gates in group 9 beside the calendar, the 0x12 decode joins at the
   OAI21, a BUFx4 drives the 50 um back to the ring node, and the late read
   data bit takes the last gate in group 7, 18 um from the register.
2. Every cell and every net's wires are recorded, and the listed connections
   are made: each used spare input leaves its tie net, and the AO32 in front
   of ``read_holding[6]`` takes its read data input from the new last gate.
3. The changed nets are routed again on M2 to M7 while every other net is
   held as a special net, which the detailed router leaves as it is.
4. The stage stops if a cell changed, any other net's wires changed, a wire
   went below V1, or a new via's M1 pad left its pin's M1 shape, and it
   writes the database, DEF, netlist and GDS. Fill is never touched.

The mask comparison of the flattened 2.1 and 2.2 top GDS then names the
masks that release 2.2 makes again, and fails on any change on M1 or below.

Release 3.0: a derivative for a 400 um slot
-------------------------------------------

Release 3.0 is the function of release 2.2 for a slot of at most 400 um from
west to east, where the 740 um strip does not fit. The top is synthesized
from the 2.2 source against the grade's constraints (core_clk 833.3 ps) and
laid out afresh in a shorter, deeper outline, with the 2.1 lane placed four
times unchanged. Its settings are ``flow/rxbuf_short.tcl``, its constraints
``constraints/short``, and its own stages are the floorplan, the pin plan
and the clock trunk in ``flow/short``. Every other stage is the strip's, read
with the 3.0 settings, so that no strip script changes and releases 1.0 to
2.2 rebuild as they were.

The strip's two halves are stacked. Each macro row holds two bank groups,
with each group's lane above it in R0 as in the strip, so every lane keeps
its read port on its north edge and its other pins facing its spine.

=================  ===========  ===========================================
band               height (um)  contains
=================  ===========  ===========================================
south band         19.2         FFT input and skip buffers of all four
                                lanes
lower macro row    84           bank groups 0 and 1
lower spine        15.6         lower fork of both trunks, gates B0 and
                                B1, arbiter registers
lower lane band    16.74        ``u_lane0``, ``u_lane1``
middle band        11.1         calendar at the trunks' centre node, grant
                                state, ring node, register file, repeaters
upper macro row    84           bank groups 2 and 3
upper spine        15.6         upper fork, gates B2 and B3, arbiter
                                registers
upper lane band    16.74        ``u_lane2``, ``u_lane3``
north band         4.86         read-port pins and their buffers
=================  ===========  ===========================================

The length follows from the strip's west end (30.024 um), group pitch
(178.038 um), group width (169.506 um) and east margin: two groups a row
need 383.97 um, and the die is 7,110 sites or 383.94 um long. The depth
follows from the area. Release 2.2 uses 47,600 um2 of cells, taps and SRAMs
at the top, which at 52% needs 91,540 um2 beside the four lane outlines
(4 x 2,837.5 um2), or 102,890 um2 in all, so 268.0 um at this length. The
locked area goal of 102,950 um2 allows 268.1 um. The die is 992 rows or
267.84 um deep (102,835 um2). The fixed bands take 251.88 um, which leaves
15.96 um for the middle and north bands. A lane's origin must lie on the
row grid (0.27 um) and on the M4 and M5 track pitch (0.048 um), as the lower
lanes' origin at 118.8 um does, so the two lane rows stand a multiple of
2.16 um apart. The upper lanes go to 246.24 um (912 rows), which gives the
middle band 11.1 um and the north band 4.86 um (18 rows), and the upper
SRAMs to 146.64 um. A longer outline would only make the block shallower,
since the area stays fixed.

The placement (run short-layout-2 in the run table) confirms the bands. The
middle band holds 3,029 cells of 370 um2, 9% of its area, and the north band
the 1,553 read-port buffers in 136 um2, 7% of its area, in its top three
rows. The spines hold 623 and 450 um2. Global routing leaves no edge short
of tracks (211 tracks over the adjusted capacity of M6, where real tracks
are free), and detailed routing ends with no violation. The 211 tracks lie
on M6 over the SRAM rows, where the pair words spread, as in the strip (219
tracks).

Pins. Lanes 0 and 2, and 1 and 3, stand at the same x. Each port of a lane
pin is placed at that pin's x, and where two lane pins share an x their two
ports stand 0.048 um either side of it, the lower lane's port to the west.
Each RE slice of the north edge therefore carries RE r of both antennas that
share it, and the south edge does the same for the FFT inputs and skip
requests, so no bit runs along an edge. The west edge holds the scan and
test ports (y 20 to 60 um), the grant port (95 to 133 um), the clocks and
resets at the middle band (135.5 to 146.5 um) and the ring (150 to 166 um).
Port names and functions are those of release 2.2.

Clock trunks. ``core_clk`` and ``fe_clk`` run from their root muxes at the
west end along the middle band (y 140.94 and 138.24 um) to the centre node
at x 203.6 um, between lanes 0 and 1. There each forks into a south arm of
29 um and a north arm of 99 um to a node in each spine, and each spine node
drives a tap at both of its lanes' clock pins (x 114.5 and 292.6 um). The
arms are left unmatched in length. The regional gates hang on the tap
nearest their registers and the ungated registers on a leaf buffer at their
tap, and the middle band's registers (401 clock pins) on a leaf at the
centre node. Every branch below a tap is then matched to the lanes'
registers in stages of 22 ps, as in the strip. The skip decision and the
calendar's commands travel at most about 275 um from the centre.

In shift all three root muxes pass ``scan_clk``, and the lane is signed off
in shift with one clock on its three clock pins, so the top must bring each
lane's ``fe_clk`` and ``ring_clk`` pins to the arrival of its ``core_clk``
pin. The strip matched ``fe_clk`` to the lanes' registers instead, which in
the stack left ``fe_clk`` 56 ps behind ``core_clk`` at the lane pins at FF,
and the ``ring_clk`` tree, which the tree builder makes alone, reached the
lanes about 120 ps early. Flat timing of shift then missed hold on the
lanes' own synchronizers by up to 29.8 ps. The placement estimate reads the
``fe_clk`` pins 7 ps ahead of ``core_clk`` at SS, where the routed layout
has them 31 ps ahead at FF, because the ``core_clk`` trunk carries the gates
and leaves. ``fe_clk`` therefore takes two stages at its root. ``ring_clk`` takes two
stages at its root, which keep the ring port registers' hold in flat timing,
where the registers' mean arrival takes in the lanes, and then stages at
each lane's ``ring_clk`` pin until it reaches the lane's ``core_clk`` pin
plus 25 ps.

Partition budgets. The top's share of the FFT inputs and of the read port
grows in the stack, so the 2.1 lane is signed off again against budgets
split for the stack (``rxbuf_lane_short``). No register stage is planned on
the read port of lanes 0 and 1.

Spare groups go in by the spare stage on the routed 3.0 top, sited by query
from the placed registers, as in release 2.1.

Release 4.0: power recovery at the grade
----------------------------------------

Release 4.0 is the function of release 2.2 at the grade's clock (core_clk
833.3 ps), in the strip at the outline, pins and pin order of release 2.2,
with clock gates added below the regional gates at the SRAMs and at the
register groups that hold still. It drops into the place of release 2.2 and
draws less. The source is the 2.2 source with the patches in ``eco/4.0``
applied to a copy (``make r40-source``). Both levels are synthesized, laid
out, given spare groups and signed off afresh, by the configurations
``signoff/rxbuf_lane_power.toml`` and ``signoff/rxbuf_power.toml``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The workload (seven 273-PRB symbols on four antennas, each played while the
next is captured) clocks every register behind an open regional gate on
every cycle. A symbol takes about 16,000 core cycles to capture, in which
each lane compresses 273 PRBs and plays 273, and each macro takes about 68
writes and 68 reads. The figures below are the per-instance power of the
2.2 sign-off runs on the workload at SS: the top from the 2.2 top's run and
the lane from the 2.1 lane's run, with lane 0's activity and each SRAM
counted once.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - 16 SRAMs (clock-pin energy 44.8, leakage 2.1)
     - 46.84
   * - top standard cells (clock tree about 1.7)
     - 4.62
   * - one lane's standard cells (clock tree 0.86)
     - 3.17
   * - block
     - 64.1

Registers take 1.89 mW of a lane's 3.17 mW and 2.03 mW of the top's 4.62 mW,
almost all of it the internal energy of their clock pins, which is spent
whether or not they load.

Local gates
~~~~~~~~~~~

Every local gate is an instance of the clock gate wrapper named
``u_lgate_<group>``, with ``test_mode`` as its test enable, so every local
gate is open in shift and capture. A gate replaces its group's hold mux, and
its enable is the group's load enable. A group whose flops take the
synchronous reset is gated with its load enable OR the inverted reset of its
domain, so a reset of that domain alone clears it, and the gate's latch
holds a known 1 during reset in the netlist's four-state start-up. Each
enable comes from a register, or a short path from registers, in the gate's
own domain.

The SRAM gate takes the arbiter's registered access ``enable_q`` alone,
without the reset term that ``ce_in`` carries, because that net reaches the
east groups late. It drives the macro's 25 fF clock pin through a buffer or
a stronger gate, within the 60 ps slew limit. A macro then sees one clock
edge per access.

Load rates are those of the workload: 273/16,000 = 1.7% for a group that
loads once per PRB, 12 x 273/16,000 = 20.5% for one that loads on each RE of
a PRB, 1/16 = 6.3% of ``fe_clk`` cycles for a FIFO entry, and 136/16,000 =
0.85% for a macro. The 2.2 figure of a group is the power of its flops alone,
and the saving is that figure times one less the load rate.

.. list-table:: Local gates of a lane (core_clk unless marked)
   :header-rows: 1

   * - gate
     - flops
     - enable
     - reset
     - load rate
     - 2.2 (mW)
     - saving (mW)
   * - ``u_expander.u_lgate_read``
     - ``read_word``, ``read_slot``, ``read_symbol``, ``read_prb``, ``read_last`` (235)
     - ``rd_valid``
     - none
     - 1.7%
     - 0.252
     - 0.248
   * - ``u_expander.u_lgate_data``
     - ``demod_data`` (384)
     - ``read_valid``
     - none
     - 1.7%
     - 0.411
     - 0.404
   * - ``u_expander.u_lgate_header``
     - ``demod_slot``, ``demod_symbol``, ``demod_prb``, ``demod_last`` (16)
     - ``read_valid`` OR not ``reset_n``
     - synchronous
     - 1.7%
     - 0.017
     - 0.017
   * - ``u_compressor.u_lgate_raw0`` to ``u_lgate_raw11``
     - ``raw_res[k]`` (12 x 32)
     - ``re_valid`` and ``re_index`` = k
     - none
     - 1.7% each
     - 0.379
     - 0.373
   * - ``u_compressor.u_lgate_round``
     - ``round_exponent``, ``round_prb``, ``round_slot``, ``round_symbol``, ``round_bank``, ``round_row``, ``round_ring_slot``, ``round_symbol_last`` (31)
     - ``prb_complete`` OR not ``reset_n``
     - synchronous
     - 1.7%
     - 0.031
     - 0.030
   * - ``u_compressor.u_lgate_select``
     - ``select_re``, ``select_round_i``, ``select_round_q`` (46)
     - ``round_active``
     - none
     - 20.5%
     - 0.054
     - 0.043
   * - ``u_compressor.u_lgate_sum``
     - ``sum_i``, ``sum_q`` (34)
     - ``select_valid``
     - none
     - 20.5%
     - 0.038
     - 0.030
   * - ``u_compressor.u_lgate_mantissas``
     - ``mantissas`` (216)
     - ``sum_valid``
     - none
     - 20.5%
     - 0.243
     - 0.193
   * - ``u_compressor.u_lgate_write``
     - ``write_exponent``, ``write_prb``, ``write_slot``, ``write_symbol``, ``write_bank``, ``write_row``, ``write_ring_slot``, ``write_symbol_last`` (31)
     - ``round_done`` OR not ``reset_n``
     - synchronous
     - 1.7%
     - 0.031
     - 0.030
   * - ``u_fifo.u_lgate_entry0`` to ``u_lgate_entry15`` (``fe_clk``)
     - ``memory[k]`` (16 x 41)
     - ``write_accept`` and write pointer = k
     - none
     - 6.3% each
     - 0.150
     - 0.141

.. list-table:: Local gates of the top, in each bank group g (core_clk)
   :header-rows: 1

   * - gate
     - flops or macro
     - enable
     - reset
     - load rate
     - 2.2 (mW, four groups)
     - saving (mW)
   * - ``u_bank_group<g>.u_lgate_write_data``
     - ``write_data_q`` (256)
     - ``wr_valid``
     - none
     - 1.7%
     - 0.953
     - 0.937
   * - ``u_bank_group<g>.u_lgate_read_tag``
     - ``stage_prb_q``, ``stage_slot_q``, ``stage_symbol_q``, ``stage_last_q`` (16)
     - ``read_valid`` OR not ``reset_n``
     - synchronous
     - 1.7%
     - 0.062
     - 0.061
   * - ``u_bank_group<g>.u_lgate_sram0`` to ``u_lgate_sram3``
     - the macro of ``u_sram<k>``
     - ``enable_q`` of ``u_arbiter<k>``
     - none
     - 0.85%
     - 44.83 (clock pins)
     - 44.45

A lane's gated flops are 1,377 on core_clk and 656 on ``fe_clk``; the block's
are 6,596 and 2,624. The FIFO entries take no reset and load only under
their write enable. The mark reader's RE registers (32 flops, 0.040 mW) and
the calendar's entry registers (about 0.04 mW per field) are left ungated,
since each is worth less than one gate's cost.

Expected figure
~~~~~~~~~~~~~~~

Each local gate costs about 4 uW while closed, its clock pin's energy at the
full clock (the lane's regional gate takes 12 uW open, driving its whole
tree). The buffers below a local gate switch only at its load rate, so the
leaf stage of each tree gates with it. That stage is taken at two thirds of
the tree's power, shared by the gated flops' fraction.

.. list-table:: Expected power on the workload at SS
   :header-rows: 1

   * - part
     - 2.2 (mW)
     - registers saved
     - tree saved
     - gates added
     - 4.0 expected (mW)
   * - one lane
     - 3.17
     - 1.51
     - 0.44 (0.86 x 2/3 x 81% x 95%)
     - 0.09 (20 core and 16 ``fe_clk`` gates)
     - 1.31
   * - four lanes
     - 12.66
     - 6.04
     - 1.76
     - 0.36
     - 5.22
   * - top standard cells
     - 4.62
     - 1.00
     - 0.72 (0.5 of leaves in the bank groups, 0.22 of the 16 macro clock buffers)
     - 0.10 (24 gates)
     - 3.00
   * - standard cells of both levels
     - 17.28
     -
     -
     -
     - 8.2 (48%, target at most 75%)
   * - 16 SRAMs
     - 46.84
     - 44.45
     -
     -
     - 2.44
   * - block
     - 64.1
     -
     -
     -
     - 10.7 (17%, target at most 30%)

The SRAM figure rests on a typical-only model, so the block's figure is an
estimate. The standard-cell figure is measured, and it is the one that asks
for the register groups: the SRAM gates alone leave the block at 31%.

Lane rows
~~~~~~~~~

The architecture's estimate counted only the hold muxes (about 1,950, about
155 um²), which would leave the 2.2 lane's 1,670 um² of routed cells at about
1,525 um², 57.4% in 58 rows. Synthesis of the 4.0 lane at the grade's clock
gives 1,051 um² of cells against 1,302 um² for the 2.2 source, because the
feedback muxes go and the logic around them is mapped afresh, and the lane
first routed in 58 rows held 1,430.9 um², 53.9% (run lane-power-route-1).
The released lane holds 1,485.6 um² of cells with taps, tree and repair
buffers and without fill, and 1,493.2 um² with its six spare groups, more
than the first layouts because hold into its synchronizers and its data
inputs is repaired with margin for shift at the top (run record of release
4.0). The lane keeps its width of 169.506 um and its pins' x positions, and
its height is chosen in whole rows of 0.27 um:

.. list-table::
   :header-rows: 1

   * - rows
     - height (um)
     - lane area (um²)
     - lane without spares
     - lane with spares
   * - 62 (2.2)
     - 16.74
     - 2,837.5
     - 52.4%
     - 52.6%
   * - 58
     - 15.66
     - 2,654.5
     - 56.0%
     - 56.3%
   * - 57
     - 15.39
     - 2,608.7
     - 56.9%
     - 57.2%
   * - 56
     - 15.12
     - 2,562.9
     - 58.0%
     - 58.3%
   * - 55
     - 14.85
     - 2,517.2
     - 59.0%
     - 59.3%

The lane therefore has 56 rows, 15.12 um: 55 rows take it to 59.3% with its
spare groups, over 59%, and 57 rows to 56.9%, below 57%. The top's share is
its standard cells and SRAMs over the core less the four lane outlines, so a
shorter lane lowers it; with 56 rows it stays inside its band of 51% to 53%
(layout shares of release 4.0). The 54 and 55 rows that earlier layouts took
were over 59% once the hold margins were in.

A lane's origin must lie on both the row grid (0.27 um) and the M4 and M5
track pitch (0.048 um), so it can move only by multiples of 2.16 um. The lane
therefore keeps its origin and its south edge, where the pair words and the
write word cross to the bank groups, and its north edge comes 1.62 um lower,
which lengthens each ``demod_*`` wire to the top's north edge by that much.

Local stage in the clock budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ICG in this kit takes 41 to 65 ps at SS at 6 to 12 fF. Each local gate
therefore takes the place of one buffer stage of the subtree below its
regional gate (of the ``fe_clk`` tree for the FIFO), so that gated and free
leaves pass the same number of stages. The gates and their branch buffers
are placed and sized by script, by query of their groups' flops, as the
trunk and H are, and the tree builder then builds only the leaf stage below
each gate. The budget of the release is that of 2.2:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2
     - 4.0 limit
   * - gate-to-leaf latency of each region at SS
     - as in the region table of release 2.2
     - no longer than 2.2's
   * - least regional enable slack at SS
     - 56.9 ps (L3)
     - positive
   * - a port's registers around their mean, ``demod_valid``'s register among the 384 ``demod_data`` registers
     - 4.4 ps
     - 41.7 ps
   * - insertion at SS, skew, every flop and SRAM pin behind one gate or two
     - 525.8 ps, 48.9 ps
     - 595 ps, 100 ps, at SS and FF
   * - local gate enable slack at SS and FF
     - none
     - positive, in the region table

A large group's gate leads its leaves by up to about 100 ps, which its
enable path must carry.

Status
------

The RTL was frozen at commit ca3c3ae, after the first full pass took both
levels to GDS and through the full sign-off (layouts of commit 84edf50). Two
changes were made after the freeze, each with its reason in the design review
(rows C1 and C2): the mark reader's unreachable clear of a used decision was
removed, and the lane registers count an event that falls in the cycle of its
clear. Release 1.1 leaves the 1.0 RTL as frozen and changes the ring node
by the patches in ``eco/`` and the ECO described above. Release 2.0 keeps
the RTL and patches of release 1.1 and changes only the top's layout, by the
timing ECO above, and release 2.1 adds only spare groups to both levels.
Release 2.2 changes the 2.1 top in its metal layers alone, and release 3.0
lays out the 2.2 source afresh in the stacked outline. The figures on this page are planned; the measured results
are in the run table and the README.
