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

Both levels are **signed off**: one `make signoff` on a clean checkout of
commit 327644e gave `SIGNOFF PASS` for `rxbuf_lane` and for `rxbuf`, recorded
with `--record`, and every one of the project's own checks passed. The
layouts are those of commit f43fb92 (runs lane-route-9 and top-route-11),
which the clean checkout rebuilt bit for bit. The RTL was frozen at commit
ca3c3ae; two changes since then have their reasons in the design review
(rows C1 and C2).

## Targets and measured results

Sign-off figures come from lane-signoff-6 and top-signoff-4 (clean checkout
of commit 327644e); the project's own figures come from the checks that the
same `make signoff` ran on the same layouts. The runs are described in
`runs/README.rst` and `runs/closure_at_outlines.rst`, the per-region clock
table is `doc/region_table.rst` and the power breakdown
`doc/power_table.rst`. Sign-off times each level alone with the lanes as
their timing views; "flat" figures come from the project's flat timing of the
top with all four routed lanes and their parasitics, extracted as sign-off
extracts.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 941.2 ps period | lane +154.9 ps, top +46.2 ps; flat +45.5 ps | lane-signoff-6, top-signoff-4, flat on top-route-11 |
| hold at FF, both modes | 8 ps uncertainty | lane +4.8 ps (shift), top +2.8 ps (func); flat +7.1 ps | lane-signoff-6, top-signoff-4, flat on top-route-11 |
| clock insertion, core_clk and fe_clk | 595 ps | 525.2 ps at SS, 352.1 ps at FF, every flop and SRAM clock pin, lanes included | region table on top-route-11 |
| clock skew, core_clk and fe_clk | 100 ps | late arrivals 40.6 ps at SS, 35.5 ps at FF; worst setup and hold pair skew with common path removed 72.5 / 55.3 ps at SS, 53.7 / 36.7 ps at FF | region table on top-route-11 |
| grant to first PRB | 8 cycles | 6 at most, 5 nominal | top-signoff-4 |
| 273-PRB drain on four antennas | 280 cycles | 275 | top-signoff-4 |
| core_clk flops behind a regional gate, SRAMs gated | 85%, all | 86.9% (7,240 of 8,328), 16 of 16 | region table and layout shares on top-route-11 |
| outline (die area goal) | lane 2,840 um2, top 102,950 um2 | lane 169.5 x 16.74 um (2,837.5 um2), top 740.0 x 139.05 um (102,899 um2, 5.3:1) | lane-signoff-6, top-signoff-4 |
| utilization, routed | 52% top, 58% lane, within one point | 51.94% / 58.54% | layout shares on top-route-11 |
| plain channels | 12 um | 8.4 and 8.5 um, blocked | floorplan check |
| layers | lanes M1-M5, top M1-M7, M8-M9 power | as set; sign-off routing check passed | both sign-off runs |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.42%, top 1.16% | lane-signoff-6, top-signoff-4 |
| SLVT share | 28% of cells | top 4.47%, lane 0.07%, block 1.60% | layout shares on top-route-11 |
| DRC, LVS | none beyond a stock block | lane and top clean | lane-signoff-6, top-signoff-4 |
| scan chains | every chain shifts | 10 of 10 chains, traced, logged and measured lengths agree | `make check-scan` on top-route-11 |
| control outputs after reset | none unknown | 10 of 10 known, RTL and routed netlists | `make check-reset` on top-route-11 |
| lane clock gate | closed in a skipped symbol as specified | every edge as specified in six runs; fails on both planted faults | `make check-gate` |
| hand-off views | agree with flat timing | every port of both levels within 5 ps at SS and FF | `make check-views` on top-route-11 |
| mutants caught | 85% (30), 70% control (20) | lane 93.3% / 95%, top 96.7% / 90% | lane-signoff-6, top-signoff-4 |
| coverage | 90% lines and branches | lane 99.8% / 99.5%, top 99.5% / 98.7% | lane-signoff-6, top-signoff-4 |
| cells | 17,000 per lane, 20,000 top (twice the planned sizes) | lane 8,455, top 9,742 at synthesis; 10,563 and 22,542 placed with scan, tree and repair buffers | lane-signoff-6, top-signoff-4 |
| power (recorded) | none | 105.3 mW by sign-off, which counts each SRAM twice; 57.4 mW with each SRAM once, an estimate on a typical-only SRAM model | top-signoff-4, `doc/power_table.rst` |

## Closed and open

Closed: the specification and interface (`doc/`), with the lane specified
alone; the review table; the ordering models (`make model`); the RTL of both
levels; the top's testbench and the lane's own testbench (twelve runs each);
constraints for both modes at both levels; synthesis, scan insertion,
floorplan at the locked outlines, power grid, placement, the core_clk and
fe_clk H-trees built by script, routing, fill and GDS of both levels; the
views of both levels (LEF, Liberty at SS, TT and FF, netlist, SPEF) and
`make handoff`; the project's own checks (flat timing, the per-region table,
gating, utilization and SLVT shares, scan shift, reset, lane gate and view
checks), each seen failing on a planted fault; CI with coverage and mutants
of both levels.

Open (each stands in `signoff/pending` with its figure):
- the locked limits add 3 mW to each SRAM on top of its Liberty power, so
  sign-off's power and IR take about 6 mW per SRAM where the requirements
  take 3 mW. IR passes with the doubled load; the power figure reads high.

Not built: the ECO stage, because no violation was left after routing.

Known weaknesses of the checks and the specification:
- sign-off's hold slack at the top is +2.8 ps at FF in func mode, positive
  but thin;
- flat timing reads 16.7 ps pessimistic against sign-off on the calendar
  path, from the layout tool's timer (same SPEF, same netlist);
- the view check compares each arc at one slew and load, and does not
  compare the TT views;
- the scan check shifts only (no capture, no test patterns), checks that a
  lockup latch is present and clocked by the launching clock but not its
  polarity, and gives every flop model a 10 ps clock-to-output delay;
- the lane gate and the top's bank-group gate mutants that only keep a gate
  open show at no port, so the sign-off benches cannot catch them; the gate
  check catches the lane's two;
- three top mutants change no port under any input that the specification
  allows (design review, row C9), two of them survive;
- the power table's gate saving is a model on the workload's activity with
  the gated nets held still, not a bench run with skipped symbols, and lanes
  1 to 3 take lane 0's internal activity;
- the ring's hop count is three bits and a node carries out any frame that
  arrives with hop count 0, so two blocks need ring segments of their own
  (integration notes);
- the specification leaves open at which RE the lane FIFO counts as full,
  and when exactly a ring node accepts frames after a core reset; the lane
  bench checks outcomes there, not edges.

## Release 1.0

Release 1.0 is commit 0303d40, tagged `v1.0`. A clean checkout of commit
327644e ran `make signoff SIGNOFF_ARGS=--record`, which rebuilt both levels
from the RTL to GDS and gave `SIGNOFF PASS` for `rxbuf_lane` (lane-signoff-6)
and `rxbuf` (top-signoff-4), with every one of the project's own checks
passing. The checkout was then brought to commit 0303d40, whose changes touch
only documents, run records and the report pages' scripts, so no stage was
rebuilt, and `signoff run signoff/NAME.toml --release` gave `SIGNOFF PASS` at
each level (lane-release-1: 28 passed; top-release-1: 30 passed, the levels
and record checks among them). `make handoff` on that checkout gathered the
views with a manifest naming commit 0303d40 and a clean work tree. The
verdict lines are in `runs/excerpts/release.txt`. No release bar is open; the
one pending row (`sram_power`) is an own item that sign-off does not judge.

## Using the repository

The tools are listed in `tools/README.rst`, which also says which tool runs
each step: a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker, OpenROAD and KLayout, and the installed `signoff`
command, which is this project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants of both levels; the lane through placement with its checks; the placed lane proven equal to the RTL; early sign-off of both levels; the floorplan check; the lane gate check |
| `make synth LEVEL=rxbuf_lane` | synthesis of one level |
| `make place-rxbuf_lane`, `make place-rxbuf` | floorplan to detailed placement |
| `make layout-rxbuf_lane`, `make layout-rxbuf` | everything to the routed GDS, with the lane's views for the top |
| `make lane-views`, `make top-views` | each level's LEF and its Liberty at SS, TT and FF |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of both levels, with a manifest, in `build/handoff/` |
| `make signoff` | the full sign-off of the lane, then the top, then the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make reports` | flat timing, the per-region clock table and the layout shares |
| `make power-table` | the power breakdown, after a sign-off run |
| `make check-scan`, `make check-reset`, `make check-gate`, `make check-views` | the scan shift and reset simulations on the routed netlists, the lane gate check and the view check |
| `make probes`, `make report-probes`, `make check-views-probe` | each own check run on a planted fault, expecting it to fail |
| `make model` | the ordering models (needs the `rumur` package) |
| `make sim TEST=workload` | one bench run in the simulator |

CI runs `.ci/run`, which calls `make test`. Build results go to `build/`.
