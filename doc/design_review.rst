Design review
=============

This table was made by reading the plan against the requirements before design
work began, and later cases were added in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - DR1
     - serious
     - A trunk fed from the centre with taps 89 and 266 um away gives 88 ps of
       skew between lanes before subtree skew and OCV, and ungated flops
       arrive 170 to 400 ps early. The 100 ps window and the port-register
       window both fail.
     - H from the centre node to four taps about 267 um away, branches
       matched in wire and trunk buffers, ungated flops on branches matched
       to a tap.
     - flat timing at SS and FF, per-region table
   * - DR2
     - serious
     - ``fe_rst_n`` alone while the FIFO pointer wraps from 21 (Gray 11111 to
       00000) lets the core synchronizer catch a mixed value. The core side
       reads 11 to 27 stale entries, and a stale symbol start can advance the
       ring. A 3-cycle ``core_rst_n`` does the same.
     - The FIFO resets as one unit, each side leaves reset after seeing the
       other's release, the core side discards until the next symbol start,
       and the shortest reset pulse is stated.
     - ``fe_reset``, ``core_reset``
   * - DR3
     - serious
     - A skip decision one edge after the last read command stops the gates
       before PRB 272 is read, so ``demod_last`` never comes. After an
       unscheduled slot the lane is gated, no symbol start reaches the
       calendar and capture never resumes.
     - Each region's enable is the decision OR its busy term. An ungated mark
       reader forwards symbol starts and drops the REs of skipped symbols.
     - ``skips``
   * - DR4
     - serious
     - A PDCCH in symbols 10 and 11 of slot n grants symbols 12 and 13 with
       offset 0. Decoding ends in slot n+1, and the calendar would play that
       slot's symbols.
     - Slot numbers on the marks and the grant, slot and symbol in each word
       and on ``demod_*``. The target slot is ``grant_slot`` plus the offset,
       modulo 4.
     - ``cross_slot``
   * - DR5
     - serious
     - Grant A with three complete symbols streams for about 834 cycles. Grant
       B, taken one cycle later, gives its first PRB near cycle 840.
     - ``grant_ready`` is high only when a grant could start at once, later
       grants are parked, and latency counts from the handshake.
     - ``back_to_back``
   * - DR6
     - moderate
     - With ``EXPAND_RES_PER_CYCLE`` = 6 the first PRB left at edge 7, and
       two held-back reads made it edge 9.
     - The grant is decoded in the cycle it reaches the calendar. Nominal
       edge 5, worst case 8.
     - ``write_collision``, latency figure in each run
   * - DR7
     - moderate
     - Group 0's write wins bank b while group 3 reads PRB p. Unless the hold
       reaches group 3, about 536 um away, in the same cycle, antenna 3 runs a
       PRB ahead of antenna 0. A model with one group cannot show this.
     - Lanes announce writes a cycle ahead to the stream controller, which
       holds the read for all groups. The model has two groups of two banks
       with independent writes.
     - ``make model``, ``write_collision``
   * - DR8
     - moderate
     - A grant from PRB 272 with count 5 reads another symbol's rows or the
       unwritten row 207. Count 0 wraps to 511 beats. A symbol with 276 PRB
       marks overwrites the next ring slot.
     - Grants are checked when taken, and bad ones are dropped and counted.
       Lanes discard PRBs numbered ``P`` or more and restart at each symbol
       start.
     - ``grant_edges``
   * - DR9
     - serious
     - A 14 um logic channel less its halos leaves 10 um row segments, which
       get no taps, so cells there lie beyond the kit's tap distance.
     - The floorplan script places a tap at both ends of each channel and
       spine row segment. Plain channels are blocked.
     - early sign-off on the placed top, floorplan check
   * - DR10
     - moderate
     - A lane sized at 58% from synthesis reaches about 61% after the scan
       swap and 66 to 75% after tree and repair, where legalization starts to
       cost timing.
     - Utilization is measured on the routed layout, and the outline is sized
       with the growth of the first full pass.
     - floorplan check on the placed lane, routed utilization
   * - DR11
     - moderate
     - ``core_rst_n`` asserted between edges leaves ``grant_ready`` high until
       the next edge, where a handshake completes into a resetting calendar
       and the grant is lost.
     - Each ready and valid output is forced low by the asynchronously
       asserted synchronizer output.
     - ``core_reset``
   * - DR12
     - rejected in part
     - 510 ps of insertion plus clock-to-output leaves ``demod_data`` 45 to
       87 ps short of 533 ps.
     - Port budgets count from the registers' mean clock arrival, so
       insertion is not subtracted. The skew part is DR1.
     - flat timing, sign-off timing of ``demod_*`` and ``grant_ready``
   * - C1
     - minor
     - The mark reader cleared a used decision only in a cycle with
       ``cal_symbol_valid`` low. That input is a level that falls only with
       the core reset, which also resets the decision, so no input sequence
       reaches the clear. A mutant that kept a used decision survived.
     - The clear was removed after RTL freeze, because it serves no function.
       The calendar's next decision replaces a used one, as the interface
       specification now states ("Symbol decisions").
     - lane bench, decision window runs
   * - C2
     - moderate
     - A lane counter cleared by a ring write lost an event that came in the
       cycle of the clear, though the interface specification counts it
       after the clear (lane bench run ``counter_clear``: "prb_errors reads
       13, expected 14"; top bench run ``counter_clear``: "lane 2 reads 0
       after the clear").
     - The lane registers load the event's count of 0 or 1 on a clear. This
       RTL change after freeze is made for those failing runs.
     - ``counter_clear`` in both benches
   * - C3
     - moderate
     - A ring reset could meet a register write still crossing to the core
       side, and the specification did not say which wins.
     - The ring reset cancels a write that has not left the core-side
       synchronizer and keeps one that has (interface specification,
       "Resets"). No RTL change was needed.
     - ``ring_reset`` in both benches
   * - C4
     - moderate
     - Global placement drew 22 of bank group 3's registers and 21 of group
       0's up to 280 um towards the centre. The group's gated tree reached as
       far, and B3 arrived at 579 ps at SS with a setup pair skew of 99 ps.
     - The placement script moves a group's registers back over their group
       after global placement. B3 now arrives by 507.5 ps and the late skew
       over every pin is 40.6 ps.
     - region table, runs top-route-10 and top-route-11
   * - C5
     - minor
     - Flat timing read the router's extraction and put the calendar path
       29.5 ps below sign-off's figure.
     - Both levels are extracted with sign-off's rules and via resistances,
       each lane's SPEF read under its instance. 16.7 ps remain, from the
       layout tool's timer, so flat figures read pessimistic.
     - ``make reports``, runs/closure_at_outlines.rst
   * - C6
     - minor
     - The top's sign-off power (105.3 mW in top-signoff-4) adds 3 mW per SRAM from the limits
       on top of the SRAM's Liberty power, so each SRAM counts twice.
     - No design change. The power table gives the block counted once
       (57.4 mW) and the breakdown by level, domain and clock tree. The
       limit stands in the pending list.
     - ``make power-table``
   * - C7
     - moderate
     - Setup repair after routing removed the buffer of the lane's
       ``cal_enable`` port, and sign-off's port buffer check failed.
     - The nets between ports and their buffers are held from repair.
     - lane-signoff-6
   * - C8
     - minor
     - Two lane mutants (the lane gate held open by the expander's busy term
       or by an inverted test enable) and one top mutant of the same kind
       change no port, only when the clock runs.
     - The interface specification states the edges that the lane gate
       passes and when it closes in a skipped symbol. A gate check compares
       the gated clock with them at every edge and fails on both mutants.
     - ``make check-gate`` and its probes
   * - C9
     - minor
     - Three top mutants (a lane's decision-wait counter counting with an
       empty FIFO head, ``decision_capture`` loading with no decision, an
       arbiter's extra read request) change no port under any input that the
       specification allows.
     - None needed. The start is held at the FIFO head while a decision is
       awaited, ``cal_capture`` is 0 while ``cal_symbol_valid`` is low, and a
       bank's read data is used only after a fresh read of that bank.
     - top mutant runs: the wait-counter and arbiter mutants survive, the
       ``decision_capture`` one was proved equivalent in one run and left
       undecided in another
   * - R1
     - serious
     - A target slot taken modulo 4 can match a grant for a future slot with
       old data still in the ring.
     - A grant's age must be 0 or 1, and its distance (-1 to 3) is kept per
       grant. Ring slots two or more slots back are emptied.
     - ``cross_slot``
   * - R2
     - serious
     - Skipping can stop the symbol marks that the calendar needs.
     - The front end delivers the first RE with its mark in each symbol.
       ``skip_request`` refers to the next symbol and follows the calendar
       within 12 ``fe_clk`` cycles.
     - ``skips``
   * - R3
     - serious
     - A granted symbol that can never complete blocks the grant port.
     - Grants with length 0 or an end past symbol 13 are dropped and counted.
       A symbol that fails, or is not complete by the symbol after next, is
       retired and counted in ``symbols_lost``, and the port frees.
     - ``grant_edges``, ``fe_reset``
   * - R4
     - moderate
     - A queued symbol can start in the cycle a new grant is taken.
     - The calendar lowers ``grant_ready`` and waits two cycles before
       starting a queued stream. A grant taken meanwhile is served first.
     - ``back_to_back``
   * - R5
     - serious
     - Lanes can leave reset on different cycles, so one lane may lack a
       symbol that the others hold.
     - A ring slot is readable only when all four lanes report the symbol
       complete.
     - ``lanes_out_of_step``
   * - R6
     - moderate
     - A configuration write to a gated lane is lost.
     - The lane registers sit with the mark reader, outside the lane's clock
       gate.
     - ``skips``

   * - E1
     - serious
     - Two instances chained, each with its own ``ring_rst_n``. A write frame
       for the second one's lane 1 is in flight when the first one's ring
       reset asserts 20 ps before a ``ring_clk`` edge. Its ``ring_out_valid``
       falls asynchronously inside the second one's setup window, and the
       second node may take a data byte that never came and write it. Block
       sign-off cannot see the path between two blocks.
     - Every instance on a segment shares one ``ring_clk`` and one
       ``ring_rst_n``, as the integration notes state.
     - chained bench ``resets``: ring reset of the whole segment in
       mid-traffic at that instant, a frame in the first cycle after release,
       a core reset of one instance while frames for the other pass
   * - E2
     - rejected in part
     - Each block may spend 10 - 4.5 - 0.3 = 5.2 ns inside on its ring port
       paths, so a direct link between two instances could need 10.4 ns where
       9.7 ns remain.
     - The block's ring budgets stay the specification's 4.5 ns, which the
       ECO keeps with the same limits. The link is timed at chip level with
       the blocks' Liberty views, and the integration notes give the ring
       ports' arcs at SS and FF and the wire delay left for a link.
     - view check on the ring ports of the release 1.1 views; the figures in
       the integration notes
   * - E3
     - moderate
     - A frame sent again with done set (hop count 2) was carried out by node
       2 in release 1.0 and is carried out nowhere in 1.1, so "1.0 frames
       reach the same node" is false for it. 1.0 runs that check returned
       headers expect 0xC5 where the patched RTL returns 0xFD.
     - The claim holds for frames sent with done clear only. The interface
       specification, the reference model and the expected headers of the 1.0
       runs change in the test patch (list below).
     - top and lane ``hops``, chained ``passing``: done-clear frames with hop
       counts 0 to 4 reach the 1.0 node, frames with done set or hop counts
       10 to 63 pass every node
   * - G1
     - serious
     - At 833.3 ps a crossing path fails at both levels if the lane's input
       budget is taken from what the top used in release 1.1: the lane's own
       side (its final select and register setup) cannot make up the 60 ps.
     - The lane's partition budgets are derived again from the split that
       closes each crossing path: the lane keeps what its side needs at the
       grade with 10 ps in hand, the top gets the rest of the period (the
       grade's constraints, "Partition budgets of the speed grade"). The
       split is checked again on the closed top against flat timing, since
       the lane's view leaves the derates of the lane's inside to the top.
     - lane and top sign-off at 833.3 ps (lane-grade-signoff-2, +10.2 ps;
       top-grade-signoff-4, +44.3 ps); ``make port-split RELEASE=2.0`` on
       grade-eco-5 (lane margins 10.2 to 12.2 ps, top margins 19.9 ps and
       more against flat timing), with its probe
   * - G2
     - serious
     - The enable path keeps about 47 ps at 833.3 ps and cannot be
       pipelined. A tree rebuilt below a gate with more latency than in
       release 1.1 takes that time off the enable.
     - The grade's timing ECO keeps every clock net and every cell that
       drives one, so the trees below the gates are those of release 1.1.
       The region table gives each gated region's gate-to-leaf latency at SS
       and FF, for both releases, and the 2.0 table fails if a region's
       latency exceeds that of 1.1.
     - region table of release 2.0 at 833.3 ps on grade-eco-5 (enable setup
       slack 57.4 ps at least at SS, hold 155.9 ps at least at FF,
       gate-to-leaf latency within 0.5 ps of the 1.1 table), with its probe;
       the ECO stage's own check of the trees' cells and wires
   * - G3
     - minor
     - Sign-off holds each port's registers within 5% of the period around
       their mean, 41.7 ps at 833.3 ps. A spread that passed at 941.2 ps can
       fail at the grade.
     - No useful skew: the timing ECO moves no register clock, and every
       flop and SRAM pin stays in the 100 ps window.
     - sign-off's port register check of both grade configurations
       (top-grade-signoff-4: 16.0 ps, lane-grade-signoff-2: 4.4 ps), with
       the 1.1 spread beside it in the run record
   * - G4
     - serious
     - The outlines are frozen and the lane sits 0.4 points below the top
       of its band. A lane laid out again with hold buffers would leave it.
     - The 1.1 lane is signed off at 833.3 ps as it is laid out; the top is
       closed by threshold-voltage swaps and sizing, which keep the
       footprint, and hold buffers, within about one point of utilization.
     - layout shares of both levels before and after each closure stage, in
       the run record (top 51.94% to 51.95%, lane 58.59% as laid out)
   * - G5
     - minor
     - Sign-off's power and IR take the workload's activity. If the
       activity runs ``core_clk`` slower than the grade, dynamic power reads
       low.
     - The power table names the clock of the activity run and scales the
       dynamic power to the release's period.
     - sign-off power and IR of both grade configurations (activity at
       834 ps; IR 0.47% and 1.23%); the release 2.0 power table
   * - S1
     - serious
     - A spare SDFHx1 with its clock pin tied low is an unclocked register
       to the timer (check_setup reports "There is 1 unclocked
       register/latch pin", with or without case analysis on the pin), and
       sign-off requires check_setup to be clean. A clock created on the pin
       would match no path.
     - Each spare flop's clock pin goes to the nearest leaf net of a tree
       that clocks a register within 12 um, its data and scan pins tied low.
       The trees' cells and places are kept, and the new sinks are listed
       under ``except``. The leaves below the gates of the regions with the
       least enable slack, and those that clock the registers launching
       their enables, are avoided where another leaf is in reach.
     - sign-off ``--only logic,timing`` on the first spare layout of each
       level (no register clock pin without a clock in either mode); region
       table of release 2.1 with spare flops per region and gate-to-leaf
       latency held to the 2.0 table within 1 ps
   * - S2
     - moderate
     - The clock-sink trace stops when a register clock pin is reached by no
       clock port, and the scan check fails on any scan flop outside a
       chain, so with spare flops the shares, the region table and the scan
       check would give no figures.
     - Both checks exempt exactly the cells named ``spare_*`` whose D, SE
       and SI are tied low, list them apart, and still fail on any other
       register outside a tree or a chain. The gating share is given with
       and without the spare flops.
     - ``make check-scan reports RELEASE=2.1``; their probes, among them a
       planted non-spare scan flop outside every chain, a spare flop with an
       untied scan input and an unclocked register
   * - S3
     - minor
     - ``spare_<group>_<cell>`` names the two INVx2, NAND2xp5 and NOR2xp33
       of a group alike, so the second instance cannot be created and the
       integration notes could not name each cell.
     - ``spare_<group>_<cell>_<index>``.
     - ``make spare-check``: every name unique, 14 cells of the right
       masters in every group
   * - S4
     - minor
     - The layer rule allowed a metal-only change on V1 and above except the
       cells' own M1, but the kit's flops carry pin and blockage shapes on V1
       and M2 too (SDFHx1's D, SE and SI).
     - Routing on V1 and above may change, never a cell's own shapes, which
       lie on M1, V1 and M2.
     - integration notes, "Release 2.1"; the base-layers comparison applies
       to the first metal-only change, and none has been made
   * - S5
     - moderate
     - The top sites first listed leave 265 of the 2,007 routed top
       registers more than 30 um from every group (the ring node, the
       register file and the ring output registers, between bank groups 0
       and 1), and no register lies west of x = 51 um, so a west-end group
       serves none.
     - The top's groups are sited by a cover of the placed registers, each
       group within 12 um of a register, none where no register is.
     - ``make spare-check``: reach per region on the 2.1 top (every register
       within 22.41 um), with its probes
   * - M1
     - serious
     - The 1.1 source is built by applying every ``eco/*.patch`` in name
       order to one copy that the 1.1 synthesis and the 1.1 to 2.1 benches
       read. A 2.2 patch among them would change the 1.1 netlist and every
       rebuild after it, and would go on before ``ring_node.patch``.
     - The 2.2 patches lie in ``eco/2.2``, outside that set, and build a
       source folder of release 2.2 alone (``make r22-source``) from a copy
       of the 1.1 source; only ``rxbuf_metal`` reads it.
     - the clean ``make signoff`` of release 2.2: releases 1.0 to 2.1 record
       their earlier figures and the 1.1 netlist is unchanged byte for byte
       (release 2.2 run record)
   * - M2
     - serious
     - Bit 6 at 0 does not make a change of ``prb_count`` safe. A read
       returns the value captured by the previous read of the node, a grant
       can be taken as soon as ``grant_ready`` rises, and a new ``P`` takes
       effect at the next symbol start.
     - The specification gives the procedure: hold the grant source idle,
       read until a value captured after that shows bit 6 at 0, write
       ``prb_count``, and let grants resume once two values captured after
       the writes show different symbols.
     - bench test ``prb_count_change``: the procedure 12 to 260 to 6, with
       grants before and after each change and every played PRB checked
       against the model
   * - M3
     - moderate
     - ``read_holding`` lies on a path class that was 3.2 ps short before
       the grade's ECO sized it, and a metal-only change can neither swap nor
       size a cell. Weak spare gates on the late read data bit, or a long
       wire on a calendar register that feeds the commands to lane 3, could
       open a miss that no later step may mend.
     - The slack at ``read_holding[6]`` and through each tapped net was read
       on the 2.1 top before the cells were chosen (221.7 ps at the endpoint,
       87.0 ps at least on a tapped net). The late bit and the decode join
       the last gates, next to ``read_holding``; the grant-state terms take
       the first, beside the calendar; the 50 um wire goes through a BUFx4.
     - ``make tap-slack`` with ``RELEASE=2.1`` and ``RELEASE=2.2``, flat
       timing's slack through the same nets, sign-off timing of
       ``rxbuf_metal`` and ``make port-split RELEASE=2.2``
   * - M4
     - moderate
     - The grant input register holds a grant for exactly one edge, and a
       read reaches the core side through two synchronizer flops, so a test
       that reads at random rarely samples a grant on its way, and a mutant
       that drops that term survives.
     - The test places each read on a chosen core edge and checks that it
       landed there, for a taken and for a dropped grant, with the handshake
       two edges before, one before, at and after the sampling edge.
     - bench test ``grants_held``; sign-off's mutants on the 2.2 source (no
       mutant of the bit's terms drawn, none surviving), and hand-made
       mutants of each term in a copy of the source, all caught (release 2.2
       run record)
   * - M5
     - minor
     - The first wording counted a grant taken at the sampling edge and a
       stream up to ``demod_last``, while the hardware samples the state
       before the edge and a stream ends at its last read command, five
       edges before ``demod_last`` is sampled.
     - The bit gives the state just before the sampling edge, for grants
       taken at earlier edges, with a stream running up to and including
       its last read command.
     - bench test ``grants_held``: reads with handshakes one edge before, at
       and after the sample, and at the last read command and at
       ``demod_last``
   * - M6
     - minor
     - In this kit every V1 via carries an M1 pad, so a shape-by-shape
       comparison reports M1 changed at every cut or new pin connection, and
       a pad that leaves its pin's M1 shape is a real M1 mask change.
     - The comparison XORs each layer's merged geometry over the flattened
       top and fails on any change on M1 or below; the stage stops if a new
       via's pad leaves its pin's M1 shape.
     - ``make mask-compare`` (12 masks from V1 to M7, nothing on M1 or
       below) and ``make mask-compare-probe``: a moved cell and an M1 pad
       beside a pin fail, a tie wire moved by a track with a via inside its
       pin passes

   * - O1
     - serious
     - Two bank groups a row make a row 383.9 um long, and the fixed bands
       (19.2 + 2 x 84 + 2 x 15.6 + 2 x 16.74 um) take 251.9 um of depth. A
       middle band of 15 um and a north band of 7 um would give 105,153 um2,
       over the area goal, with utilization at 50.7%.
     - The depth is set by the utilization: 267.84 um at 383.94 um
       (102,835 um2), which leaves 10.56 um for the middle band and 5.4 um
       for the north band. The bands are checked against the first
       placement in the plan ("Release 3.0").
     - the 3.0 floorplan check in ``make signoff`` (length, area,
       utilization band) and its 401 um probe; sign-off's die-area goal in
       ``rxbuf_short``
   * - O2
     - serious
     - Lanes 0 and 2 share x = 30 to 200 um. Keeping ``demod_data`` in bit
       order along the north edge would run antenna 2's 384 bits about
       100 um east in a north band of a few um, and integration would wire
       the derivative as the strip.
     - Each RE slice of an edge carries RE r of both antennas that share
       it, the lower lane's port 0.048 um west of the lane pin and the upper
       lane's 0.048 um east. The order is given in the interface
       specification and the integration notes; names and functions are
       those of release 2.2.
     - the 3.0 floorplan check of pin sides and order; global route of the
       3.0 top with no edge short of tracks; sign-off's routing in
       ``rxbuf_short``
   * - O3
     - moderate
     - A register stage on lanes 0 and 1's read port would put antennas 2
       and 3 a cycle ahead of ``demod_valid``, would need 785 to 1,553
       ungated flops or a gated region, and would raise the latency to 9
       cycles at EXPAND_RES_PER_CYCLE = 6.
     - No stage. The read port of lanes 0 and 1 closes in wire with
       repeaters in the middle band, the upper spine and the north band.
     - flat timing of the 3.0 top (read port of lanes 0 and 1); the
       crossing split's read-port group; the region table's gating share
   * - O4
     - moderate
     - Placing the 3.0 top needs the 2.1 lane's views, which come from the
       routed 1.0 lane, its 1.1 ECO and the 2.1 spare stage, none of which
       CI builds within its time.
     - CI holds the 3.0 top on its synthesized netlist with the early
       sign-off; the floorplan check of the 3.0 placement runs in ``make
       signoff``.
     - ``.ci/run`` on a fresh clone (time in the README); ``make
       signoff``'s floorplan check
   * - O5
     - minor
     - Lanes 2 and 3's FFT pins lie about 250 um from the south edge, not
       about 110 um, and the lane's constraints leave the top 200 ps of the
       FFT inputs and 40 ps of the read port. The crossing split checks
       neither group.
     - The 2.1 lane's layout is signed off again, unchanged, against
       budgets split for the stack (``rxbuf_lane_short``); the crossing split
       gains the FFT and read-port groups, judged against flat timing.
     - ``signoff run signoff/rxbuf_lane_short.toml``; ``make port-split
       RELEASE=3.0`` and its probes
   * - O6
     - minor
     - The strip's stage scripts place every SRAM at one y and every lane at
       another, build the trunk on one line from lane pins sorted by x, put
       each port at its lane pin's x, and name 2.0's least-slack regions in
       the spare stage. Changing them in place would change the 1.0 rebuild
       from which 1.1 to 2.2 derive.
     - Release 3.0 has its own settings file, constraints, floorplan, pin
       plan and clock trunk stages; the strip's other stages read the 3.0
       settings unchanged. A shared script that changes must still give the
       strip's databases byte for byte.
     - the clean ``make signoff``: releases 1.0 to 2.2 record their earlier
       figures, and their DEFs and netlists equal a rebuild of commit
       a13b86b made before any 3.0 file
   * - P1
     - serious
     - A group with a synchronous reset gated by its load enable alone gets
       no edge in a core reset after ``demod_last`` (the read header keeps
       PRB 272 and ``demod_last`` at 1) or after a PRB write (the write tag
       keeps its bank and row), and its latch starts unknown in the
       netlist's four-state start-up.
     - Such a group is gated with its load enable OR not ``reset_n``
       (specification, "Release 4.0", local gate tables).
     - bench tests ``reset_after_last`` (top) and ``reset_after_write``
       (lane); ``make check-reset RELEASE=4.0`` on the RTL and the netlist
   * - P2
     - serious
     - An ICG takes 41 to 65 ps at SS, so a local gate on top of a region's
       tree makes its leaves late against the region's other leaves, the
       port registers and the regional enable slack.
     - Local gates are placed at their groups' centres before the tree
       builder, which builds through the regional and local gates in the
       lane; at the top each local gate is moved by query along its bank
       group's tree, hung on an earlier net where it stays late and given
       small delay buffers where it comes early, the bank groups' gates take
       the trunk's flavor and a larger drive, the lane's core_clk port
       drives its gate without a root buffer, and the top's matching stages,
       added one at a time and measured, stand in front of the bank groups'
       gates, matched on all of a group's leaves.
     - region table of release 4.0 with a row per local gate; sign-off's
       clock checks; flat timing; ``make port-split RELEASE=4.0``; the
       release 4.0 run record
   * - P3
     - moderate
     - Gating the SRAMs alone leaves the block near 31% of release 2.2's
       power, so the standard-cell bound is the one that asks for the
       register groups.
     - Targets of 75% for the standard cells (measured) and 30% for the
       block (estimate), with the expected figure of each group derived in
       the specification before the RTL.
     - ``make power-table`` with ``RELEASE=2.2`` and ``RELEASE=4.0``, with a
       row per local gate group
   * - P4
     - moderate
     - ``rxbuf_power`` plants the same 18 faults with the same bench as
       ``rxbuf_metal`` and ``rxbuf_short``, whose runs side by side overran
       the machine's memory.
     - Its sign-off waits for both and depends on the 2.2 layout; each
       configuration's time and largest process memory are written to
       ``build/signoff_usage``.
     - one uninterrupted ``make -j2 signoff`` from a clean checkout (not yet
       run for release 4.0)
   * - P5
     - minor
     - The clock-sink tracing stops at any gate behind a regional gate and at
       a gate of no known region, so flat timing, the gating share and the
       power breakdown would stop at the first local gate.
     - Each local gate is mapped to the region or clock above it with rows of
       its own; any other gate still stops the trace.
     - flat timing, layout shares and the power table of release 4.0;
       ``make clock-sinks-probe``

The fixes of R1 to R6 are stated in the interface specification, sections
"Receiving REs", "Slot calendar", "Grants" and "Lane registers (hop counts 1 to
4)". Two budget corrections were taken into the specification as well. The ICG
enable setup at SS is about 65 ps, which leaves about 250 ps of slack on the
skip-decision path, and the flow leaves ``test_mode`` free because the timer
passes no edge through an ICG whose test enable is held at 1.

Rows O1 to O6 come from reading the plan's release 3.0 ("Release 3.0: a
derivative for a 400 um slot") against the requirements, the 2.2 records
and the strip's scripts. Found sound and kept: the 383.9 um row with plain
channels of 8.43 and 8.53 um, the M7 tracks over a lane against lane 0's
read-port wires, the north edge's M5 tracks for 1,553 ports, the read
port's time in wire, the shorter reach of the calendar commands (about
274 um against about 490 um in the strip), the trunk arms of about 187 and
119 um, the ring hop from lane 1 to lane 2, and the unchanged area, power
and cell count.

Rows M1 to M6 come from reading the plan's release 2.2 ("Release 2.2:
grants_held, a metal-only functional change") against the requirements, the
interface specification, the released RTL, the Makefile and the 2.0 and 2.1
records. The plan's other points were found sound: bit 6 of 0x12 reads 0 in
the released RTL, the 0x12 decode comes from the node's core-side address
register so the bit adds no crossing, the grant input register, the grant
table's valid bits and the stream's busy state cover every held grant, the
cells needed fit in top groups 6 to 9, and the lane is unchanged.

Rows S1 to S5 come from reading the plan's release 2.1 ("Release 2.1: spare
cells for metal-only changes") against the requirements and the kit. The
group's width (4.70 um, 1.27 um2) against the kit's LEF, the lane at about
58.86% of its core, the top at about 52.0% with 32 groups, six lane groups at
mid-height within 16 um of every lane register, one TIELOx1 driving 27
inputs, and the SLVT share, which RVT spares lower, were found sound. Whether
equivalence and the register comparison with the RTL accept registers that
drive nothing was left to the first sign-off run of each spare layout; both
passed and compared only the design's own registers (release 2.1 run
record).

Rows G1 to G5 come from reading the plan's release 2.0 speed grade ("Release
2.0: the 1.2 GHz speed grade") against the requirements. The projection
(every setup slack falls by 104.7 ps), the unchanged port budgets in ns and
hold constraints, the clock tree limits and the 100 MHz scan shift were found
sound. What the covering runs measured is in the release 2.0 run record.

Rows E1 to E3 come from reading the plan's release 1.1 change against the
requirements and the rest of the plan. The hop arithmetic (node k takes hop n
only at n = k, at most 64 nodes and so twelve instances), the agreement of the
old and new return hop counts in bits 2..0, the absence of a new flop,
crossing or clock sink, and one lane ECO serving all four lanes were found
sound.

Release 1.1 changes the expected returned header of every 1.0 run that sends
a frame, because the hop count now borrows into bits 5..3. Each patched run
prints the headers whose value differs from the 1.0 expectation.

.. list-table::
   :header-rows: 1

   * - bench
     - sent
     - 1.0 expected
     - 1.1 expected
     - runs
   * - top
     - 0x00 (top read)
     - 0x83
     - 0xBB
     - all twelve
   * - top
     - 0x01 to 0x04 (lane reads)
     - 0x84 to 0x87
     - 0xBC to 0xBF
     - all twelve
   * - top
     - 0x40 (top write)
     - 0xC3
     - 0xFB
     - all twelve
   * - top
     - 0x41 to 0x44 (lane writes)
     - 0xC4 to 0xC7
     - 0xFC to 0xFF
     - ``grant_edges``, ``core_reset,ring_reset``
   * - lane
     - 0x00 (read carried out)
     - 0x87
     - 0xBF
     - ``capture``, ``decisions``, ``prb_errors``, ``counter_clear``,
       ``ring``, ``core_reset``, ``fe_reset``, ``ring_reset``, ``overflow``,
       ``random``
   * - lane
     - 0x40 (write carried out)
     - 0xC7
     - 0xFF
     - ``prb_errors``, ``counter_clear``, ``ring``, ``core_reset``,
       ``ring_reset``, ``random``
   * - lane
     - 0x00 and 0x40 (core side in reset)
     - 0x07 and 0x47
     - 0x3F and 0x7F
     - ``core_reset``
   * - lane
     - random headers with bits 2..0 at 0 and bits 5..3 not (30 kinds)
     - carried out, for example 0x08 returns 0x8F
     - passed, 0x08 returns 0x07
     - ``ring``

The lane's ``readback`` and ``end_order,gate`` runs send no frame and are
unchanged.
