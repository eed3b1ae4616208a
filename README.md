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

The design is **not signed off**. Both levels reach GDS with clean routing,
DRC and LVS, and meet setup and hold at every corner in both modes. The lane's
sign-off is OPEN on its mutant score alone, and the top's is OPEN on the lane's
run (see below). The RTL is frozen as it stands at commit ca3c3ae, from which
the layouts of commit 84edf50 were built.

## Targets and measured results

Layout figures come from the routed layouts of commit 84edf50 (runs
lane-final-5 and top-route-8, sign-off runs lane-signoff-5 and top-signoff-3);
the runs are described in `runs/README.rst`, and the per-region clock table is
`doc/region_table.rst`. Sign-off times each level alone with the lanes as
their timing views; "flat" figures come from the project's flat timing of the
top with all four routed lanes and their parasitics.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 941.2 ps period | lane +143.7 ps, top +49.1 ps; flat +20.9 ps | lane-signoff-5, top-signoff-3, flat on top-route-8 |
| hold at FF, both modes | 8 ps uncertainty | lane +8.1 ps, top +7.1 ps; flat +9.6 ps | lane-signoff-5, top-signoff-3, flat on top-route-8 |
| clock insertion, core_clk and fe_clk | 595 ps | 546.8 ps at SS, 347.5 ps at FF, every flop and SRAM clock pin, lanes included | flat on top-route-8 |
| clock skew, core_clk and fe_clk together | 100 ps | 84.9 ps at SS, 46.6 ps at FF (late arrivals); sign-off's own skew figure over the top's registers, early against late, is 204 ps | flat on top-route-8, top-signoff-3 |
| grant to first PRB | 8 cycles | 6 at most, 5 nominal | bench, top-signoff-3 |
| 273-PRB drain on four antennas | 280 cycles | 275 | bench workload, top-signoff-3 |
| core_clk flops behind a regional gate, SRAMs gated | 85%, all | 86.9% (7,240 of 8,328), 16 of 16 | layout shares on top-route-8 |
| outline | about 5:1 | 740.0 x 139.3 um (5.3:1); lane 169.5 x 17.55 um | top-route-8 |
| utilization, top / lane, routed | 52% / 58% | 52.2% (missed by 0.2 points) / 55.6% | layout shares on top-route-8 |
| plain channels | 12 um | 8.4 and 8.5 um, blocked | top-route-8 |
| layers | lanes M1-M5, top M1-M7, M8-M9 power | as set; sign-off routing check passed | both sign-off runs |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.30%, top 1.24% | lane-signoff-5, top-signoff-3 |
| SLVT share | 28% of cells | top 3.8%, lane 0.04%, block 1.4% | layout shares on top-route-8 |
| DRC, LVS | none beyond a stock block | lane and top clean | lane-signoff-5, top-signoff-3 |
| scan chains | every chain shifts | 10 of 10 chains, lengths traced, logged and measured agree | `make check-scan` on top-route-8 |
| control outputs after reset | none unknown | 10 of 10 known, RTL and routed netlists | `make check-reset` on top-route-8 |
| mutants caught | 85% (30), 70% control (20) | top 90% / 90%, lane 83.3% / 90% | top-signoff-3, lane-signoff-5 |
| coverage | 90% lines and branches | 99.3% / 98.5% | top-signoff-3 |
| cells | 17,000 per lane, 20,000 top (twice the planned sizes) | lane 8,301, top 9,742 at synthesis; 10,344 and 23,524 placed with scan, tree and repair buffers | lane-signoff-5, top-signoff-3 |

## Closed and open

Closed: the specification and interface (`doc/`), the review table, the
ordering models (`make model`), the RTL of both levels, frozen at commit
ca3c3ae; the testbench (twelve runs); constraints for both modes at both
levels; synthesis, scan insertion, floorplan, power grid, placement, the
core_clk and fe_clk H-trees built by script with the tree builder below the
taps, routing, fill and GDS of both levels; the lane's views (LEF, Liberty at
SS, TT and FF, netlist, SPEF); the project's own checks (flat timing, the
per-region table, gating, utilization and SLVT shares, scan shift and reset
simulations); CI with coverage.

Open (each stands in `signoff/pending` with its figure):
- the lane's mutant check: 25 of 30 caught (83.3%, limit 85%). The lane is
  tested through the top's bench, which may not look inside the design; two
  survivors show only at the lane's own write port and three change no
  specified behaviour. A bench of the lane alone is needed. Because the
  lane's own run is OPEN, the top's `levels` check is open too.
- the top's routed utilization is 52.2% against the 52% target; the outline
  for the locked goal is given below.
- found by reading and not tested: the lane registers drop a counter event
  that falls in the same cycle as the counter's clear, which the interface
  counts after the clear.
- not done yet: ECO stage (no violation needed one in this pass), the top's
  own abstract and timing views, and a bench of the lane alone.

Known weaknesses of the checks and the specification:
- the per-region table judges late arrivals only; the spread of early
  against late arrivals is not checked, and utilization is checked as a
  maximum only;
- flat timing relies on the place-and-route tool stitching each lane's
  parasitics at its ports, and reads the router's extraction, which put the
  worst calendar path 28 ps below sign-off's own figure;
- the scan check shifts only (no capture, no test patterns), checks that a
  lockup latch is present and clocked by the launching clock but not its
  polarity, and gives every flop model a 10 ps clock-to-output delay;
- the interface leaves open which wins when a ring reset meets a lane
  register write that is still crossing to the core side, so the top's
  surviving crossing-reset mutant has no test; the bench checks that a core
  reset leaves each node's captured read value in one directed case only;
- the mark reader's clear of a used decision never acts as the lanes are
  driven (its level input falls only with the reset), and two more top
  mutants survive (``decision_capture`` load, ``read_valid`` in the wait
  counter).

The outline that the utilization targets give, from the routed areas of this
pass (lane-final-5, top-route-8), is a lane of 169.5 x 16.74 um (62 rows,
2,838 um2, 58.3%) and a top of 743.1 x 138.5 um (102,924 um2, 5.4:1), with the
lane band lowered to the new lane height.

## Using the repository

The tools are listed in `tools/README.rst`, which also says which tool runs
each step: a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker, OpenROAD and KLayout, and the installed `signoff`
command, which is this project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants; the lane through placement with its checks; the placed lane proven equal to the RTL; early sign-off of both levels; the floorplan check |
| `make synth LEVEL=rxbuf_lane` | synthesis of one level |
| `make place-rxbuf_lane`, `make place-rxbuf` | floorplan to detailed placement |
| `make layout-rxbuf_lane`, `make layout-rxbuf` | everything to the routed GDS, with the lane's views for the top |
| `make lane-views` | the lane's LEF and its Liberty at SS, TT and FF |
| `make handoff` | GDS, netlist, SPEF and constraints of both levels and the lane's views, in `build/handoff/` |
| `make signoff` | the full sign-off of the lane, then the top |
| `make reports` | flat timing, the per-region clock table and the layout shares |
| `make check-scan`, `make check-reset` | the scan shift and reset simulations on the routed netlists |
| `make model` | the ordering models (needs the `rumur` package) |
| `make sim TEST=workload` | one bench run in the simulator |

CI runs `.ci/run`, which calls `make test`. Build results go to `build/`.
