# Vallenar-RXBUF

Vallenar-RXBUF is the PDSCH capture buffer of one 100 MHz carrier of a 5G
handset modem, in ASAP7 at 1.0625 GHz. Four hardened antenna lanes take
resource elements from the FFT on `fe_clk`, compress each PRB to 9-bit block
floating point and keep the last three captured symbols of every antenna in
sixteen 256 x 256 SRAMs. A slot calendar at the top takes decoded grants,
decides per symbol whether to capture, read back or skip, stops the core clock
of idle lanes and bank groups behind regional gates, and plays granted PRBs
back on a 1,536-bit port at one PRB per core cycle on all four antennas.

![Routed top: four lanes above four bank groups of facing SRAM pairs, with the M6 (blue) and M7 (pink) routing](doc/rxbuf_routed.png)

Release 1.1 is **signed off**: one `make signoff` on a clean checkout of
commit 33256ee, with an empty build folder, gave `SIGNOFF PASS` for `rxbuf_lane` and `rxbuf` (release
1.0, rebuilt from its own RTL and scripts) and for `rxbuf_lane_eco` and
`rxbuf_eco` (release 1.1), recorded with `--record`, and every one of the
project's own checks passed for both releases. Release 1.1 widens the
register ring's hop count to six bits and carries out only frames that arrive
with done clear, so the modem's two instances can share one ring segment. It
was made as a functional ECO on the routed 1.0 databases: 21 cells added and
6 removed in the lane, 17 added and 9 removed at the top.

## Targets and measured results (release 1.1)

Sign-off figures come from the runs lane-eco-signoff-1 and top-eco-signoff-1
of that clean checkout, and the project's own figures from the checks that the
same `make signoff` ran on the ECO'd layouts (`RELEASE=1.1`). The runs are
described in `runs/README.rst` and `runs/release_1_1_eco.rst`. Sign-off times
each level alone with the lanes as their timing views; "flat" figures come
from the project's flat timing of the top with all four routed lanes and
their parasitics, extracted as sign-off extracts.

| target | limit | measured | run |
|---|---|---|---|
| cells added by the ECO | 100 per level | lane 21 (6 removed), top 17 (9 removed); 53 and 56 nets rerouted; no 1.0 cell moved or resized, clock tree, pins and outline unchanged | lane-eco-signoff-1, top-eco-signoff-1 |
| core_clk setup at SS, 5% OCV | 941.2 ps period | lane +154.9 ps, top +46.2 ps (both as in 1.0); flat +45.5 ps | lane-eco-signoff-1, top-eco-signoff-1, flat on top-eco-1 |
| hold at FF, both modes | 8 ps uncertainty | lane +4.8 ps (shift), top +2.9 ps (func); flat +7.1 ps | lane-eco-signoff-1, top-eco-signoff-1, flat on top-eco-1 |
| clock insertion, core_clk and fe_clk | 595 ps | 525.2 ps at SS, 352.1 ps at FF, every flop and SRAM clock pin, lanes included | region table on top-eco-1 |
| clock skew, core_clk and fe_clk | 100 ps | late arrivals 40.8 ps at SS, 35.7 ps at FF; worst setup and hold pair skew with common path removed 72.6 / 55.4 ps at SS, 53.7 / 36.8 ps at FF | region table on top-eco-1 |
| grant to first PRB | 8 cycles | 6 at most, 5 nominal | top-eco-signoff-1 |
| 273-PRB drain on four antennas | 280 cycles | 275 | top-eco-signoff-1 |
| core_clk flops behind a regional gate, SRAMs gated | 85%, all | 86.9% (7,240 of 8,328), 16 of 16 | region table and layout shares on top-eco-1 |
| outline (die area goal) | lane 2,840 um2, top 102,950 um2 | lane 169.5 x 16.74 um (2,837.5 um2), top 740.0 x 139.05 um (102,899 um2), frozen from 1.0 | lane-eco-signoff-1, top-eco-signoff-1 |
| utilization, routed | 52% top, 58% lane, within one point | 51.94% / 58.59% | layout shares on top-eco-1 |
| layers | lanes M1-M5, top M1-M7, M8-M9 power | as set; sign-off routing check passed | both ECO sign-off runs |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.42%, top 1.16% | lane-eco-signoff-1, top-eco-signoff-1 |
| SLVT share | 28% of cells | top 4.47%, lane 0.07%, block 1.60% | layout shares on top-eco-1 |
| DRC, LVS | none beyond a stock block | lane and top clean | lane-eco-signoff-1, top-eco-signoff-1 |
| scan chains | every chain shifts | 10 of 10 chains of the ECO'd netlists, traced, logged and measured lengths agree | `make check-scan RELEASE=1.1` on top-eco-1 |
| control outputs after reset | none unknown | 10 of 10 known, patched RTL and ECO'd netlists | `make check-reset RELEASE=1.1` on top-eco-1 |
| lane clock gate | closed in a skipped symbol as specified | every edge as specified in six runs on the patched lane | `make check-gate RELEASE=1.1` |
| hand-off views | agree with flat timing | every port of both levels within 5 ps at SS, TT and FF, in the nominal case and at the ends of every table | `make check-views` on top-eco-1 |
| hand-off constraints | stand alone, equal to the project's | every port delay a number, nothing sourced; ports and path-group slacks equal within 0.1 ps at SS and FF, both modes, both levels | `make check-handoff-sdc` on top-eco-1 |
| mutants caught | 85% (30), 70% control (20) | lane 93.3% / 95%, top 96.7% / 90% | lane-eco-signoff-1, top-eco-signoff-1 |
| coverage | 90% lines and branches | lane 99.8% / 99.5%, top 99.5% / 98.7% | lane-eco-signoff-1, top-eco-signoff-1 |
| cells | 17,000 per lane, 20,000 top | lane 8,365, top 9,824 at synthesis of the patched RTL; 10,578 and 22,550 placed | lane-eco-signoff-1, top-eco-signoff-1 |
| power (recorded) | none | 105.3 mW by sign-off, which counts each SRAM twice; 57.4 mW with each SRAM once in release 1.0, an estimate on a typical-only SRAM model | top-eco-signoff-1, `doc/power_table.rst` |

## Release 1.1 and what changed since 1.0

- The ring header is bit 7 done, bit 6 write and bits 5..0 hop count, lowered
  by one modulo 64 at every node, and a node carries out a frame only if it
  arrives with hop count 0 and done clear (interface specification, "Register
  ring"; the plan, "Release 1.1: register ring reach"; review rows E1 to E3).
  Two instances on one segment share one `ring_clk` and one `ring_rst_n`; the
  integration notes give the ring ports' arcs at SS and FF and the wire delay
  left for a link.
- The RTL and test changes are the patches in `eco/`, which `make eco-source`
  applies to a copy. The released `rtl/`, `tb/` and `sim/` are unchanged.
- The ECO stage (`tools/eco.mk`, `flow/eco.tcl`, `scripts/eco_cones.py`)
  synthesizes the patched RTL, finds the changed cones by simulating both
  netlists, copies them into the routed 1.0 database with every 1.0 cell
  locked, removes the gates left without loads, reroutes the touched nets and
  fills. Sign-off configurations `signoff/rxbuf_lane_eco.toml` and
  `signoff/rxbuf_eco.toml` freeze ports, pins, pin order, outline, clock tree
  and placement against the 1.0 DEF.
- Tests of the patched copy: a two-instance chained bench (`reach`,
  `passing`, `resets`), `hops` runs in the top and lane benches, and the 1.1
  expected headers in every 1.0 run (design review lists the changed ones).
- The hand-off (`make handoff`, into `build/handoff_1.1`) takes one
  extraction, the one that matches sign-off, for the SPEF, the views, the view
  check, flat timing and power, and its SDC stands alone with every port delay
  a number, checked in the timer against the project's constraints. The view
  check now covers the ends of every table and the TT views. The top's views
  are corrected for the port nets' late delay, which the model writer leaves
  at its zero-slew value.

## Rebuilding release 1.0 alone

`make layout-rxbuf_lane layout-rxbuf lane-views top-views` rebuilds the 1.0
databases bit for bit from the committed RTL and scripts, `make
signoff-rxbuf_lane signoff-rxbuf` signs them off, `make reports check-scan
check-reset check-gate` runs the 1.0 own checks (`RELEASE=1.0` is the
default), and `make handoff-1.0` gathers the 1.0 hand-off as it was released
in `build/handoff`. Release 1.0 is tagged `v1.0`; its sign-off figures in the
clean run above were lane-signoff-7 and top-signoff-5, equal to those of its
release (setup +154.9 / +46.2 ps, hold +4.8 / +2.8 ps).

## Closed and open

Closed: the specification and interface (`doc/`), with the lane specified
alone; the review table; the ordering models (`make model`); the RTL of both
levels; the top's testbench, the lane's own testbench and, for release 1.1,
the chained two-instance bench; constraints for both modes at both levels;
synthesis, scan insertion, floorplan at the locked outlines, power grid,
placement, the core_clk and fe_clk H-trees built by script, routing, fill and
GDS of both levels; the release 1.1 ECO of both levels; the views of both
levels (LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC) and
`make handoff`; the project's own checks of both releases (flat timing, the
per-region table, gating, utilization and SLVT shares, scan shift, reset,
lane gate, view and hand-off constraint checks), each seen failing on a
planted fault; CI with coverage and mutants of all four configurations.

Open (each stands in `signoff/pending` with its figure):
- the locked limits add 3 mW to each SRAM on top of its Liberty power, so
  sign-off's power and IR take about 6 mW per SRAM where the requirements
  take 3 mW. IR passes with the doubled load; the power figure reads high.

Known weaknesses of the checks and the specification:
- sign-off's hold slack at the top is +2.9 ps at FF in func mode, positive
  but thin;
- flat timing reads 16.7 ps pessimistic against sign-off on the calendar
  path, from the layout tool's timer (same SPEF, same netlist);
- the view check applies ideal ramps. With the specified `BUFx4` driver on
  `fft_valid[1]`, the top's view is about 9.3 ps pessimistic in setup and
  9.9 ps optimistic in hold at SS (5.5 to 5.9 ps at FF) against flat timing,
  because a view gives the pin one lumped capacitance (integration notes);
- the layout stages that repair hold read SS and FF together with SS linked,
  and the kit's FF RVT XOR2 and XNOR2 cells carry one more arc per input that
  the layout tool then drops. The repair saw those 39 lane and 52 top cells up
  to 5.8 ps slower at FF than sign-off does, on paths with at least 35 ps of
  hold, so no result changes (`tools/README.rst`);
- the top's ECO cells were placed at the centroid of every pin on their nets
  and spread over about 150 um of the north row, with 1,470 um more wire than
  1.0; their paths keep over 4 ns of slack (`runs/release_1_1_eco.rst`);
- the ECO stage times only at SS, and hold at FF through the new cells rests
  on sign-off's run; the random simulation that selects the cones is no
  proof, and sign-off's equivalence checks stand in for one;
- sign-off draws few mutants in the new hop logic (all caught). Six
  hand-made ring-node variants were run once outside sign-off. The chained
  bench counts for coverage and mutants but is not a release bar, where the
  `hops` runs bind. The lane's `ring` run sends random headers, of which
  about one in 21 addresses the node under 1.1;
- the E1 hazard itself (separate ring resets racing a setup window) cannot be
  seen in zero-delay simulation; the chained bench checks the outcomes of a
  shared reset at that instant. The 64-node wrap and a twelve-instance
  segment are not simulated;
- the scan check shifts only (no capture, no test patterns), checks that a
  lockup latch is present and clocked by the launching clock but not its
  polarity, and gives every flop model a 10 ps clock-to-output delay. The
  ECO keeps the 1.0 chains, so release 1.1 takes its chain lengths from the
  1.0 placement logs;
- the lane gate and the top's bank-group gate mutants that only keep a gate
  open show at no port, so the sign-off benches cannot catch them; the gate
  check catches the lane's two;
- three top mutants change no port under any input that the specification
  allows (design review, row C9), two of them survive;
- the power table's gate saving is a model on the workload's activity with
  the gated nets held still, not a bench run with skipped symbols, and lanes
  1 to 3 take lane 0's internal activity. The table was made for release 1.0;
- the specification leaves open at which RE the lane FIFO counts as full,
  and when exactly a ring node accepts frames after a core reset; the lane
  bench checks outcomes there, not edges.

## Releases

Release 1.1 is commit 89691ee, tagged `v1.1`. It changes only documents and
run records against commit 33256ee, whose clean checkout gave the figures
above, so no stage was rebuilt for it. On a checkout of 89691ee,
`signoff run signoff/NAME.toml --release` gave `SIGNOFF PASS` for all four
configurations: `rxbuf_lane` 28 passed (lane-release-2), `rxbuf_lane_eco` 29
(lane-eco-release-1), `rxbuf` 30 (top-release-2) and `rxbuf_eco` 31
(top-eco-release-1), the levels, frozen and record checks among them. `make
handoff` on the same checkout gathered the 1.1 views, 22 files, with a
manifest naming commit 89691ee and a clean work tree. The verdict lines are in
`runs/excerpts/release_1_1.txt`. No release bar is open; the one pending row
(`sram_power`) is an own item that sign-off does not judge.

Release 1.0 is commit 0303d40, tagged `v1.0`. A clean checkout of commit
327644e ran `make signoff SIGNOFF_ARGS=--record` (lane-signoff-6,
top-signoff-4), and `signoff run signoff/NAME.toml --release` on commit
0303d40 passed at each level (lane-release-1, top-release-1). Its verdict
lines are in `runs/excerpts/release.txt`.

## Using the repository

The tools are listed in `tools/README.rst`, which also says which tool runs
each step: a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker, OpenROAD and KLayout, and the installed `signoff`
command, which is this project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants of all four configurations; the lane through placement with its checks; the placed lane proven equal to the RTL; early sign-off of both levels; the floorplan check; the lane gate check |
| `make synth LEVEL=rxbuf_lane` | synthesis of one level |
| `make place-rxbuf_lane`, `make place-rxbuf` | floorplan to detailed placement |
| `make layout-rxbuf_lane`, `make layout-rxbuf` | release 1.0 to the routed GDS, with the lane's views for the top |
| `make eco-source` | the patched copy of the RTL, benches and models in `build/eco/source` |
| `make layout-rxbuf_lane_eco`, `make layout-rxbuf_eco` | the release 1.1 ECO on the routed 1.0 databases, to GDS |
| `make release-views` | the extracted SPEF, LEF and Liberty at SS, TT and FF of both ECO'd levels |
| `make handoff` | release 1.1: GDS, LEF, Liberty, netlist, SPEF and stand-alone constraints of both levels, with a manifest, in `build/handoff_1.1/` (`make handoff-1.0` for release 1.0) |
| `make signoff` | the full sign-off of all four configurations, then the own checks of both releases (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make reports`, `make reports RELEASE=1.1` | flat timing, the per-region clock table and the layout shares of one release |
| `make power-table` | the power breakdown, after a sign-off run |
| `make check-scan`, `make check-reset`, `make check-gate` (each also with `RELEASE=1.1`), `make check-views`, `make check-handoff-sdc` | the scan shift and reset simulations on the routed netlists, the lane gate check, the view check and the hand-off constraint check |
| `make probes`, `make report-probes` (each also with `RELEASE=1.1`), `make check-views-probe`, `make check-handoff-sdc-probe` | each own check run on a planted fault, expecting it to fail |
| `make eco-pictures` | the ECO's cells and wires over the 1.0 placement of each level |
| `make model` | the ordering models (needs the `rumur` package) |
| `make sim TEST=workload` | one bench run in the simulator |

CI runs `.ci/run`, which calls `make test`. Build results go to `build/`.
