Vallenar-RXBUF interface
========================

Vallenar-RXBUF takes the resource elements (REs) of four antennas from the FFT,
keeps the last three captured symbols of every antenna in a ring of SRAM rows,
and plays granted PRBs back to the demodulator at one PRB per ``core_clk``
cycle on all four antennas at once. This page gives everything that is seen at
the ports and registers of the top ``rxbuf`` and of the lane partition
``rxbuf_lane``. You can verify the block from it. Where two requests can meet
on one address or resource, the outcome is stated, or the page says that the
order is free.

Numbers and conventions
-----------------------

* ``P`` is the number of PRBs in a symbol, taken from the ``prb_count``
  register (273 after reset, legal 1 to 273; any other value acts as 273).
* A slot has 14 symbols, numbered 0 to 13. Slot numbers count modulo 4.
* Edges are rising edges of the clock named. "Sampled at edge n" means the
  value held just before edge n.
* Every output is driven from a register unless this page says otherwise.
* The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and a
  load of 4 fF on every output.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - -
     - core clock, 1.0625 GHz; 1.2 GHz in releases 2.0 to 2.2
   * - ``fe_clk``
     - in
     - 1
     - -
     - front-end clock, 245.76 MHz, asynchronous to ``core_clk``
   * - ``ring_clk``
     - in
     - 1
     - -
     - register ring clock, 100 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     - -
     - scan shift clock, 100 MHz, used only with ``test_mode`` high
   * - ``core_rst_n``, ``fe_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - async
     - active-low reset of each domain
   * - ``fft_valid``
     - in
     - 4
     - fe_clk
     - one RE for antenna a in bit a
   * - ``fft_i``, ``fft_q``
     - in
     - 64 each
     - fe_clk
     - I and Q of antenna a in bits 16a+15..16a, two's complement
   * - ``fft_sym_start``
     - in
     - 4
     - fe_clk
     - the RE is the first of a symbol (and of its PRB 0)
   * - ``fft_sym_num``
     - in
     - 16
     - fe_clk
     - symbol number 0..13 of antenna a in bits 4a+3..4a
   * - ``fft_slot_num``
     - in
     - 8
     - fe_clk
     - slot number modulo 4 of antenna a in bits 2a+1..2a
   * - ``fft_prb_start``
     - in
     - 4
     - fe_clk
     - the RE is the first of a PRB
   * - ``skip_request``
     - out
     - 4
     - fe_clk
     - antenna a: the next symbol will not be captured
   * - ``grant_valid``
     - in
     - 1
     - core_clk
     - a decoded grant is offered
   * - ``grant_ready``
     - out
     - 1
     - core_clk
     - the block takes a grant in this cycle
   * - ``grant_slot``
     - in
     - 2
     - core_clk
     - slot of the PDCCH that carried the grant, modulo 4
   * - ``grant_slot_offset``
     - in
     - 2
     - core_clk
     - slot offset of the PDSCH, 0 to 3
   * - ``grant_start_symbol``
     - in
     - 4
     - core_clk
     - first granted symbol
   * - ``grant_length``
     - in
     - 4
     - core_clk
     - number of granted symbols
   * - ``grant_prb_start``
     - in
     - 9
     - core_clk
     - first granted PRB
   * - ``grant_prb_count``
     - in
     - 9
     - core_clk
     - number of granted PRBs
   * - ``demod_valid``
     - out
     - 1
     - core_clk
     - one PRB of all four antennas is on ``demod_data``
   * - ``demod_data``
     - out
     - 1536
     - core_clk
     - antenna a in bits 384a+383..384a; RE r in bits 32r+31..32r of that
       slice, I in the upper 16 bits and Q in the lower 16
   * - ``demod_slot``
     - out
     - 2
     - core_clk
     - slot number (modulo 4) of the PRB
   * - ``demod_symbol``
     - out
     - 4
     - core_clk
     - symbol number of the PRB
   * - ``demod_prb``
     - out
     - 9
     - core_clk
     - PRB number
   * - ``demod_last``
     - out
     - 1
     - core_clk
     - last PRB of the granted range in this symbol
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - register ring output
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at every clock root and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - scan_clk
     - scan chains; chains 2a and 2a+1 run through lane a, chains 8 and 9
       through the top

Receiving REs
-------------

Each antenna delivers at most one RE per ``fe_clk`` cycle and cannot be
stalled. The four antennas must deliver each RE in the same ``fe_clk``
cycle. A symbol is a run of REs that begins with an RE carrying
``fft_sym_start``. Its ``fft_sym_num`` and ``fft_slot_num`` are read from that
first RE only. A PRB is 12 REs beginning with an RE carrying
``fft_prb_start``. The RE with ``fft_sym_start`` also begins PRB 0, whatever
``fft_prb_start`` says. The PRB number counts from 0 at each symbol start.

The lane treats these inputs as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a PRB of exactly 12 REs, number below ``P``
     - compressed and written to the ring if the symbol is captured
   * - an RE past the twelfth of a PRB
     - discarded; ``prb_errors`` counts the PRB once; its first 12 REs are
       kept and the symbol is not affected
   * - a PRB start, or a symbol start, before the twelfth RE
     - the partial PRB is discarded and counted; the symbol fails (below)
   * - a PRB numbered ``P`` or higher
     - discarded and counted once in ``prb_errors``; the symbol is not
       affected
   * - an RE before the first symbol start after a reset
     - discarded, not counted

A captured symbol is complete for an antenna when PRB ``P``-1 has been
written. It fails for that antenna when a PRB is short, when the next symbol
starts first, or when the lane's FIFO is reset during the symbol. A failed
symbol is never played, and the REs after the failure are discarded until the
next symbol start.

Symbol starts must be at least 12 ``fe_clk`` cycles apart. ``prb_errors``
counts only in symbols that are captured, and a PRB cut short by a FIFO reset
is not counted.

The front end must deliver the first RE of every symbol, with its
``fft_sym_start`` mark, also in symbols that are skipped. The calendar takes
its time base only from these marks. The other REs of a skipped symbol may be
omitted.

The lane keeps a 16-entry FIFO between ``fe_clk`` and ``core_clk``. At the
rates above it never fills. If it does, the RE is discarded and the symbol
fails.

Compressed word
---------------

Each captured PRB of an antenna becomes one 256-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 255..235
     - zero
   * - 234..233
     - slot number modulo 4
   * - 232..229
     - symbol number
   * - 228..220
     - PRB number
   * - 219..216
     - exponent e, 0 to 7
   * - 18r+17..18r+9
     - I mantissa of RE r (r = 0..11), 9-bit two's complement
   * - 18r+8..18r
     - Q mantissa of RE r

The exponent e is the smallest value from 0 to 7 at which all 24 rounded
values fit in 9 signed bits (-256 to 255). A value v is rounded as
``round(v / 2^e)`` to the nearest integer, with ties to the even integer. This
is the convergent rounding of the output conversion in the fixed-point FIR
filter listing (its architecture body, signal ``output_typeconvert``): for
e of 1 or more the result is ``(v + 2^(e-1) - 1 + bit_e(v)) >> e`` with an
arithmetic shift. If no exponent up to 7 fits, e is 7 and each value is
saturated to -256 or 255.

On read-back every mantissa m is expanded to ``m * 2^e`` as a 16-bit value.
Worked values, all with e = 1 unless stated: 3 gives 2 and reads back 4;
5 gives 2 and reads back 4; -3 gives -2; -1 gives 0; 7 gives 4; with e = 7,
32767 saturates to 255 and reads back 32640.

Ring and memory map
-------------------

Each antenna a owns bank group a: four SRAMs of 256 words. The ring has three
ring slots (0, 1, 2). PRB p of a symbol held in ring slot s is stored in bank
``p mod 4`` at row ``69 s + p div 4``. Rows 207 to 255 are never used.

Slot calendar
-------------

The calendar keeps the current slot and symbol. It learns them from the
symbol-start marks: the first lane to report a symbol start whose slot or
symbol number differs from the current one moves the calendar on. A report of
the symbol just before the current one (from a lane that lags) does not move
it. Until the
first mark after a reset, the calendar has no time base and ``grant_ready``
stays low. The symbol of that first mark is decided like any later one, by
its bit in the capture mask.

At each new symbol the calendar decides whether to capture it, two cycles
after the first lane's start event. The current slot and symbol, and the
``P`` in force, change with the decision: edges from t+2 on sample the new
values, where t is the edge at which the first lane's ``evt_start_valid`` is
sampled ("Symbol decisions"). A grant is judged against the values sampled at
its handshake edge. A symbol is captured when its bit in the
capture mask of its slot number is set, or when a parked grant covers it. A
grant covers the decision only if it was taken at least two cycles before it. A captured symbol takes the ring slot that holds the
oldest capture (an empty one first, lowest number first). The symbol that was
there is gone from then on, except for a stream that is already reading it,
which completes with the old data because the reads run ahead of the first
capture write. Every lane is told the decision. A lane that has not seen the
symbol's start yet applies it when it does.

A ring slot becomes readable only when all four lanes report the symbol
complete. If any lane fails the symbol, or has not completed it when the
symbol after next begins, the ring slot is marked incomplete and is never
played.

When the slot number changes, every ring slot holding a symbol of a slot two
or more slots back is emptied. Each granted symbol is classified by its
distance from the current symbol before the ring is searched: a symbol ahead
of the current one is parked and never looked up. With both rules a ring slot
never answers for a slot number that has come round again.

``skip_request`` of each antenna tells the front end the decision for the next
symbol as it stands: high means that the next symbol will not be captured.
Before the calendar has a time base it is low. A write to a capture mask
shows in ``skip_request`` at once, while the capture decision for a symbol
uses the mask as it is at that symbol's start. It
follows the calendar within 12 ``fe_clk`` cycles. A grant that arrives later
can still turn the next symbol into a captured one, and the front end must
then deliver it in full. If it does not, the symbol fails.

Grants
------

A grant is taken at an edge at which ``grant_valid`` and ``grant_ready`` are
both sampled high. ``grant_ready`` is high only while all of these hold:

* the calendar has a time base,
* no stream is running, none is about to start, and no grant is on its way to
  the calendar,
* the grant table (4 entries) has a free entry.

After a grant is taken, ``grant_ready`` is low for at least two cycles. A
stream counts as running until its last read command is issued, so
``grant_ready`` can rise while its last PRBs are still on their way to the
read port.
A parked grant (one waiting for symbols not yet captured) does not hold
``grant_ready`` low.

The grant is checked at the edge at which it is taken, against the current
slot at that edge and the ``P`` in force since the last symbol start. The slot
age is ``(current slot - grant_slot) mod 4`` and the distance of the target slot is
``grant_slot_offset - age``. A grant is dropped, and ``grants_dropped``
counts one, when any of these holds:

* the age is 2 or 3 (the PDCCH is more than one slot old),
* ``grant_length`` is 0, or ``grant_start_symbol + grant_length`` exceeds 14,
* ``grant_prb_count`` is 0, or ``grant_prb_start + grant_prb_count`` exceeds
  ``P``.

A dropped grant produces nothing at the read port.

Each granted symbol is played once, in ascending order, and each is played in
full: PRBs ``grant_prb_start`` to ``grant_prb_start + grant_prb_count - 1``,
one per cycle unless held back, with ``demod_last`` on the last one. A
symbol's state decides when:

.. list-table::
   :header-rows: 1

   * - granted symbol
     - outcome
   * - complete in the ring
     - played as soon as the read port is free
   * - being captured now, or in the future
     - parked; played when its capture completes
   * - in the past, or the current symbol, and not complete or in capture in
       the ring (skipped, overwritten, failed or emptied)
     - not played; ``symbols_lost`` counts one
   * - capture fails or is marked incomplete while the grant waits
     - not played; ``symbols_lost`` counts one

``symbols_lost`` counts every granted symbol that is not played, including
a parked symbol whose time passed without a capture and a complete symbol
overwritten while its grant waited for the read port. Nothing appears at the
read port for a symbol that is not played. The
demodulator sees which symbols arrive from ``demod_slot`` and
``demod_symbol``.

Latency. The bound applies to a grant whose first symbol is complete when it
is taken. If a grant is taken at edge 0 and its first symbol is complete, the
first PRB leaves the output register at edge 5 (``demod_valid`` is sampled
high at edge 6). Capture writes can hold a read back for a cycle. Because the four
antennas deliver each RE in the same ``fe_clk`` cycle ("Receiving REs"), the four writes of one PRB fall within two ``core_clk`` cycles and at most
two reads are held back in a row. The first PRB then leaves at edge 8 at the
latest. If the antennas were not aligned, each lane could hold a read once and
the bound would be edge 10. The figure reported
as the grant latency is this edge number.

Several grants. The calendar serves one stream at a time. When a parked grant
becomes playable while the read port is free, the calendar lowers
``grant_ready`` and waits two cycles before it starts the stream, so that a
grant taken in the meantime reaches it. Such a grant is played first if its
symbol is complete. Among parked grants the oldest is played first. The ring
is searched for a parked grant's symbol when its stream starts, so a symbol
evicted during the wait is counted lost. A grant with several complete
symbols plays them back to back, ahead of other parked grants. At each symbol boundary of a stream the next
granted symbol is classified again; if it is being captured or lies ahead,
the stream ends, the grant stays parked, and it waits the two cycles again
when it becomes playable. Where the next granted symbol is lost, the stream
may go straight on to the grant's next complete symbol, ahead of other parked
grants, or end there. Emptying or reallocating a ring slot does not stop a stream that
is already reading it; the stream ends with the old words.

Capture writes and reads
------------------------

A capture write and a read of the same bank are never issued together. The
lane announces each write one cycle ahead, and the calendar holds back a read
of any bank that a lane is about to write, for all four antennas at once. So
all four antennas carry the same PRB in every cycle in which ``demod_valid``
is high. Reads and writes of different banks proceed together. If a write and
a read of one bank met at an arbiter anyway, the write would win and that
antenna's read would be lost.

Throughput. A 273-PRB symbol on all four antennas drains in 273 cycles plus
one for each held-back read; while the next symbol is captured this is about
280 cycles.

Register ring
-------------

The ring carries bytes on ``ring_clk`` through the top node, lanes 0 to 3 in
order, and back to ``ring_out``. Each node delays the bytes by one cycle, and a
register after lane 3 adds one more, so the whole ring delays them by six. A frame is three bytes on consecutive cycles with
``ring_in_valid`` high; a cycle with ``ring_in_valid`` low ends any frame in
progress. Frames may follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7
     - done: set by the node that carried out the access
   * - 0
     - 6
     - 1 for a write, 0 for a read
   * - 0
     - 5..0
     - hop count: 0 addresses the top node, 1 to 4 lanes 0 to 3
   * - 1
     - 7..0
     - register address
   * - 2
     - 7..0
     - write data, or read data on return

Every node forwards the header with the hop count less one (modulo 64) and
the other bits unchanged, except done. A node carries out a frame only if the
frame arrives with hop count 0 and done clear, and its core side is out of
reset. It then sets done. A frame sent with hop count n comes back from one
instance with ``(n - 5) mod 64``. A frame that arrives with done set passes
every node unchanged but for its hop count, and a frame that reaches its node
while that node's core side is in reset passes it with done clear.

Several instances can share one segment of the ring, each instance's
``ring_in`` driven by the previous one's ``ring_out``. The nodes are then
numbered along the segment, so the second instance's top node takes hop
count 5 and its lanes 6 to 9. A segment holds at most 64 nodes (twelve
instances). Every instance on a segment must share one ``ring_clk`` and one
``ring_rst_n``, because a ring reset forces ``ring_out_valid`` low at once and
the next instance would otherwise sample its ``ring_in_valid`` at an arbitrary
instant.

Release 1.0 differs in the header only. Its hop count has three bits (bits
2..0, less one modulo 8 at every node), bits 5..3 are sent as zero and passed
unchanged, and a node carries out every frame that arrives with hop count 0,
done or not. A frame sent with done clear, hop count 0 to 4 and bits 5..3 zero
therefore reaches the same node in both releases and comes back with
``(n + 3) mod 8`` from release 1.0. A frame sent again with done set is carried
out by release 1.0 and by no node of release 1.1.

A read is carried out once its address byte has arrived, and a write once its
data byte has arrived. A frame cut short after its header still comes back
with done set, so a short frame must not be sent.

Each node passes an access to its core side through a two-flop synchronizer
on ``core_clk``. Let k be the first ``core_clk`` edge after the ``ring_clk``
edge that samples a write's data byte. The register holds the written value
from edge k+3 on, and this edge is the instant at which the write takes
effect. For a read, let k be the first ``core_clk`` edge after the
``ring_clk`` edge that samples its address byte. The register is sampled at
edge k+3, and the read captures the value it holds just before that edge. A
read and a write with the same k would therefore meet in one cycle, and the
read would capture the value from before the write. On one node they cannot
meet, because a read's address byte and a write's data byte never share a
``ring_clk`` edge. A read frame sent right after a write frame to the same
node samples the register two ``ring_clk`` cycles (21 or 22 ``core_clk``
cycles) after the write took effect, so it captures the written value, and a
read sent before a write never sees it. A silicon synchronizer that resolves
late moves both instants one cycle later. A node whose
core side left reset less than three ring cycles ago passes frames with done
clear. A write frame comes back with its data byte unchanged. A ring reset
clears every node's captured read value to 0; a core reset leaves it. A read returns, in byte 2, the value captured by the previous
read addressed to the same node, and captures the addressed register for the
next one. Reads to one node must be at least 8 ring cycles apart.

Top registers (hop count 0)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - reset
     - access
     - meaning
   * - 0x00 to 0x03
     - ``capture_mask_low[n]``
     - 0xFF
     - RW
     - symbols 0 to 7 of slots numbered n modulo 4 are captured
   * - 0x04 to 0x07
     - ``capture_mask_high[n]``
     - 0x3F
     - RW
     - bits 5..0: symbols 8 to 13 of slots numbered n
   * - 0x08
     - ``prb_count_low``
     - 0x11
     - RW
     - bits 7..0 of ``P``
   * - 0x09
     - ``prb_count_high``
     - 0x01
     - RW
     - bit 0: bit 8 of ``P``
   * - 0x10
     - ``grants_dropped``
     - 0
     - RC
     - grants dropped at acceptance, saturating at 255
   * - 0x11
     - ``symbols_lost``
     - 0
     - RC
     - granted symbols not played, saturating at 255
   * - 0x12
     - ``time_base``
     - 0
     - RO
     - bit 7: time base known; bit 6: ``grants_held`` (release 2.2; zero in
       earlier releases); bits 5..4: current slot; bits 3..0: current symbol

Bits that the table does not name (bits 7..6 of ``capture_mask_high[n]``,
bits 7..1 of ``prb_count_high``) read 0, and writes to them are ignored. An
RC counter clears on a write to its own address, whatever the data; an
event in the same cycle counts after the clear. A read of an unlisted address returns 0, and a
write to one is ignored. A change of ``prb_count`` or a capture mask takes
effect at the next symbol start; change ``prb_count`` only while no grant is
held.

``grants_held`` (bit 6 of ``time_base``, release 2.2) gives the state just
before the ``core_clk`` edge at which the read samples the register (edge k+3
in "Register ring"). It is 1 if a grant taken at an earlier edge has not
ended, that is, if any of these holds just before that edge:

* the grant input register holds a grant on its way to the calendar, which it
  does for the one cycle after the grant's handshake edge, whether the grant
  is then accepted or dropped;
* the grant table holds a grant, parked, waiting to start or playing (any of
  its 4 entries valid);
* a stream is running: from the edge at which it starts up to and including
  the edge at which it issues its last read command, as for ``grant_ready``
  ("Grants").

It is 0 otherwise, also after a core reset, which clears all three. A grant
whose handshake falls on the sampling edge itself is not counted, and a
stream's last PRBs on their way to the read port after its last read command
are not counted either. The last read command is issued five ``core_clk``
edges before the edge that samples ``demod_last`` high.

The grant table passes over one lost symbol of a grant at each edge. A grant
of L symbols that is accepted with none of them left to play enters the table
at the edge after its handshake and leaves it L edges later. With its
handshake at edge h, it is counted by the reads that sample at edges h+1 to
h+L+1 and by none from edge h+L+2 on. In the same way, k symbols lost after
the last played symbol of a grant keep it in the table for k edges after the
edge e at which the calendar hands that symbol to the stream, so it is
counted up to the read that samples at edge e+k, even when the stream's last
read command comes earlier. Edge e is the one at which the stream starts on
the symbol, or the last read command of the grant's previous symbol when the
stream goes straight on to it. For example, a one-PRB grant of a complete
symbol followed by a lost one, with its handshake at edge h, starts its
stream at edge h+1 and is counted up to the read that samples at edge h+2.

``grants_held`` at 0 alone does not make a change of ``prb_count`` safe: a read
returns the value captured by the previous read of the node, a grant can be
taken as soon as ``grant_ready`` rises, and a new ``prb_count`` takes effect
only at the next symbol start. Change ``prb_count`` by this procedure:

1. Hold the grant source idle (``grant_valid`` low).
2. Read ``time_base`` until a returned value that was captured after the
   grant source went idle shows bit 6 at 0. Since a read returns the value
   captured by the previous read, the first read sent after the source went
   idle returns an older value and serves only to capture a new one.
3. Write ``prb_count_low`` and ``prb_count_high``. A symbol start that falls
   between the two writes puts the new low byte with the old bit 8 in force
   for that symbol, so keep the front end's PRB count and the grants to
   values that both settings accept until step 4 ends.
4. Read ``time_base`` until two returned values, both captured after the
   second write took effect, show different symbols. A symbol start has then
   passed since the writes and the new ``P`` is in force, so grants may
   resume.

Lane registers (hop counts 1 to 4)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - reset
     - access
     - meaning
   * - 0x00
     - ``prb_errors``
     - 0
     - RC
     - PRBs discarded for a wrong RE count or a number of ``P`` or more,
       saturating at 255
   * - 0x01
     - ``symbols_complete``
     - 0
     - RC
     - symbols this antenna captured completely, wrapping at 256

The lane registers sit with the lane's mark reader, outside the lane's clock
gate, so an access works while the lane is gated. A write clears an RC
counter of a lane as it does at the top node. A counter event in the cycle in
which the clear takes effect is counted after the clear, so the counter then
reads 1.

Resets
------

Each domain has its own reset. Assertion acts at once; release passes a
two-flop synchronizer in every partition. Every valid or ready output
(``grant_ready``, ``demod_valid``, ``ring_out_valid``, the lane's ``wr_`` and
``evt_`` valids and the top's internal read valids) falls as soon as its reset is asserted, not at
the next edge. A reset pulse of 1 ns or longer is enough. After a core reset
``demod_last``, ``demod_slot``, ``demod_symbol`` and ``demod_prb`` are 0,
while ``demod_data`` has no defined value until the first PRB is played.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``core_rst_n``
     - Calendar, grant table, ring table, arbiters and lane core sides clear;
       the ring is empty, so nothing captured before is played.
       ``grant_ready`` and ``demod_valid`` are low. Each lane FIFO resets as
       one unit. Configuration and counters return to their reset values.
       ``grant_ready`` rises only after the next symbol start.
   * - ``fe_rst_n``
     - Lane input registers clear and ``skip_request`` goes low. Each lane
       FIFO resets as one unit; a symbol in capture fails for every antenna,
       and the calendar keeps running on the marks that follow.
   * - ``ring_rst_n``
     - Only the ring transport clears: bytes in flight are lost and
       ``ring_out_valid`` is low. Registers keep their values.

The lane FIFO is one reset unit. A reset of either domain clears both Gray
pointers and both pointer synchronizers, and each side leaves reset only after
the other side's release has passed a synchronizer. After release the core
side discards REs until the next symbol start. An RE presented in the first
four ``fe_clk`` cycles after ``fe_rst_n`` or ``core_rst_n`` rises may be
discarded. A symbol whose start falls in that window may therefore be kept by
some lanes and not by others; it is then incomplete and never played. A ring frame whose first byte comes in the first two ``ring_clk``
cycles after ``ring_rst_n`` rises is lost.

A ring reset can meet a register write that is still crossing to the core
side. This holds for the top node and for every lane node. A write takes
effect at the instant given in "Register ring", at most 5 ``core_clk`` cycles
after the ``ring_clk`` edge that samples its data byte. The first
``core_clk`` edge comes less than one cycle after that ring edge, the write
takes effect three edges later, and a synchronizer that resolves late adds one
cycle. The ring reset wins over a write that is still crossing: if
``ring_rst_n`` is asserted before edge k+2, at which the write leaves the
synchronizer, the write is cancelled and the register keeps its old value. A
write that has left the synchronizer takes effect at edge k+3 even if the ring
reset is asserted in between, and it is kept. A read still crossing is lost in
the same way. A core reset cancels a register access still crossing to
that node's core side: a write is lost, and a read captures nothing, so the
node's next read returns the value captured before it.

Lane partition
--------------

The lane is one antenna's capture and read-back path. It is hardened once and
placed four times, so it has no parameter or tie-off that tells copies apart.
It takes the antenna's REs on ``fe_clk``, holds each symbol start until the
calendar's decision for it, compresses each PRB of a captured symbol and
writes it to the antenna's bank group, reports symbol starts and ends to the
calendar, expands read words for the read port, carries its own register ring
node and drives the antenna's skip request. You can verify the lane alone from
this section and the sections it names. Edges are ``core_clk`` edges unless
the clock is named, and "at edge n" means sampled at edge n.

Lane ports
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``fe_clk``, ``ring_clk``
     - in
     - 1 each
     - -
     - clocks from the top's trunks, each carrying ``scan_clk`` in shift
   * - ``core_rst_n``, ``fe_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - async
     - raw active-low resets, synchronized inside the lane
   * - ``test_mode``
     - in
     - 1
     - static
     - opens the lane's clock gate; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable of the lane's chains; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan_clk
     - chain 0 (core and ring flops) in bit 0, chain 1 (fe flops) in bit 1
   * - ``fft_valid``
     - in
     - 1
     - fe_clk
     - one RE of this antenna
   * - ``fft_i``, ``fft_q``
     - in
     - 16 each
     - fe_clk
     - I and Q of the RE, two's complement
   * - ``fft_sym_start``, ``fft_prb_start``
     - in
     - 1 each
     - fe_clk
     - the RE is the first of a symbol, or of a PRB
   * - ``fft_sym_num``, ``fft_slot_num``
     - in
     - 4, 2
     - fe_clk
     - symbol number and slot number modulo 4 of a symbol start
   * - ``skip_request``
     - out
     - 1
     - fe_clk
     - the next symbol will not be captured
   * - ``cal_enable``
     - in
     - 1
     - core_clk
     - opens the lane's clock gate
   * - ``cal_symbol_valid``
     - in
     - 1
     - core_clk
     - a decision is published on the other ``cal_*`` inputs; a level
   * - ``cal_symbol_slot``, ``cal_symbol_number``
     - in
     - 2, 4
     - core_clk
     - the symbol that the decision is for
   * - ``cal_capture``, ``cal_ring_slot``
     - in
     - 1, 2
     - core_clk
     - capture the symbol, into this ring slot (0 to 2)
   * - ``cal_prb_count``
     - in
     - 9
     - core_clk
     - ``P`` for the symbol
   * - ``cal_next_capture``
     - in
     - 1
     - core_clk
     - the next symbol will be captured, as the calendar now stands
   * - ``evt_start_valid``, ``evt_start_slot``, ``evt_start_symbol``
     - out
     - 1, 2, 4
     - core_clk
     - a symbol start reached the FIFO head, with its numbers
   * - ``evt_end_valid``, ``evt_end_ok``, ``evt_end_ring_slot``
     - out
     - 1, 1, 2
     - core_clk
     - a captured symbol ended, complete (ok high) or failed
   * - ``wr_announce_valid``, ``wr_announce_bank``, ``wr_announce_row``
     - out
     - 1, 2, 8
     - core_clk
     - a capture write follows in the next cycle
   * - ``wr_valid``, ``wr_bank``, ``wr_row``, ``wr_data``
     - out
     - 1, 2, 8, 256
     - core_clk
     - capture write of one compressed word
   * - ``rd_valid``
     - in
     - 1
     - core_clk
     - a read word is on the pair buses
   * - ``rd_pair``
     - in
     - 1
     - core_clk
     - 0 takes ``rd_pair0_data`` (banks 0 and 1), 1 takes ``rd_pair1_data``
       (banks 2 and 3)
   * - ``rd_pair0_data``, ``rd_pair1_data``
     - in
     - 256 each
     - core_clk
     - SRAM words after the top's pair muxes
   * - ``rd_slot``, ``rd_symbol``, ``rd_prb``, ``rd_last``
     - in
     - 2, 4, 9, 1
     - core_clk
     - tags of the read word
   * - ``demod_valid``
     - out
     - 1
     - core_clk
     - one PRB of this antenna is on ``demod_data``
   * - ``demod_data``
     - out
     - 384
     - core_clk
     - RE r in bits 32r+31..32r, I in the upper 16 bits and Q in the lower 16
   * - ``demod_slot``, ``demod_symbol``, ``demod_prb``, ``demod_last``
     - out
     - 2, 4, 9, 1
     - core_clk
     - tags of the PRB; the top takes valid and tags from lane 0
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - register ring input of the lane's node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - register ring output of the lane's node

Every output is registered. The outputs keep these values after a reset and
between their pulses.

.. list-table::
   :header-rows: 1

   * - output
     - after reset
     - between pulses
   * - ``skip_request``
     - 0
     - a level (see "Skip request")
   * - ``evt_start_valid``, ``evt_end_valid``, ``wr_announce_valid``,
       ``wr_valid``, ``demod_valid``
     - 0, falling as soon as ``core_rst_n`` is asserted
     - 0
   * - ``evt_start_slot``, ``evt_start_symbol``
     - 0
     - the numbers of the last symbol start
   * - ``evt_end_ok``, ``evt_end_ring_slot``
     - 0
     - the values of the last end
   * - ``wr_announce_bank``, ``wr_announce_row``, ``wr_bank``, ``wr_row``
     - 0
     - the bank and row of the last write, until they change to those of
       the next PRB one cycle before its announcement
   * - ``wr_data``
     - bits 255..216 are 0, bits 215..0 undefined
     - defined only while ``wr_valid`` is high
   * - ``demod_data``
     - undefined until the first read
     - the last PRB
   * - ``demod_slot``, ``demod_symbol``, ``demod_prb``, ``demod_last``
     - 0
     - the tags of the last PRB
   * - ``ring_out_valid``
     - 0, falling as soon as ``ring_rst_n`` is asserted
     - low while ``ring_in_valid`` was low in the cycle before
   * - ``ring_out_data``
     - 0
     - ``ring_in_data`` of the cycle before

Receiving REs in the lane
^^^^^^^^^^^^^^^^^^^^^^^^^

The lane applies "Receiving REs" to its own antenna, with ``P`` taken from
``cal_prb_count`` (see "Symbol decisions"). An RE sampled at the ``fft_*``
ports at ``fe_clk`` edge n enters the lane's input register and is written
into the lane's FIFO at ``fe_clk`` edge n+1. Let k be the first ``core_clk``
edge after ``fe_clk`` edge n+1. The RE reaches the FIFO head at edge k+2 if
nothing older is queued, and this is the first edge at which the lane acts on
it. In a captured symbol each RE leaves the head at the edge at which it
reaches it. Entries queued behind a symbol start that waits for its decision
leave one per cycle once the start is taken. Before the first symbol start
after a reset, and in a skipped or failed symbol, REs leave the head at the
same rate and are discarded. In silicon a synchronizer that resolves late can
move k one edge later. A zero-delay simulation gives the edges exactly.

Symbol decisions
^^^^^^^^^^^^^^^^

A symbol start that reaches the FIFO head at edge h raises
``evt_start_valid`` for one cycle at edge t = h+1, with ``evt_start_slot`` and
``evt_start_symbol`` taken from its ``fft_slot_num`` and ``fft_sym_num``. This
happens for every symbol start, whether the symbol is captured or not. The
start then stays at the head until it is matched against a decision.

The lane holds the decision that it sampled at the previous edge. A decision
matches when ``cal_symbol_valid`` was high and ``cal_symbol_slot`` and
``cal_symbol_number`` equal the start's numbers. At each edge from t to t+17
the lane compares the start with the decision sampled at the edge before, so
with the decisions sampled at edges t-1 to t+16. At the first edge at which
one matches, the lane takes the start off the head. It captures the symbol if
``cal_capture`` was high, into ring slot ``cal_ring_slot`` with ``P`` from
``cal_prb_count``, all three from that same sample, and it discards the
symbol otherwise. A decision published before the start arrived is still on
the inputs and matches at edge t. If none of the decisions sampled at edges
t-1 to t+16 matches, the lane takes the start off the head at edge t+17 and
discards the symbol. The decision must therefore be on the inputs no later
than 16 cycles after the edge at which ``evt_start_valid`` is sampled.

Nothing clears a used decision. ``cal_symbol_valid`` is a level that rises
once the calendar has a time base and falls only with the core reset. The
other ``cal_symbol_*`` inputs, ``cal_capture``, ``cal_ring_slot`` and
``cal_prb_count`` change only when the calendar publishes a new decision,
which replaces the one held. The calendar publishes one decision per symbol,
so a decision has long been replaced when its slot and symbol numbers recur
56 symbols later. While ``cal_symbol_valid`` is low the lane holds no
decision, and every symbol start is discarded at edge t+17.

A capture decision must carry ``cal_ring_slot`` 0, 1 or 2. ``cal_prb_count``
from 1 to 273 gives ``P``, and any other value acts as 273. Changes of the
``cal_*`` inputs after a capture has begun do not affect that symbol.

Capture writes
^^^^^^^^^^^^^^

PRB p of a captured symbol becomes one word in the format of "Compressed
word", carrying the slot and symbol numbers of the symbol start and the PRB
number p. It is written to bank ``p mod 4`` at row ``69 s + p div 4``, where s
is the ``cal_ring_slot`` of the capture decision, as in "Ring and memory map".
Rows run from 0 to 206.

If the twelfth RE of PRB p reaches the FIFO head at edge h, the lane raises
``wr_announce_valid`` at edge h+15 and ``wr_valid`` at edge h+16, each for
one cycle and both with the same bank and row. Counted from the ports, with k
found for the twelfth RE as in "Receiving REs in the lane", these are edges
k+17 and k+18. Writes of one lane are at least 12 cycles apart. Only PRBs 0 to
``P``-1 with exactly 12 REs are written. A PRB that was complete before its
symbol failed is still written, also after the ``evt_end_valid`` of the
failure.

Symbol ends
^^^^^^^^^^^

The lane raises ``evt_end_valid`` once for every captured symbol, that is for
every start taken off the head with a capture decision. ``evt_end_ring_slot``
is the symbol's ring slot.

* Complete. When PRB ``P``-1 has been written, ``evt_end_valid`` rises with
  ``evt_end_ok`` high at edge w+2, where w is the edge of that PRB's
  ``wr_valid``.
* Failed. ``evt_end_valid`` rises with ``evt_end_ok`` low at edge f+1, where
  f is the edge at which the cause reaches the FIFO head (table below). For a
  FIFO reset through ``fe_rst_n``, f is the first ``core_clk`` edge after
  ``fe_rst_n`` is asserted.

If the failure of a newer symbol and the completion of an older one fall in
one cycle, the failure is raised first and the completion in the next cycle,
so ``evt_end_valid`` can be high in two cycles in a row. A symbol start that
fails the open symbol raises ``evt_start_valid`` and ``evt_end_valid`` in the
same cycle, and the calendar takes the end first. With the input rules of
"Receiving REs", the lane raises ``evt_end`` for a symbol before it raises
``evt_start`` for the symbol after next. A skipped symbol raises no
``evt_end``, and neither does a symbol whose start is lost to a FIFO reset
while it waits for its decision. A core reset drops the events of everything
in progress.

.. list-table::
   :header-rows: 1

   * - input case in a captured symbol
     - what the lane does
   * - a PRB of exactly 12 REs, number below ``P``
     - written as in "Capture writes"
   * - REs past the twelfth of a PRB below ``P``
     - discarded; ``prb_errors`` counts the PRB once; the symbol goes on
   * - a PRB start before the twelfth RE of a PRB below ``P``
     - the partial PRB is discarded and counted in ``prb_errors``; the symbol
       fails at the PRB start
   * - a symbol start before PRB ``P``-1 is complete
     - the symbol fails at that start; ``prb_errors`` counts the PRB in
       progress if it had fewer than 12 REs
   * - a PRB numbered ``P`` or higher
     - discarded and counted once in ``prb_errors`` at its PRB start; the
       symbol is not affected
   * - an RE lost on a full FIFO (16 entries)
     - the next RE written to the FIFO carries a mark, and the symbol fails
       when that RE reaches the head, unless PRB ``P``-1 was complete before;
       not counted in ``prb_errors``
   * - ``fe_rst_n`` asserted while the symbol is open
     - the symbol fails; the FIFO resets as in "Resets"
   * - ``core_rst_n`` asserted
     - everything in progress is dropped without an event

REs before the first symbol start after a reset, and REs of a skipped or
failed symbol, are discarded and not counted. A symbol start that reaches the
head while the lane is in any of these states is handled as in "Symbol
decisions". ``prb_errors`` counts an error at edge f+1, and
``symbols_complete`` counts a complete symbol at the edge at which its
``evt_end_valid`` is sampled. A clear that takes effect at the same edge
leaves the counter at 1, as "Lane registers" says.

Skip request
^^^^^^^^^^^^

``skip_request`` is the inverse of ``cal_next_capture``, passed through a
two-flop synchronizer and one register on ``fe_clk``. A level that
``fe_clk`` edge n samples first is on ``skip_request`` from edge n+2 on, so it
is sampled at ``fe_clk`` edge n+3. A level held for less than one ``fe_clk``
cycle can be missed. ``cal_next_capture`` can change in any cycle. The lane
does nothing else with it, and whether the front end then delivers a skipped
symbol in full or only its first RE changes only which REs are discarded.

Read-back
^^^^^^^^^

When ``rd_valid`` is sampled high at edge t, the lane takes the word on
``rd_pair0_data`` (``rd_pair`` low) or ``rd_pair1_data`` (``rd_pair`` high)
together with ``rd_slot``, ``rd_symbol``, ``rd_prb`` and ``rd_last``.
``demod_valid`` is high at edge t+2 for one cycle. ``demod_slot``,
``demod_symbol``, ``demod_prb`` and ``demod_last`` are the read's tags, and
``demod_data`` holds RE r of the word with I in bits 32r+31..32r+16 and Q in
bits 32r+15..32r, each mantissa expanded as in "Compressed word" with the
exponent in word bits 218..216. Word bits 255..219 are ignored, so the tags
come only from the ``rd_*`` inputs.

The lane takes a read in every cycle in which ``rd_valid`` is high, back to
back included, and each read gives one PRB two cycles later. It plays the word
as it comes, also when it has captured nothing and while its clock gate is
closed, because ``rd_valid`` opens the gate in the same cycle. ``rd_pair``,
the pair buses and the tags are ignored while ``rd_valid`` is low, and reads
are ignored while the lane's core side is in reset. Reads and capture writes
are independent inside the lane.

The lane is hardened with ``EXPAND_RES_PER_CYCLE`` at 12. At 6,
``demod_valid`` is high at edge t+3, REs 0 to 5 of ``demod_data`` are written
one cycle before REs 6 to 11, and ``rd_valid`` must not be high in two cycles
in a row.

Lane ring node
^^^^^^^^^^^^^^

The lane's node follows "Register ring". A byte sampled on ``ring_in`` at
``ring_clk`` edge r is on ``ring_out`` at edge r+1, and ``ring_out_valid``
copies ``ring_in_valid`` with the same delay. The lane carries out a frame
whose header reaches its ``ring_in`` with hop count 0, on the registers of
"Lane registers". At the top, frames for lane a are sent with hop count a+1.
A header that arrives with done set is not carried out, whatever its hop
count. Every header leaves with the hop count less one (modulo 64) and with
the done bit set if the lane carried out the access, and its bit 6 passes
unchanged. The data byte of a read frame that the lane carries out leaves with
the value captured by the lane's previous read. All other bytes pass
unchanged. While the lane's core side is in reset, or left it less than three
``ring_clk`` cycles ago, a frame with hop count 0 passes with its done bit as
it came and its hop count at 63. Release 1.0's lane lowers only bits 2..0
(modulo 8), passes bits 5..3, and carries out a frame with hop count 0 whether
or not done is set.

A write takes effect, and a read samples its register, at the ``core_clk``
edges given in "Register ring". A ring reset against a write that is still
crossing is handled as in "Resets".

Lane clock gate
^^^^^^^^^^^^^^^

The lane's gated region runs on ``core_clk`` through one clock gate. It holds
the hand-over from the FIFO to the compressor, the compressor with the write
port, and the expander with the read port. The input registers, the FIFO, the
symbol state, the decision register, the events, the skip request, the lane
registers and the ring node run on the ungated clocks, so ``evt_*`` and
register accesses work while the gate is closed. ``wr_*`` and ``demod_*``
hold their values while it is closed.

The gate passes edge e when any of these holds just before edge e.

.. list-table::
   :header-rows: 1

   * - condition
     - span of passed edges
   * - the lane's core side in reset
     - from the assertion of ``core_rst_n`` through the second ``core_clk``
       edge after its release
   * - ``test_mode`` high
     - every edge
   * - ``cal_enable`` high
     - every edge at which it is sampled high
   * - a read
     - edges t, t+1 and t+2 of a read sampled at edge t (t+3 as well with
       ``EXPAND_RES_PER_CYCLE`` at 6)
   * - a capture pending
     - every edge e from h+1 of a symbol start at the head through the edge
       that takes it off, at which the decision sampled at edge e-1 has
       ``cal_capture`` high, whichever symbol it names
   * - a captured symbol open or in the compressor
     - from the edge that takes its start off the head through the edge of
       its last ``wr_valid``, or through the edge f of its failure if that is
       later

So in a skipped symbol the gate closes once ``cal_enable`` is low, no read is
in flight, the last capture write is done and the lane holds the symbol's
skip decision. The last edge it passes is the latest of these edges: the last
edge at which ``cal_enable`` is sampled high, edge t+2 of the last read, the
edge of the last ``wr_valid`` of the previous capture, and, if a capture
decision was held when the start reached the head, the edge at which the
skip decision is sampled (edge t+17 if none matches). The gate passes no edge
after it. It stays closed until ``cal_enable`` or ``rd_valid`` is high, a
symbol start reaches the head while a capture decision is held,
``core_rst_n`` is asserted or ``test_mode`` rises. Captures and reads keep
the gate open themselves, so the lane works whatever ``cal_enable`` does.

Lane resets
^^^^^^^^^^^

The lane synchronizes each raw reset itself and behaves as "Resets" gives.
The gate is open in core reset, so the gated region resets at the first
``core_clk`` edge after ``core_rst_n`` is asserted, and ``core_clk`` must run
during the reset. A core reset also clears the held decision, the symbol
state and the lane registers. A fe reset fails the open symbol (see "Symbol
ends"), clears the input register at the first ``fe_clk`` edge and holds
``skip_request`` low from that edge on. After ``fe_rst_n`` is released,
``skip_request`` first takes the synchronized value of ``cal_next_capture``
at the fifth ``fe_clk`` edge. A ring reset clears the node's transport and its
captured read value and leaves the registers as they are.

Scan
^^^^

The lane's two chains are stitched after placement, so their order and
length are those of the hand-off netlist. Chain 0 runs through the lane's
``core_clk`` flops and then its ``ring_clk`` flops, with a lockup latch
between them, and leaves on ``scan_out[0]``. Chain 1 runs through the
``fe_clk`` flops and leaves on ``scan_out[1]``. The synchronizers are not in a
chain. In shift, hold ``test_mode`` and ``scan_en`` high and drive all three
clock inputs with ``scan_clk``. ``test_mode`` then opens the lane's clock
gate. In functional use hold both low. The chains then have no effect on the
lane, and ``scan_out`` carries the value of each chain's last flop, which has
no meaning. In the RTL the chains do not exist yet, ``scan_in`` and
``scan_en`` are unused and ``scan_out`` is held at 0.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade: ``core_clk`` runs at 833.3 ps. Every
port, register, outcome and cycle count of this page holds unchanged, since
the function is that of release 1.1. The lane's core port budgets at the
grade are those of the split that closes each path between the top and a
lane. The lane keeps what its own side needs at 833.3 ps, with 10 ps in hand,
and the top, as the driver or receiver of each port, has the rest of the
period less the 25.0 ps of setup uncertainty. The ``fe_clk``, ``ring_clk``,
``demod_*`` and scan budgets are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - lane ports
     - direction
     - the lane keeps (ps)
     - external delay at 833.3 ps (ps)
     - release 1.1 external delay at 941.2 ps (ps)
   * - ``cal_*``
     - in
     - 365
     - 443.3
     - 400
   * - ``evt_*``, ``wr_announce_*``, ``wr_valid``
     - out
     - 335
     - 473.3
     - 400
   * - ``wr_bank``, ``wr_row``, ``wr_data``
     - out
     - 375
     - 433.3
     - 300
   * - ``rd_pair0_data``, ``rd_pair1_data``
     - in
     - 205
     - 603.3
     - 400
   * - ``rd_valid``, ``rd_pair``, ``rd_slot``, ``rd_symbol``, ``rd_prb``,
       ``rd_last``
     - in
     - 455
     - 353.3
     - 300

Release 2.2
-----------

Release 2.2 is release 2.1 with ``grants_held`` in bit 6 of ``time_base``
(0x12), made in the metal layers alone from release 2.1's spare cells, with
``core_clk`` at 833.3 ps. Every other port, register, outcome and cycle count
of this page holds unchanged. Releases 1.0 to 2.1 read bit 6 of ``time_base``
as 0 at all times, so software that relies on the bit tells release 2.2 from
earlier releases by the chip's revision, since the block has no version
register. Software that reads the bit from an earlier release sees 0 and must
not take it as the absence of a grant.

Release 3.0
-----------

Release 3.0 is the function of release 2.2 at 833.3 ps in a stacked outline
of 383.94 x 267.84 um for a slot of at most 400 um from west to east. Every
port, register, outcome and cycle count of this page holds as in release 2.2,
and the ports keep their edges: ``fft_*`` and ``skip_request`` south,
``demod_*`` north, and the grant port, the ring, the clocks, the resets and
the test ports west.

Lanes 0 and 2, and lanes 1 and 3, stand at the same x, so the pin order of
the north and south edges is the derivative's own. Each port stands at the x
of the lane pin that it serves, as in the strip, and where two lane pins share
an x, the port of the lower lane (0 or 1) stands 0.048 um west of that x and
the port of the upper lane (2 or 3) 0.048 um east of it. Each RE slice of the
north edge therefore carries RE r of the two antennas that share it, for
example ``demod_data[0]`` of antenna 0 beside ``demod_data[768]`` of antenna
2, and the south edge does the same for the FFT inputs and the skip
requests. The tags ``demod_valid``, ``demod_slot``, ``demod_symbol``,
``demod_prb`` and ``demod_last`` come from lane 0 and stand at its pins. A
strap in the way moves a pair by whole tracks of 0.048 um.

In the stack the top's wires to lanes 2 and 3's FFT pins and from lanes 0
and 1's read port are about 250 um and 140 um long, so the lane's budgets of
those ports are split again. The lane keeps what its own paths need with
10 ps in hand, and the top has the rest of the period less the setup
uncertainty. The other budgets are those of release 2.0.

.. list-table::
   :header-rows: 1

   * - lane ports
     - clock
     - direction
     - the lane keeps (ps)
     - external delay of the lane (ps)
     - release 2.0 external delay (ps)
   * - ``fft_*``
     - ``fe_clk``
     - in
     - 170
     - 3777.0
     - 2000
   * - ``skip_request``
     - ``fe_clk``
     - out
     - 185
     - 3762.0
     - 1800
   * - ``demod_*``
     - ``core_clk``
     - out
     - 310
     - 498.3
     - 420

Release 4.0
-----------

Release 4.0 is the function of release 2.2 at 833.3 ps, in the strip at the
outline, pins and pin order of release 2.2, with clock gates below the
regional gates. Every port, register, outcome and cycle count of this page
holds as in release 2.2, and the lane is 15.12 um high (56 rows) in place of
16.74 um, with its pins at the same x and its origin and south edge where
they were.

The lane's port budgets are those of release 2.0, but for three groups that
are split again on the release 4.0 layouts. There the top uses more of these
paths than release 2.0's budgets leave it, so the lane keeps what its own
paths need with 10 ps in hand, rounded up to 5 ps, and the top has the rest
of the period less the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - lane ports
     - clock
     - direction
     - the lane keeps (ps)
     - external delay of the lane (ps)
     - release 2.0 external delay (ps)
   * - ``fft_*``
     - ``fe_clk``
     - in
     - 160
     - 3787.0
     - 2000
   * - ``evt_*``, ``wr_announce_*``, ``wr_valid``
     - ``core_clk``
     - out
     - 245
     - 563.3
     - 473.3
   * - ``demod_*``
     - ``core_clk``
     - out
     - 280
     - 528.3
     - 420

The gates change what the macros see, not what the ports show:

* A macro is clocked only at an access. In functional mode (``test_mode``
  low) and with ``core_rst_n`` high, the number of rising edges at each
  macro's clock pin equals the number of its accesses, an access being an
  edge at which ``ce_in`` is high. A core reset asserted in the cycle after
  an access was granted may give the macro one edge with ``ce_in`` low. In
  shift and capture every local gate is open.
* A core reset clears the registers it cleared in release 2.2, whatever the
  gates' enables. After a core reset, ``demod_last``, ``demod_slot``,
  ``demod_symbol`` and ``demod_prb`` are 0 even when the reset comes after
  the last PRB of a symbol was played with ``demod_last`` at 1, and the
  lane's write tag (``wr_announce_bank``, ``wr_announce_row``, ``wr_bank``
  and ``wr_row``) is 0 from the reset on even when it comes after a PRB was
  written.
* ``demod_data`` and the FIFO entries take no reset, as before.

The gated groups, their enables and their load rates are given in the
specification, "Release 4.0: power recovery at the grade".
