# Vallenar-RXBUF

Vallenar-RXBUF is the PDSCH capture buffer of one 100 MHz carrier of a 5G
handset modem, in ASAP7 at 1.0625 GHz, with a 1.2 GHz speed grade. Four
hardened antenna lanes take resource elements from the FFT on `fe_clk`,
compress each PRB to 9-bit block floating point and keep the last three
captured symbols of every antenna in sixteen 256 x 256 SRAMs. A slot calendar
at the top takes decoded grants, decides per symbol whether to capture, read
back or skip, stops the core clock of idle lanes and bank groups behind
regional gates, and plays granted PRBs back on a 1,536-bit port at one PRB per
core cycle on all four antennas.

![Release 3.0, placed: the strip's two halves stacked in 383.94 x 267.84 um, standard cells coloured by the part of the design, with the band edges](runs/rxbuf_short_bands.png)

Release 3.0 passes sign-off in all eleven configurations in one
uninterrupted `make -j2 signoff SIGNOFF_ARGS=--record` on a clean checkout
of commit bbf4c7c with an empty build folder (run signoff-clean-8): `SIGNOFF
PASS` for the nine configurations of release 2.2, with their earlier
figures, and for `rxbuf_lane_short` (28 passed) and `rxbuf_short` (31
passed), and every own check of the six releases passed. Its DEFs and
netlists of releases 1.0 to 2.2 equal those of the a13b86b rebuild (23
files), and the 3.0 top's DEFs and netlist equal those of the earlier 3.0
runs, so every 3.0 figure below stands as first measured. Two earlier clean
runs were stopped by the out-of-memory killer (signoff-clean-6 with CI
beside it, signoff-clean-7 with the two fault-planting tops side by side);
commit bbf4c7c makes the 3.0 top's sign-off wait for the 2.2 top's.
Release 3.0 is the derivative for a slot of at most 400 um from west to
east: the function of release 2.2 at 833.3 ps, with the 2.1 lane placed four
times unchanged, in a top laid out afresh from synthesis to GDS in a
383.94 x 267.84 um outline. Bank groups 0 and 1 lie in the lower macro row
with lanes 0 and 1 above them, and groups 2 and 3 in the upper row with
lanes 2 and 3 above them.

## Targets and measured results (release 3.0, the stacked derivative)

Sign-off figures come from the runs top-short-signoff-2 and, for the lane,
lane-short-signoff-3 of the clean run signoff-clean-8 (commit bbf4c7c), and
the project's own figures from the checks that the same `make signoff` ran
(`RELEASE=3.0`, layout short-layout-10 with its spare stage). Figures in
brackets are those of release 2.2. The runs are described in the run table
and in the record *Release 3.0: the stacked top for a 400 um slot* (both in
`runs/`), and excerpts of the reports are in
`runs/excerpts/short_signoff.txt`. The limits are the grade's locked ones,
at 833.3 ps.

| target | limit | measured, release 3.0 (release 2.2 in brackets) | run |
|---|---|---|---|
| function of release 2.2 | bench and model agree | 12 bench runs and 5 extra runs pass on the 2.2 source; 18 of 18 mutants of `grants_held` caught as planted faults | top-short-signoff-2 |
| mutants caught, coverage | 85% / 70%, 90% | 96.7% / 90.0%; lines 99.5%, branches 98.7% (same) | top-short-signoff-2 |
| equivalence with the synthesis and with the RTL | equal | both 6 of 6 items | top-short-signoff-2 |
| ports | those of release 2.2 | frozen ports against the 2.2 top: 0 changes | top-short-signoff-2 |
| outline | at most 400 um long, 102,950 um2 | 383.94 x 267.84 um, 102,834.5 um2 (740.0 x 139.05 um, 102,897 um2) | 3.0 floorplan check |
| plain channels | 12 um | 8.43 and 8.53 um, blocked, in both rows | 3.0 floorplan check |
| edges and pin order | as specified, by RE slice | every pin on its side; 1,721 north and south ports within 1.0 um of their lane pins, the lower lane's west at all 852 shared x | 3.0 floorplan check |
| core_clk setup at SS, 5% OCV | 833.3 ps, 25.0 ps uncertainty | lane +10.0 ps (same), top +46.4 ps (+47.0); flat +38.7 ps (+31.7) | lane-short-signoff-3, top-short-signoff-2, flat timing |
| hold at FF, both modes | 8 ps uncertainty | lane +4.8 ps (same), top +1.8 ps (+4.9); flat +9.2 ps functional (+9.0), +4.3 ps in shift (not timed flat before) | lane-short-signoff-3, top-short-signoff-2, flat timing |
| crossing split | each share closes | every group: top margin 24.4 ps on the read port, 144.5 ps on the calendar commands (20.7), 1,262.2 ps on the FFT inputs | `make port-split RELEASE=3.0` |
| regional gate enables | positive | setup 129.4 ps at least, B2 (56.9, L3); hold 156.5 ps at least at FF (155.9) | region table of release 3.0 |
| clock insertion | 595 ps | 406.5 ps at SS, 257.4 ps at FF (525.8, 353.0) | region table of release 3.0 |
| clock skew | 100 ps | 48.9 ps over every core_clk and fe_clk flop and SRAM pin at SS | region table of release 3.0 |
| gating | 85% of core_clk flops, all SRAMs | 86.9% (same), 16 of 16 SRAMs | layout shares of release 3.0 |
| port registers around their mean | 41.7 ps | top 9.9 ps (17.1), lane 4.4 ps (same) at SS | top-short-signoff-2, lane-short-signoff-3 |
| grant latency, drain | 8 cycles, 280 cycles | 6 cycles at most, 275 cycles (same) | top-short-signoff-2 |
| wire at the top, power | none | 729,054 um (618,793); 112.3 mW at SS (112.1) | top-short-signoff-2 |
| utilization, SLVT share | top 53% at most with spares, 51% to 53%; 28% | top 52.01% (51.99%), lane 58.85%; SLVT top 9.3% (4.9%), block 3.3% (1.8%) | layout shares of release 3.0 |
| spare groups | one within 30 um of every top register | 32 groups, every register within 21.3 um | `make spare-check RELEASE=3.0` |
| static IR drop | 1% lane, 2% top | lane 0.47% (same), top 0.90% (1.23%) | lane-short-signoff-3, top-short-signoff-2 |
| layers | top M1 to M7, M8 and M9 power; lane M1 to M5 | 0 nets above M7, supply on M1, M2, M5, M8 and M9 | top-short-signoff-2 |
| DRC, LVS, antennas | none beyond a stock block | clean, 0 shorts and 0 of 29,806 nets open; the kit has no antenna rules | top-short-signoff-2 |
| scan chains, reset, lane gate | as specified | 10 of 10 chains; 10 of 10 outputs known after reset; every gate edge | `make check-scan check-reset check-gate RELEASE=3.0` |
| hand-off views and constraints | agree with flat timing, stand alone | every port within 5 ps at SS, TT and FF; constraints equal within 0.1 ps | `make check-views check-handoff-sdc RELEASE=3.0` |

`make -j2 signoff` took 102.5 minutes (6,152 s) on this machine's 15 cores
for eleven configurations and the own checks of six releases (83 minutes
for nine configurations and five releases at release 2.2).

## Release 3.0 and what changed since 2.2

- The source is the 2.2 source as `make r22-source` builds it, synthesized
  at the grade's clock against `constraints/short/rxbuf_func.sdc` (`make
  synth-short`). The layout has its own settings (`flow/rxbuf_short.tcl`,
  which reads the strip's `flow/rxbuf.tcl` first) and its own floorplan, pin
  plan and clock trunk stages (`flow/short`); the strip's taps, power grid,
  scan swap, placement, tree, routing and finishing stages run unchanged with
  the 3.0 settings. `make layout-rxbuf_short` builds it, with its spare
  stage, into `build/rxbuf_short` and `build/rxbuf_short_spare`.
- The plan derives the bands and the length ("Release 3.0" in
  `doc/plan.rst`), the interface specification gives the pin order by RE
  slice and the lane budgets split for the stack, and the integration notes
  have a "Release 3.0" section.
- Both trunks fork at the centre node into the two spines. In shift each
  lane's three clock pins are brought together, as the lane's own sign-off
  in shift assumes: `fe_clk` takes two stages at its root, `ring_clk` two at
  its root and stages at each lane's pin.
- `signoff/rxbuf_lane_short.toml` signs off the 2.1 lane again against the
  stack's budgets (`constraints/short/rxbuf_lane_func.sdc`): the lane keeps
  170 ps of the FFT inputs, 185 ps of the skip request and 310 ps of the read
  port. `signoff/rxbuf_short.toml` includes the grade's locked limits, reads
  the lane's report, keeps `[frozen]` ports against the 2.2 top, and plants
  the 18 mutants of `grants_held`.
- The spare stage reads a release's own settings and finds the enables with
  the least slack and the keep-out by query (`flow/short/spare_groups.tcl`);
  the strip's spare layouts come out byte for byte.
- New checks: the 3.0 floorplan check with six planted faults, a 401 um
  outline among them (`make check-floorplan-rxbuf_short
  check-floorplan-probe-rxbuf_short`); flat timing in shift; the crossing
  split's FFT and skip-request groups and its FFT probe; the spare check's
  reach probe; the path classes at placement and global route (`make
  short-paths`) and the band pictures (`make short-pictures`). CI holds the
  3.0 top to its constraints on its synthesized netlist (`make
  test-early-short`).
- Release 2.2's model now predicts `grants_held` exactly for a grant
  accepted with nothing to play (interface specification, "Top registers"),
  and `rxbuf_metal` plants the 18 hand-made mutants of the bit's terms as
  faults.
- `make handoff` gathers release 3.0 into `build/handoff_3.0`; `make
  handoff-2.2` gathers release 2.2.

## Rebuilding releases 1.0 to 2.2

Release 3.0 reads the 2.1 lane and the 2.2 source, so `make
layout-rxbuf_short` first rebuilds the 2.1 lane and the earlier layouts it
derives from, each bit for bit from the committed files. Release 2.2 is
rebuilt by `make layout-rxbuf_metal`, signed off by `make
signoff-rxbuf_metal`, its own checks are `make RELEASE=2.2 release-spef` and
`make RELEASE=2.2 reports check-scan check-reset check-gate check-views
check-handoff-sdc port-split tap-slack spare-check-metal
spare-check-metal-probe mask-compare mask-compare-probe metal-picture`, and
`make handoff-2.2` gathers it. Releases 1.0 to 2.1 are rebuilt as the
sections below describe. In the clean run above, the configurations of
releases 1.0 to 2.2 recorded the figures of their earlier rows in
`runs/signoff.csv`, and the synthesized and routed netlists and the DEFs of
releases 1.0 to 2.2 came out byte for byte as in a rebuild of commit a13b86b,
made before any release 3.0 file existed.

## Release 2.2 status

Release 2.2 was signed off by one `make signoff` on a clean checkout of
commit 2ddb087, with an empty build folder (run signoff-clean-5), and every
one of the project's own checks of the five releases passed. Release 2.2 is
release 2.1 with one more register bit, `grants_held` in bit 6 of
`time_base` (0x12), which tells software whether a grant is held. It is made
in the metal layers alone, from seven spare cells of release 2.1, so the top
keeps every cell of 2.1 in its place, fill included, and the lane is the 2.1
lane. Release 2.2 makes 12 masks again, V1 to M7; every layer up to and
including M1 is that of release 2.1.

![Routed 2.1 and 2.2 top: four lanes above four bank groups of facing SRAM pairs, with the M6 (blue) and M7 (pink) routing](doc/rxbuf_routed.png)

![Release 2.2: the seven used spare cells (red) of groups 9 and 7, the tapped drivers (blue), the moved load (green) and the changed wires by layer, between the calendar (right) and the ring node](runs/rxbuf_metal_change.png)

## Targets and measured results (release 2.2, grants_held)

Sign-off figures come from the runs top-metal-signoff-1 and, for the lane, lane-spare-signoff-3 of
that clean checkout, and the project's own figures from the checks that the
same `make signoff` ran (`RELEASE=2.2`, layout metal-top-2). Figures in
brackets are those of release 2.1. The runs are described in the run table
and in the record *Release 2.2: grants_held by a metal-only change* (both in
`runs/`). The limits are the grade's locked ones, at 833.3 ps.

| target | limit | measured, release 2.2 (release 2.1 in brackets) | run |
|---|---|---|---|
| `grants_held` as specified | bench and model agree | 12 bench runs pass, with `grants_held` and `prb_count_change` in two of them; 3 more seeds pass in `make test-grants-held`, and the tests fail on the 2.1 RTL | top-metal-signoff-1, `make test-grants-held test-grants-held-probe` |
| mutants caught, coverage | 85% / 70%, 90% | 96.7% / 90.0%; lines 99.5%, branches 98.7%; no mutant of the bit's terms drawn, 19 hand-made ones all caught | top-metal-signoff-1, release 2.2 run record |
| equivalence with a synthesis of the 2.2 source, and with the RTL | equal | both 6 of 6 items | top-metal-signoff-1 |
| metal-only | same cells in the same places, fill too; ports, pins, pin order, outline, clock tree | frozen against the 2.1 top: 0 changes in each; netlist changes only at the 7 used spare cells and the moved load `_22006_`; 18 nets rerouted | top-metal-signoff-1 |
| masks made again | none on M1 or below | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; M1 and below identical | `make mask-compare` |
| other nets' wires | none taken up | 0 (the first layout took up 2) | metal-top-2 |
| core_clk setup at SS, 5% OCV | 833.3 ps, 25.0 ps uncertainty | lane +10.0 ps (same), top +47.0 ps (+46.4); flat +31.7 ps (+32.3) | lane-spare-signoff-3, top-metal-signoff-1, flat timing |
| hold at FF, both modes | 8 ps uncertainty | lane +4.8 ps, top +4.9 ps (same); flat +9.0 ps (same) | lane-spare-signoff-3, top-metal-signoff-1, flat timing |
| slack at `read_holding[6]` | positive | 156.4 ps at SS (221.7), flat 156.0 ps (221.3) | `make tap-slack`, flat timing |
| slack through the tapped nets | positive | 51.5 ps at least at SS (87.0), flat 47.9 ps (75.9); hold at FF 45.5 ps at least (40.8) | `make tap-slack`, flat timing |
| calendar commands to lane 3 | inside the top's share | top margin 20.7 ps against flat timing (21.3) | `make port-split RELEASE=2.2` |
| regional gate enables | positive | setup 56.9 ps at least, L3 (57.5); hold 155.9 ps at least at FF (same) | region table of release 2.2 |
| gate-to-leaf latency | 2.1's within 1 ps | equal in every region at SS and FF | region table of release 2.2 |
| clock insertion | 595 ps | 525.8 ps at SS, 353.0 ps at FF (525.3, 352.4) | region table of release 2.2 |
| port registers around their mean | 41.7 ps | top 17.1 ps (16.8), lane 4.4 ps (same) at SS | top-metal-signoff-1, lane-spare-signoff-3 |
| utilization, SLVT share | top 53%, lane 59% at most; 28% | top 51.99%, lane 58.85%; SLVT top 4.90%, block 1.77% (all the same) | layout shares of release 2.2 |
| leakage, top's standard cells at SS | none | 89.782 uW of combinational cells (89.783) | metal-top-2 |
| wire at the top | none | 618,790 um (618,598) | top-metal-signoff-1 |
| spare cells | used ones listed, the rest tied and open | 7 used, listed apart; 766 other inputs tied, 383 outputs open | `make spare-check-metal` |
| static IR drop | 1% lane, 2% top | lane 0.47%, top 1.23% (same) | lane-spare-signoff-3, top-metal-signoff-1 |
| DRC, LVS | none beyond a stock block | clean, 0 shorts and 0 of 29,895 nets open | top-metal-signoff-1 |
| scan chains, reset, lane gate | as specified | 10 of 10 chains, 54 spare flops on no chain; 10 of 10 outputs known after reset; every gate edge | `make check-scan check-reset check-gate RELEASE=2.2` |
| hand-off views and constraints | agree with flat timing, stand alone | every port within 5 ps at SS, TT and FF; constraints equal within 0.1 ps | `make check-views check-handoff-sdc RELEASE=2.2` |

`make signoff` took 83 minutes on this machine's 15 cores (`-j2`), for nine
configurations and the own checks of five releases, with CI running beside it
for its first 16 minutes (68 minutes for eight configurations and four
releases at release 2.1).

## Release 2.2 and what changed since 2.1

- The RTL change is `eco/2.2/grants_held.patch` and the bench change
  `eco/2.2/grants_held_tests.patch`. `make r22-source` applies both to a copy
  of the release 1.1 source in `build/r22/source`, which only release 2.2
  reads; the 1.1 patch set (`eco/*.patch`) and every earlier release are
  unchanged. The interface specification defines the bit ("Top registers")
  and gives the procedure for a change of `prb_count`, and its "Release 2.2"
  section says what earlier releases read.
- A metal-only stage (`flow/metal_eco.tcl`, settings in
  `flow/metal_eco_cells.tcl`, which lists every cell and connection) runs on
  the routed 2.1 top: it cuts the used inputs from their tie nets, connects
  them, moves one load, routes only the changed nets on M2 to M7 while every
  other net's wires are held, and stops if a cell changed, a clock wire
  changed, a wire went below V1 or a new via's M1 pad left its pin. Release
  2.2's GDS, views and hand-off come from it; nothing is synthesized or
  placed again.
- Configuration `signoff/rxbuf_metal.toml` includes the grade's locked limits,
  takes the 2.1 lane, and freezes the top against the 2.1 top with
  `base_layers`, with the used cells and the moved load under `except`.
  `files.synth` is a synthesis of the 2.2 source, for equivalence only.
- New checks: the slack through the tapped nets (`make tap-slack`, and in
  flat timing), the mask comparison (`make mask-compare`, with `make
  mask-compare-probe`), the spare check with the used cells listed apart
  (`make spare-check-metal`, with `make spare-check-metal-probe`), the extra
  seeds of the new tests (`make test-grants-held`, with its probe), and the
  picture of the change (`make metal-picture`). `doc/spare_groups.rst` marks
  the used cells.
- `make handoff` now gathers release 2.2 into `build/handoff_2.2`; `make
  handoff-2.1` gathers release 2.1, and `make handoff-2.0` and `make
  handoff-1.1` the earlier ones.

## Rebuilding releases 1.0 to 2.1

Release 2.2 builds on release 2.1, so `make layout-rxbuf_metal` first
rebuilds the 2.1 layouts, and these in turn the earlier ones, each bit for
bit from the committed files. For release 2.1, `make layout-rxbuf_lane_spare
layout-rxbuf_spare` runs the spare stages on the 2.0 databases, `make
signoff-rxbuf_lane_spare signoff-rxbuf_spare` signs them off, `make
RELEASE=2.1 release-spef` and `make RELEASE=2.1 reports check-scan
check-reset check-gate check-views check-handoff-sdc port-split spare-check
spare-check-probe spare-pictures` run its own checks, and `make handoff-2.1`
gathers it. Releases 1.0, 1.1 and 2.0 are rebuilt as the section "Rebuilding
releases 1.0, 1.1 and 2.0 in detail" describes. In the clean run above, the configurations of releases 1.0 to
2.1 recorded the figures of their earlier rows in `runs/signoff.csv`, and
the 1.1 synthesized netlists, the routed netlists of releases 1.1 to 2.1 and
the DEFs of 2.0 and 2.1 came out byte for byte as in a rebuild of commit
ec8aa21, made before any release 2.2 file existed.

## Release 2.1 figures (spare groups)

Release 2.1 is release 2.0, the 1.2 GHz speed grade, with spare cells for
metal-only changes: 6 spare groups in the lane and 30 at the top, 54 in the
block, each of 14 RVT cells with its inputs tied low, the flop's clock
aside, and its outputs open, placed in free sites of the routed 2.0
databases.

![Release 2.1 top: the 30 spare groups (red) with their 30 um reach over the placed registers (blue), the SRAMs and the lanes](runs/rxbuf_spare_groups.png)

Sign-off figures come from the runs lane-spare-signoff-2 and
top-spare-signoff-2 of the clean checkout of commit a74a7b8 (run
signoff-clean-4), and the project's own figures
from the checks that the same `make signoff` ran on the spare layouts
(`RELEASE=2.1`, layouts spare-lane-1 and spare-top-4). The runs are described
in the run table and in the record *Release 2.1: spare groups for metal-only
changes* (both in `runs/`). The limits are the grade's locked ones. "Flat"
figures come from the project's flat timing of the top with all four routed
lanes and their parasitics.

| target | limit | measured, release 2.1 (release 2.0 in brackets) | run |
|---|---|---|---|
| spare groups, lane | 6, every lane register within 25 um | 6 groups of 14 cells; every register within 16.42 um | spare check on spare-lane-1 |
| spare groups, top | about 32, every top register within 30 um, none where no register is | 30 groups of 14 cells; every register within 22.41 um, every group within 12 um of a register | spare check on spare-top-4 |
| group contents | 14 named cells, inputs tied low, outputs open, within about 5 um | 54 of 54 groups; every input on its group's tie net, every output open; largest span 3.51 um | spare check on both levels |
| core_clk setup at SS, 5% OCV | 833.3 ps period, 25.0 ps uncertainty | lane +10.0 ps (+10.2), top +46.4 ps (+44.3); flat +32.3 ps (+31.1) | lane-spare-signoff-2, top-spare-signoff-2, flat on spare-top-4 |
| hold at FF, both modes | 8 ps uncertainty | lane +4.8 ps (+4.8), top +4.9 ps (+4.9); flat +9.0 ps (+9.4) | lane-spare-signoff-2, top-spare-signoff-2, flat on spare-top-4 |
| calendar commands to lane 3 | inside the top's share | top margin 21.3 ps against flat timing (19.9) | `make port-split RELEASE=2.1` |
| regional gate enables | positive | setup 57.5 ps at least, L3 (57.4); hold 155.9 ps at least at FF (155.9) | region table of release 2.1 |
| gate-to-leaf latency | 2.0's within 1 ps | equal in every region at SS; B3 at FF 96.2 ps (95.7) | region table of release 2.1 |
| port registers around their mean | 41.7 ps | top 16.8 ps (16.0), lane 4.4 ps (4.4) at SS | top-spare-signoff-2, lane-spare-signoff-2 |
| clock insertion | 595 ps | 525.3 ps at SS, 352.4 ps at FF (525.3, 352.3) | region table of release 2.1 |
| clock skew | 100 ps | late arrivals 39.2 / 34.8 ps at SS / FF; pair skew 72.5 / 54.0 ps at SS, 53.6 / 35.9 ps at FF | region table of release 2.1 |
| core_clk flops behind a regional gate | 85% | 86.92% with the 38 core_clk spare flops, 86.94% without (86.94%); SRAMs 16 of 16 | region table and layout shares |
| utilization, routed | top 53%, lane 59% at most | top 51.99% (51.95%), lane 58.85% (58.59%) | layout shares on spare-top-4 and spare-lane-1 |
| SLVT share | 28% of cells | top 4.90% (4.99%), lane 0.07%, block 1.77% (1.79%) | layout shares |
| leakage, standard cells at SS | none | top +0.37 uW, lane +0.07 uW | top-spare-signoff-2, lane-spare-signoff-2 |
| ports, pins, pin order, outline, clock tree, placement, netlist | those of release 2.0 | frozen against each level's 2.0 DEF: 0 changes outside the `spare_*` cells, their tie nets and the flops' clock pins | lane-spare-signoff-2, top-spare-signoff-2 |
| 2.0 signal wires | kept; any touched listed | the router took up 28 lane and 21 top signal nets beside the groups (listed in the run record) | spare-lane-1, spare-top-4 |
| static IR drop | 1% lane, 2% top | lane 0.47%, top 1.23% (same) | lane-spare-signoff-2, top-spare-signoff-2 |
| DRC, LVS | none beyond a stock block | lane and top clean | lane-spare-signoff-2, top-spare-signoff-2 |
| scan chains | every chain shifts | 10 of 10 chains; 24 lane and 30 top spare flops listed apart, on no chain | `make check-scan RELEASE=2.1` |
| control outputs after reset, lane gate | as specified | 10 of 10 known; every gate edge as specified | `make check-reset check-gate RELEASE=2.1` |
| hand-off views and constraints | agree with flat timing, stand alone | every port within 5 ps at SS, TT and FF; constraints equal within 0.1 ps | `make check-views check-handoff-sdc RELEASE=2.1` |
| mutants caught, coverage | 85% / 70%, 90% | lane 90.0% / 95%, top 96.7% / 90%; lane 99.8% / 99.5%, top 99.5% / 98.7% | lane-spare-signoff-2, top-spare-signoff-2 |
| cells placed | 17,000 per lane, 20,000 top at synthesis | lane 10,662 (10,578), top 23,134 (22,714) | lane-spare-signoff-2, top-spare-signoff-2 |
| power (recorded) | none | 112.1 mW by sign-off on activity at 834 ps (112.1), each SRAM counted twice | top-spare-signoff-2 |

`make signoff` took 68 minutes on this machine's 15 cores (`-j2`), for eight
configurations and the own checks of four releases (38.8 minutes for six
configurations and three releases at release 2.0).

## Release 2.1 and what changed since 2.0

- A spare stage per level (`flow/spare.tcl`, settings in
  `flow/spare_groups.tcl`) on the routed 2.0 database: every 2.0 cell is
  locked, the groups go into free sites found by a query of the rows, their
  inputs are tied to the group's own TIELOx1 on `spare_<group>_tie_lo`, the
  tie nets are routed on M2 and M3 only, each spare flop's clock pin joins
  the nearest leaf net, and the fill is laid again. The lane is sited along
  its length; the top by a cover of its placed registers, off the wires of
  the calendar's commands to lane 3. Spare flops keep off the leaves below
  the gates with the least enable slack and off the leaves of the registers
  that launch those enables, where another leaf is in reach.
- Configurations `signoff/rxbuf_lane_spare.toml` and `signoff/rxbuf_spare.toml`
  include the grade's locked limits and freeze each level against its 2.0
  database, with `spare_*` under `except`. The grade's constraints and lane
  budgets are unchanged.
- The clock-sink trace and the scan check list the spare flops apart and
  still fail on any other register outside a tree or a chain; the gating
  share is given with and without them, and the region table counts them.
- New checks: the spare check (`make spare-check`, with `make
  spare-check-probe`), the pictures (`make spare-pictures`) and the table of
  groups for the integration notes (`make spare-table`,
  `doc/spare_groups.rst`).
- `make handoff` now gathers release 2.1 into `build/handoff_2.1`; `make
  handoff-2.0` gathers release 2.0 and `make handoff-1.1` release 1.1.

## Rebuilding releases 1.0, 1.1 and 2.0 in detail

`make layout-rxbuf_lane layout-rxbuf lane-views top-views` rebuilds the 1.0
databases bit for bit from the committed RTL and scripts, `make
signoff-rxbuf_lane signoff-rxbuf` signs them off, `make reports check-scan
check-reset check-gate` runs the 1.0 own checks (`RELEASE=1.0` is the
default), and `make handoff-1.0` gathers the 1.0 hand-off in `build/handoff`.
For release 1.1, `make layout-rxbuf_lane_eco layout-rxbuf_eco` runs the ECO
on the 1.0 databases, `make signoff-rxbuf_lane_eco signoff-rxbuf_eco` signs
them off, `make release-spef` and `make RELEASE=1.1 reports check-scan
check-reset check-gate` and `make check-views check-handoff-sdc` run its own
checks, and `make handoff-1.1` gathers it. For release 2.0, `make
layout-rxbuf_lane_1200mhz layout-rxbuf_1200mhz` writes the grade's lane
views and runs the timing ECO on the 1.1 top, `make
signoff-rxbuf_lane_1200mhz signoff-rxbuf_1200mhz` signs them off, `make
RELEASE=2.0 release-spef` and `make RELEASE=2.0 reports check-scan
check-reset check-gate check-views check-handoff-sdc port-split bench-misses`
run its own checks, and `make handoff-2.0` gathers it. In the clean run
above, the 1.0, 1.1 and 2.0 configurations recorded exactly the figures of
their earlier rows in `runs/signoff.csv` (lane-signoff-9, top-signoff-7,
lane-eco-signoff-3, top-eco-signoff-3, lane-grade-signoff-3,
top-grade-signoff-5).

## Release 2.0 figures (1.2 GHz)

These are the figures of the release 2.0 sign-off. Sign-off figures come from
the runs lane-grade-signoff-2 and top-grade-signoff-4 of a clean checkout of
commit fb538ae, and the project's own figures
from the checks that the same `make signoff` ran on the grade's layouts
(`RELEASE=2.0`). The runs are described in the run table and in the record
*Release 2.0: the 1.2 GHz speed grade* (both in `runs/`). Sign-off times each
level alone with the lanes as their timing views; "flat" figures come from
the project's flat timing of the top with all four routed lanes and their
parasitics, extracted as sign-off extracts.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 833.3 ps period, 25.0 ps uncertainty | lane +10.2 ps (with the grade's budgets; +50.3 ps with those of 1.1), top +44.3 ps; flat +31.1 ps | lane-grade-signoff-2, top-grade-signoff-4, flat on grade-eco-5 |
| hold at FF, both modes | 8 ps uncertainty | lane +4.8 ps (shift), top +4.9 ps (func); flat +9.4 ps | lane-grade-signoff-2, top-grade-signoff-4, flat on grade-eco-5 |
| crossing paths, top and lane | both sides inside their shares | lane margins 10.2 to 12.2 ps, top margins 19.9 to 333.6 ps against flat timing | `make port-split RELEASE=2.0` on grade-eco-5 |
| regional gate enables | positive, not pipelined | setup 57.4 ps at least (L3), hold 155.9 ps at least at FF | region table on grade-eco-5 |
| trees below the gates | as in 1.1 | every cell and wire kept; gate-to-leaf latency equal to 1.1 but in B1, 0.5 ps longer at SS and 0.3 ps at FF from the coupling of rerouted neighbours | grade-eco-5 log, region table on grade-eco-5 |
| port registers around their mean | 5% of the period, 41.7 ps | top 16.0 ps, lane 4.4 ps at SS (1.1: 16.1 and 4.4 ps) | top-grade-signoff-4, lane-grade-signoff-2 |
| clock insertion, core_clk and fe_clk | 595 ps | 525.3 ps at SS, 352.3 ps at FF, every flop and SRAM clock pin, lanes included | region table on grade-eco-5 |
| clock skew, core_clk and fe_clk | 100 ps | late arrivals 39.6 ps at SS, 34.7 ps at FF; worst setup and hold pair skew with common path removed 72.7 / 55.6 ps at SS, 53.8 / 36.9 ps at FF | region table on grade-eco-5 |
| grant to first PRB | 8 cycles | 6 at most, 5 nominal | top-grade-signoff-4 |
| 273-PRB drain on four antennas | 280 cycles | 275 | top-grade-signoff-4 |
| core_clk flops behind a regional gate, SRAMs gated | 85%, all | 86.9% (7,240 of 8,328), 16 of 16 | region table and layout shares on grade-eco-5 |
| ports, pins, pin order, outline | those of release 1.1 | frozen against the 1.1 top: lane 169.5 x 16.74 um, top 740.0 x 139.05 um | top-grade-signoff-4 |
| utilization, routed | 52% top, 58% lane, within one point | 51.95% / 58.59% (1.1: 51.94% / 58.59%) | layout shares on grade-eco-5 |
| layers | lanes M1-M5, top M1-M7, M8-M9 power | as set; sign-off routing check passed | both grade sign-off runs |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.47%, top 1.23%, on activity at 834 ps | lane-grade-signoff-2, top-grade-signoff-4 |
| SLVT share | 28% of cells | top 4.99% (1.1: 4.47%), lane 0.07%, block 1.79%; the top's standard cells leak 7.6 uW more at SS (+7.1%) | layout shares and ECO log of grade-eco-5 |
| DRC, LVS | none beyond a stock block | lane and top clean | lane-grade-signoff-2, top-grade-signoff-4 |
| scan chains | every chain shifts | 10 of 10 chains of the grade's netlists | `make check-scan RELEASE=2.0` on grade-eco-5 |
| control outputs after reset | none unknown | 10 of 10 known, patched RTL and the grade's netlists | `make check-reset RELEASE=2.0` on grade-eco-5 |
| lane clock gate | closed in a skipped symbol as specified | every edge as specified in six runs | `make check-gate RELEASE=2.0` |
| hand-off views | agree with flat timing | every port of both levels within 5 ps at SS, TT and FF, in the nominal case and at the ends of every table | `make check-views RELEASE=2.0` on grade-eco-5 |
| hand-off constraints | stand alone, equal to the project's | ports and path-group slacks equal within 0.1 ps at SS and FF, both modes, both levels | `make check-handoff-sdc RELEASE=2.0` on grade-eco-5 |
| mutants caught | 85% (30), 70% control (20) | lane 90.0% / 95%, top 96.7% / 90% | lane-grade-signoff-2, top-grade-signoff-4 |
| coverage | 90% lines and branches | lane 99.8% / 99.5%, top 99.5% / 98.7% | lane-grade-signoff-2, top-grade-signoff-4 |
| cells | 17,000 per lane, 20,000 top | lane 8,365, top 9,824 at synthesis; 10,578 and 22,714 placed | lane-grade-signoff-2, top-grade-signoff-4 |
| power (recorded) | none | 112.1 mW by sign-off on activity at 834 ps, which counts each SRAM twice; 64.1 mW with each SRAM once, scaled to 833.3 ps, an estimate on a typical-only SRAM model | top-grade-signoff-4, `make power-table RELEASE=2.0` |

## What release 2.0 changed since 1.1

- One setting: `core_clk`'s period is the mode variable `CORE_PERIOD_PS` of
  each grade configuration (`signoff/rxbuf_lane_1200mhz.toml`,
  `signoff/rxbuf_1200mhz.toml`), read by the grade's constraints
  (`constraints/grade`) and, through the Makefile, by the layout and the own
  checks. The 1.0 and 1.1 constraints and configurations' limits are
  unchanged. The scripts that they share with 2.0 gained an option or a
  report column, and the 1.0 and 1.1 DEFs, netlists and views rebuilt from
  them bit for bit (the GDS differs in its date stamps only).
- The lane's partition budgets come from the split that closes each crossing
  path (interface specification, "Release 2.0"; review row G1): the lane
  keeps what its side needs at 833.3 ps with 10 ps in hand, and the top gets
  the rest, for example 603.3 ps of the read words where 1.1 gave it 400.
- The top's timing ECO (`flow/grade_eco.tcl`, settings in `flow/grade.tcl`)
  keeps every clock net and every cell on one, locked, swaps threshold
  voltages and sizes on the late paths, repairs hold over both modes at SS
  and FF, and routes the touched nets again. It stops if a clock net below a
  regional gate loses a wire. The flow's constraints take the lanes' view
  checks 10% late, since a view leaves the lane's inside derates to the top.
- New checks and reports: the crossing split against flat timing (`make
  port-split`), the late endpoints by path class (`make late-paths`), the
  gate-to-leaf latency of each gated region in the region table of every
  release, held for 2.0 against the 1.1 table, and the activity's clock in
  the power table.
- The lane bench's `end_order` test runs at 941.2 ps in the grade's lane
  configuration (below); the test patch is locked.
- `make handoff` now gathers release 2.0 into `build/handoff_2.0`; `make
  handoff-1.1` gathers release 1.1.

## Closed and open

Closed: the specification and interface (`doc/`), with the lane specified
alone; the review table, with rows G1 to G5 for release 2.0 and S1 to S5 for
release 2.1; the ordering models (`make model`); the RTL of both levels; the
top's testbench, the lane's own testbench and, for release 1.1, the chained
two-instance bench; constraints for both modes at both levels and the grade's
constraints; synthesis, scan insertion, floorplan at the locked outlines,
power grid, placement, the core_clk and fe_clk H-trees built by script,
routing, fill and GDS of both levels; the release 1.1 ECO of both levels; the
release 2.0 timing ECO of the top and sign-off of the 1.1 lane at 833.3 ps;
the release 2.1 spare groups of both levels, with the integration notes on
using them; release 2.2's `grants_held` in the specification, RTL, model and
bench, and its metal-only change of the 2.1 top; release 3.0, the stacked
derivative for a 400 um slot, with its own settings, constraints,
floorplan, pin plan by RE slice, clock trunks with each lane's clock pins
brought together for shift, spare stage, the lane's sign-off against the
stack's budgets and the 3.0 floorplan check; the exact `grants_held` rule
for a grant with nothing to play and the 18 mutants of the bit's terms as
sign-off faults; the views of both levels (LEF, Liberty at SS, TT and FF, netlist,
SPEF, stand-alone SDC) and `make handoff` of each release; the project's own
checks of the six releases (flat timing, for 3.0 in shift as well, the per-region table with
gate-to-leaf latency and spare flops, gating, utilization and SLVT shares,
scan shift, reset, lane gate, view and hand-off constraint checks, for 2.0
and later the crossing split, for 2.1 to 3.0 the spare check, for 2.2
the slack through the tapped nets and the mask comparison, and for 3.0 the
floorplan check and the check that the lane is the 2.1 layout), each seen
failing on a planted fault; CI with coverage and mutants of the 1.0 and 1.1
configurations: `.ci/run` on a fresh clone with an empty HOME took 8 minutes
4 seconds at commit fe5d064 on a quiet machine (14 minutes 38 seconds at
05d7833, with a clean `make signoff` running beside it); at release 2.2, `.ci/run` on a fresh clone with an empty HOME passed in
9 minutes 23 seconds at commit 41d07a7 on a quiet machine (16 minutes 25
seconds at 2ddb087, beside the clean `make signoff`); at release 3.0, with the
early sign-off of the 3.0 top added, `.ci/run` on a fresh clone of b6ecc69
with an empty HOME passed in 21 minutes beside the clean run (load about 30
on 15 cores), over the 20-minute aim, and the CI service's own run of
`.ci/run` on the landed commit 1969e59 passed in 652 seconds (run
ci-3.0-2). On a quiet machine, `.ci/run` on a fresh clone of 97bdf1b with
an empty HOME and an empty build folder passed in 716 seconds (11 minutes
56 seconds, run ci-3.0-3), within the 20-minute aim. Releases
2.0 and 2.1 add no bench of their own; release 2.2 adds its two tests to the
top's bench on the 2.2 source, which CI runs with three more seeds.

Open (each stands in `signoff/pending` with its figure):
- the locked limits add 3 mW to each SRAM on top of its Liberty power, so
  sign-off's power and IR take about 6 mW per SRAM where the requirements
  take 3 mW. IR passes with the doubled load; the power figure reads high.
  The grade's locked limits carry the same adder.

Listed misses:
- the lane bench's `end_order` test places no failure and completion in one
  cycle at 833.3 ps: its 40 directed trials rest on the ratio of `fe_clk` to
  `core_clk`, and none lands at the grade's ratio, at any seed. The grade's
  lane configuration and the spare lane's therefore run it at 941.2 ps, where 3 of 19 trials
  land, and move the gate test, which shared its run, to the `overflow` run
  at 833.3 ps. `make bench-misses` runs `end_order` at 833.3 ps and passes
  only while the miss stands as listed; the test patch is locked in this
  release.

Open, release 3.0:
- tool: `[frozen]` of `rxbuf_lane_short` cannot keep every item against the
  2.1 lane with nothing excepted, as planned, because sign-off refuses a
  start equal to the final layout ("frozen.start is the final layout
  itself"; tried again with sign-off 1.6d, run lane-short-frozen-2, with the
  same answer). The configuration keeps release 2.1's comparison with the 2.0
  lane (every item, `spare_*` excepted), and `make check-lane-short` stands
  in: the lane's 3.0 run and its 2.1 run judged the same DEF, GDS and
  synthesis by the digests their reports record (with a probe).

Known weaknesses of release 3.0:
- the lanes' three clock pins are brought together for shift with two
  fixed `fe_clk` root stages and a 25 ps bias on `ring_clk`, both measured on
  the routed layouts, because the placement estimate misses about 25 ps of
  `core_clk`'s arrival at the lane pins at FF. A top laid out again must be
  checked again by flat timing of shift, whose margin is 4.3 ps at FF; the
  top's own hold at FF is +1.8 ps in sign-off;
- releases 1.0 to 2.2 miss hold in shift. Flat timing in shift, new at
  release 3.0, was run on their layouts afterwards (`make shift-probe`, run
  shift-probe-1 at commit 354f286): hold at FF in shift is -63.7 ps (1.0),
  -59.0 (1.1), -60.2 (2.0), -60.1 (2.1) and -60.6 (2.2), and -10.9 to -21.4 ps
  at SS, at the lanes' ring-node synchronizers, whose `ring_clk` pins those
  tops did not match to the lanes' `core_clk` pins. The endpoints lie outside
  the scan chains, so by reasoning the shifted data do not pass through them,
  but the requirement of hold at FF in both modes is not met there; the
  layouts stay as released, and their sign-off in shift cannot see these
  paths (see the record of release 3.0, "Earlier releases in shift");
- the spare cover's group count moved between layouts (30, 27 and 32 groups
  for reaches of 22.5 and 21 um), so a top laid out again may need the cover
  reach changed to stay within 28 to 36 groups; the avoided enables keep
  spare flops off their leaves only where another leaf is in reach;
- the model of release 2.2 still accepts either value of `grants_held` in
  three cases that the bench cannot see exactly: a symbol lost after the
  grant was taken, within the calendar's start margin; lost symbols after a
  played one where the stream went straight on or a capture write held
  reads back; and a read within 5 edges of the present. A grant taken after
  a lane's capture failed but before the calendar learns of it is kept
  longer than the model predicts, and no test makes that case;
- the 2.2 record counted nineteen hand-made mutants of the bit's terms; its
  list holds eighteen, which are the faults now planted;
- CI holds the 3.0 top only on its synthesized netlist, so paths into and
  out of the lanes are not timed there; the 3.0 floorplan check runs in
  `make signoff` alone.
- `make signoff` writes `doc/region_table.rst` (release 1.0's table) again
  and, unless `REPORT_SOURCE` names the run, without its sentence naming the
  run and commit of the layouts, so a clean checkout's work tree changes in
  that one line (seen in signoff-clean-8, whose table's figures equal the
  committed ones); the release runs and `make handoff` ran after the line
  was restored.

Known weaknesses of the checks and the specification:
- the spare stage's router took up the wires of 28 lane and 21 top signal
  nets of release 2.0 beside the groups, and the lane's leaf net
  `clknet_leaf_2_core_clk`, which gained no flop; they are listed in the
  release 2.1 run record and timed by sign-off, but their wires are not
  those of 2.0. Holding them would take a routing session in which every
  other net is fixed wiring, which the stage does not do;
- eight top groups sit in the channels between a bank group's SRAMs, where
  each has only the channel's 8 registers within reach, and five top flops
  have their clock net's nearest register 10 to 12 um away;
- release 2.2's stage routes each tapped net again whole, so their old wires
  on M4 to M7 change too and release 2.2 makes 12 masks again (V1 to M7);
  keeping a net's wires and adding only the branch would touch fewer. The
  tapped grant table muxes lost 28 to 45 ps and the stream's busy flop 22 ps
  (47.9 ps left at least, flat), and the L3 and B3 enables 0.6 and 0.7 ps;
- the stage keeps the other nets' wires by marking those nets special for
  the detailed route, which the router takes as fixed; the stage's own
  comparison of every net's wires confirms that none changed, but the
  method rests on the router's handling of special nets;
- the mask comparison reads the SRAM cells of the merged GDS as empty and
  compares the SRAMs by placement only, and its passing probe moves a wire
  and adds a via by geometry, not through the router;
- sign-off's mutant draw on the 2.2 source held no mutant of the bit's terms
  (default seed and seeds 1 to 6); 19 hand-made mutants of those terms, all
  caught, were run once in a copy of the source outside the project. The
  three extra seeds in the 2.2 configuration count for coverage and mutants
  only; `make test-grants-held` runs them as pass or fail;
- the specification lets a grant that is accepted with none of its symbols
  left to play stay in the grant table for one to three cycles, and the
  model accepts either value of bit 6 in that window;
- the spare check counts a group from the cells' names, so a group renamed
  away from `spare_*` is not seen, and it checks reach against the registers'
  centres, not their pins;
- the grade's lane keeps 10 ps in hand on each crossing group, so its
  sign-off setup slack is +10.0 ps in 2.1 and 2.2 (+10.2 ps in 2.0) by
  construction; the top's margin on the calendar commands to lane 3 is
  20.7 ps against flat timing in 2.2 (21.3 ps in 2.1, 19.9 ps in 2.0);
- a lane's timing view leaves the derates of the lane's inside to the top,
  which applies none to the view's setup checks, so at the top the paths into
  a lane read 14 to 25 ps better against the views than flat. Sign-off times
  the top with the views; the crossing split and flat timing judge those
  paths, and the grade's flow constraints derate the lanes' checks by 10% to
  repair them;
- the region table of 2.0 allows 1.0 ps over the 1.1 gate-to-leaf latency;
  B1 uses 0.5 ps of it with its tree kept, from the coupling of the signal
  wires that the ECO routed again beside it. The router also took up the
  trunk net `core_clk_trunk_1_clk` above the gates;
- sign-off's hold slack at the top is +4.9 ps at FF in func mode in 2.0,
  2.1 and 2.2 (1.1: +2.9 ps), positive but thin;
- with `end_order` at 941.2 ps and the gate test in the `overflow` run, the
  grade's lane catches 27 of 30 drawn mutants (90.0%) where the 1.1 lane
  catches 28 (93.3%), on the same RTL;
- flat timing read 16.7 ps pessimistic against sign-off on the 1.0 calendar
  path, from the layout tool's timer (same SPEF, same netlist);
- the view check applies ideal ramps. With the specified `BUFx4` driver on
  `fft_valid[1]`, the top's view is about 9.3 ps pessimistic in setup and
  9.9 ps optimistic in hold at SS (5.5 to 5.9 ps at FF) against flat timing,
  because a view gives the pin one lumped capacitance (integration notes);
- the layout stages that repair hold read SS and FF together with SS linked,
  and the kit's FF RVT XOR2 and XNOR2 cells carry one more arc per input that
  the layout tool then drops. The repair saw those 39 lane and 52 top cells up
  to 5.8 ps slower at FF than sign-off does, on paths with at least 35 ps of
  hold (`tools/README.rst`); the grade's ECO reads SS and FF the same way;
- the top's 1.1 ECO cells were placed at the centroid of every pin on their
  nets and spread over about 150 um of the north row, with 1,470 um more wire
  than 1.0; their paths keep over 4 ns of slack;
- the 1.1 ECO stage times only at SS, and hold at FF through the new cells
  rests on sign-off's run; the random simulation that selects the cones is no
  proof, and sign-off's equivalence checks stand in for one;
- sign-off draws few mutants in the 1.1 hop logic (all caught). Six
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
  ECOs keep the 1.0 chains, so releases 1.1 and 2.0 take their chain lengths
  from the 1.0 placement logs;
- the lane gate and the top's bank-group gate mutants that only keep a gate
  open show at no port, so the sign-off benches cannot catch them; the gate
  check catches the lane's two;
- three top mutants change no port under any input that the specification
  allows (design review, row C9), two of them survive;
- the power table's gate saving is a model on the workload's activity with
  the gated nets held still, not a bench run with skipped symbols, and lanes
  1 to 3 take lane 0's internal activity;
- the specification leaves open at which RE the lane FIFO counts as full,
  and when exactly a ring node accepts frames after a core reset; the lane
  bench checks outcomes there, not edges.

## Releases

Each release is named by its commit. The tags `v1.0` and `v1.1` are local to
the repository where they were made; the repository that is handed on
carries branch `main` only.

Release 3.0 is commit bbf4c7c, whose clean checkout gave every figure
above (run signoff-clean-8); the commits after it change only documents and
run records. On that checkout with the clean run's build folder, and before
`make handoff`, `signoff run signoff/rxbuf_lane_short.toml --release` gave
`SIGNOFF PASS` (29 passed, lane-short-release-2) and `signoff run
signoff/rxbuf_short.toml --release` gave `SIGNOFF PASS` (32 passed, levels,
faults with 18 of 18 caught, frozen and record among them,
top-short-release-3). `make handoff` then gathered the 3.0 views, 22 files,
with a manifest naming bbf4c7c and a clean work tree, and left every GDS as
signed off. The verdict lines are in `runs/excerpts/release_3_0.txt`. The
earlier release runs on b720b39 failed for the top: once on levels and
record, because `make handoff` in that fresh checkout had merged the lane's
GDS again (the GDS carries its write time), and once in faults, because the
disk filled while the fault benches were copied (the copies' logs read "No
space left on device"). No release bar is open; the pending row
(`sram_power`) is an own item that sign-off does not judge.

Release 2.2 is commit fcbb189. It changes only documents, run records and
the recorded sign-off figures against commit 2ddb087, whose clean checkout
gave the figures above, so no stage was rebuilt for it. On a checkout of
fcbb189, `signoff run signoff/rxbuf_metal.toml --release` gave `SIGNOFF
PASS` (31 passed, top-metal-release-1), the frozen, levels and record checks
among them; its lane is the 2.1 lane, whose release run is
lane-spare-release-1. `make handoff` on the same checkout gathered the 2.2
views, 22 files, with a manifest naming commit fcbb189 and a clean work
tree, and `make handoff-2.1` the 2.1 views, 22 files. The verdict lines are
in `runs/excerpts/release_2_2.txt`. No release bar is open; the one pending
row (`sram_power`) is an own item that sign-off does not judge.

Release 2.1 is commit 5501bc9. It changes only documents, run records and
the recorded sign-off figures against commit a74a7b8, whose clean checkout
gave the figures above, so no stage was rebuilt for it. On a checkout of
5501bc9, `signoff run signoff/NAME.toml --release` gave `SIGNOFF PASS` for
`rxbuf_lane_spare` (29 passed, lane-spare-release-1) and `rxbuf_spare` (31
passed, top-spare-release-1), the frozen, levels and record checks among
them. `make handoff` on the same checkout gathered the 2.1 views, 22 files,
with a manifest naming commit 5501bc9 and a clean work tree, and `make
handoff-2.0` the 2.0 views, 22 files. The verdict lines are in
`runs/excerpts/release_2_1.txt`. No release bar is open; the one pending row
(`sram_power`) is an own item that sign-off does not judge.

Release 2.0 is commit 468ea32. It changes only documents, run records and
the region table's way of naming build files against commit fb538ae, whose
clean checkout gave the release 2.0 figures, so no stage was rebuilt for it. On a
checkout of 468ea32, `signoff run signoff/NAME.toml --release` gave `SIGNOFF
PASS` for `rxbuf_lane_1200mhz` (29 passed, lane-grade-release-1) and
`rxbuf_1200mhz` (31 passed, top-grade-release-1), the frozen, levels and
record checks among them. `make handoff` on the same checkout gathered the
2.0 views, 22 files, with a manifest naming commit 468ea32 and a clean work
tree, and `make handoff-1.1` the 1.1 views, 22 files. The verdict lines are
in `runs/excerpts/release_2_0.txt`. No release bar is open; the one pending
row (`sram_power`) is an own item that sign-off does not judge.

Release 1.1 is commit 89691ee. A clean checkout of commit 33256ee gave its
figures (below), and `signoff run signoff/NAME.toml --release` on 89691ee
gave `SIGNOFF PASS` for all four configurations of 1.0 and 1.1 (lane-release-2,
lane-eco-release-1, top-release-2, top-eco-release-1); `make handoff` of that
checkout, now `make handoff-1.1`, gathered 22 files with a manifest naming
89691ee and a clean work tree (`runs/excerpts/release_1_1.txt`).

Release 1.0 is commit 0303d40. A clean checkout of commit 327644e ran `make
signoff SIGNOFF_ARGS=--record` (lane-signoff-6, top-signoff-4), and `signoff
run signoff/NAME.toml --release` on commit 0303d40 passed at each level
(lane-release-1, top-release-1). Its verdict lines are in
`runs/excerpts/release.txt`.

## Release 1.1 figures

Sign-off figures come from the runs lane-eco-signoff-1 and top-eco-signoff-1
of a clean checkout of commit 33256ee, and the project's own figures from the checks that the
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

## What release 1.1 changed since 1.0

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
- The hand-off (`make handoff-1.1`, into `build/handoff_1.1`) takes one
  extraction, the one that matches sign-off, for the SPEF, the views, the view
  check, flat timing and power, and its SDC stands alone with every port delay
  a number, checked in the timer against the project's constraints. The view
  check now covers the ends of every table and the TT views. The top's views
  are corrected for the port nets' late delay, which the model writer leaves
  at its zero-slew value.

## Using the repository

The tools are listed in `tools/README.rst`, which also says which tool runs
each step: a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker, OpenROAD and KLayout, and the installed `signoff`
command, which is this project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants of the four 1.0 and 1.1 configurations; the lane through placement with its checks; the placed lane proven equal to the RTL; early sign-off of both levels; the floorplan check; the lane gate check |
| `make synth LEVEL=rxbuf_lane` | synthesis of one level |
| `make place-rxbuf_lane`, `make place-rxbuf` | floorplan to detailed placement |
| `make layout-rxbuf_lane`, `make layout-rxbuf` | release 1.0 to the routed GDS, with the lane's views for the top |
| `make eco-source` | the patched copy of the RTL, benches and models in `build/eco/source` |
| `make layout-rxbuf_lane_eco`, `make layout-rxbuf_eco` | the release 1.1 ECO on the routed 1.0 databases, to GDS |
| `make layout-rxbuf_lane_1200mhz`, `make layout-rxbuf_1200mhz` | release 2.0: the 1.1 lane's views of the grade's constraints; the timing ECO on the routed 1.1 top, to GDS |
| `make layout-rxbuf_lane_spare`, `make layout-rxbuf_spare` | release 2.1: the spare stage on each level's routed 2.0 database, the spare lane's views, to GDS |
| `make release-views`, `make RELEASE=2.0 release-views`, `make RELEASE=2.1 release-views` | the extracted SPEF, LEF and Liberty at SS, TT and FF of both levels of release 1.1, 2.0 or 2.1 |
| `make handoff` | release 3.0: GDS, LEF, Liberty, netlist, SPEF and stand-alone constraints of both levels, with a manifest, in `build/handoff_3.0/` (`make handoff-2.2`, `make handoff-2.1`, `make handoff-2.0`, `make handoff-1.1` and `make handoff-1.0` for the earlier releases) |
| `make signoff` | the full sign-off of all eleven configurations, then the own checks of the six releases (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make layout-rxbuf_short`, `make synth-short`, `make short-paths`, `make short-pictures` | release 3.0: the stacked top from synthesis to GDS with its spare stage; its path classes at placement and global route; the pictures with the bands |
| `make check-floorplan-rxbuf_short`, `make check-floorplan-probe-rxbuf_short`, `make check-lane-short` | the 3.0 floorplan check and its planted faults; the check that the 3.0 lane is the 2.1 layout |
| `make shift-probe` | a measurement outside `make signoff`: flat timing in shift of releases 1.0 to 2.2, which fails while they miss hold in shift |
| `make spare-check`, `make spare-check-probe`, `make spare-pictures`, `make spare-table` | the spare groups of release 2.1 checked against their targets, the check on planted faults, the pictures and the table in `doc/spare_groups.rst` |
| `make reports`, also with `RELEASE=1.1`, `RELEASE=2.0` or `RELEASE=2.1` | flat timing, the per-region clock table and the layout shares of one release |
| `make RELEASE=2.0 port-split` (or 2.1), `make RELEASE=2.0 late-paths` | the split of the crossing paths between top and lanes, checked against flat timing; the top's late endpoints by path class |
| `make bench-misses` | runs the listed miss of release 2.0 and passes while it still misses as listed |
| `make grade-picture` | the cells that the grade's ECO changed, over the whole top |
| `make power-table` (also with `RELEASE=1.1` or `RELEASE=2.0`) | the power breakdown, after a sign-off run, with the activity's clock |
| `make check-scan`, `make check-reset`, `make check-gate` (each also with `RELEASE=1.1`, `RELEASE=2.0` or `RELEASE=2.1`), `make check-views`, `make check-handoff-sdc` (1.1, or 2.0 and 2.1 with `RELEASE`) | the scan shift and reset simulations on the routed netlists, the lane gate check, the view check and the hand-off constraint check |
| `make probes`, `make report-probes` (each also with `RELEASE=1.1`, `RELEASE=2.0` or `RELEASE=2.1`), `make check-views-probe`, `make check-handoff-sdc-probe`, `make RELEASE=2.0 port-split-probe` | each own check run on a planted fault, expecting it to fail |
| `make eco-pictures` | the ECO's cells and wires over the 1.0 placement of each level |
| `make model` | the ordering models (needs the `rumur` package) |
| `make sim TEST=workload` | one bench run in the simulator |

CI runs `.ci/run`, which calls `make test`. Build results go to `build/`.
