Integration notes
=================

Vallenar-RXBUF is a hard block that captures the PDSCH symbols of four
antennas from the FFT and plays granted PRBs back to the demodulator. The
modem carries one per 100 MHz carrier. You place it as a strip between the
FFT block, to its south, and the demodulator, to its north, and connect its
grant port, register ring, clocks and test ports at its west end. The ports
and their behaviour are specified in the interface specification
(*Vallenar-RXBUF interface*), and the design in the *Vallenar-RXBUF
specification*.

Outline and pins
----------------

The planned outline is about 740 x 156 um. The LEF of the hand-off gives the
exact size, and it is the figure to place against. Place the block unrotated,
with its long side running east to west.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``fft_*`` of antenna a under lane a, ``skip_request``
   * - north
     - ``demod_*``, bits 384a+383..384a above lane a
   * - west
     - ``grant_*``, ``ring_*``, clocks, resets, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

Antenna 0 is westmost on both long edges. The FFT and read buses therefore
run straight across the edges, and you should keep the four antennas' slices
in that order. Each port has a buffer inside the block. The constraints assume
a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output, as the
interface specification states.

Layers and power
----------------

The block routes signals on M1 to M7 over its whole outline, so treat the
outline as blocked to chip routing on those layers. M8 and M9 carry the
block's power mesh. Connect ``VDD`` and ``VSS`` to the M9 stripes of that
mesh. The static drop inside the block is held to 3% per rail at SS, measured
from those stripes, so your grid's drop to them comes on top.

Clocks
------

All clocks enter at the west end.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - relation
   * - ``core_clk``
     - 1.0625 GHz
     - modem PLL
     - asynchronous to the others
   * - ``fe_clk``
     - 245.76 MHz
     - front-end PLL
     - asynchronous to the others
   * - ``ring_clk``
     - 100 MHz
     - the chip's register ring
     - asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - tester
     - used only in shift

No phase relation between the functional clocks is assumed. The insertion
delay inside the block is at most 595 ps (about 510 ps planned), and the
Liberty views include it in their arcs. The external budgets of each interface
are listed in the *Vallenar-RXBUF specification*, section "Clocks and modes".
Port budgets count from the mean clock arrival of the port's registers.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``fe_rst_n``,
``ring_rst_n``). You can assert them at any time, in any order and without a
clock, and the block synchronizes their release. What each one does alone,
the shortest pulse and the first cycles after release in which a transfer may
be lost are in the interface specification, section "Resets". Note that after
``core_rst_n`` the block takes no grant until the FFT has delivered the next
symbol start.

Front end
---------

The FFT block must honour these rules, which come from the interface
specification, sections "Receiving REs" and "Slot calendar".

* Deliver the first RE of each symbol with ``fft_sym_start``, its symbol and
  its slot number, also in symbols that are skipped. The calendar takes its
  time base only from these marks.
* Deliver at most one RE per ``fe_clk`` cycle and antenna. The block cannot
  stall you.
* Deliver the four antennas in step, as one FFT does. The latency of 8 cycles
  and the drain of about 280 cycles rest on the four lanes writing each PRB
  within two core cycles.
* ``skip_request`` of antenna a high means that the next symbol will not be
  captured, as the calendar now stands. It follows the calendar within 12
  ``fe_clk`` cycles. Sample it when the next symbol begins. A late
  grant can lower ``skip_request`` again, and the symbol must then be
  delivered in full, or it fails and is counted as lost.

Register ring
-------------

The block is one segment of a daisy-chained register ring on ``ring_clk``,
with a byte-wide input and output at the west end. Its frames, hop counts and
registers are in the interface specification, section "Register ring". Hop
count 0 addresses the top node and 1 to 4 the lanes 0 to 3, and the block
delays the bytes by six ``ring_clk`` cycles. After ``core_rst_n`` the capture
masks and ``prb_count`` are back at their reset values, so write them again.
Change ``prb_count`` only while no grant is held.

Scan and test modes
-------------------

Two modes are timed: ``func`` and ``shift``. In shift, hold ``test_mode`` at 1
and ``scan_en`` at 1, and clock ``scan_clk`` at up to 100 MHz. The block then
takes ``scan_clk`` at the root of each of its clocks and opens all its clock
gates. ``test_mode`` is static and must be 0 in functional use. There are ten
chains on ``scan_in[9:0]`` and ``scan_out[9:0]``. Chains 2a and 2a+1 run
through lane a and chains 8 and 9 through the top. The order and length of
each chain are those of the hand-off netlist.

Hand-off views
--------------

The Makefile's hand-off target builds these views for the top ``rxbuf`` and
for the lane ``rxbuf_lane``, in each level's folder under build/.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the layout, merged with the SRAMs and, at the top, the lanes
   * - LEF
     - the abstract with outline, pins and blockages
   * - Liberty
     - timing at SS, TT and FF, each written with one corner loaded
   * - netlist
     - the routed netlist with scan chains
   * - SPEF
     - parasitics of the routed layout
   * - SDC
     - constraints for ``func`` and for ``shift``

Known limitations
-----------------

* The SRAM has only a typical timing view. Its timing at SS and FF is an
  estimate with a 10% derate, and so is every figure that rests on it.
* The shipped simulation model of the SRAM ORs a write into the old word. Use
  the project's behavioural model of the macro in chip-level simulation.
* ``EXPAND_RES_PER_CYCLE`` is built in at 12. At 6 the drain time would double.
* Capture cycles under ``test_mode`` are not timed as a mode of their own.
* The block is not signed off yet, and the figures above are planned.
