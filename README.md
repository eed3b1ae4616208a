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

![The routed top of releases 2.1 and 2.2, whose outline release 4.0 keeps: four lanes (north) above four bank groups of facing SRAM pairs, with the M6 (blue) and M7 (pink) routing](doc/rxbuf_routed.png)

## Release 4.0: power recovery at the grade

Release 4.0 is the function of release 2.2 at the grade's clock (`core_clk`
at 833.3 ps) in the strip, at the outline, pins and pin order of release 2.2,
with 36 local clock gates in each lane and 24 at the top below the regional
gates, at the SRAMs and at the register groups that hold still. It drops into
the place of release 2.2 and draws 58% of its standard-cell power (power-power-15). The source
is the 2.2 source with the patches in `eco/4.0` applied to a copy (`make
r40-source`). Both levels are synthesized, laid out, given spare groups and
signed off afresh by `rxbuf_lane_power` and `rxbuf_power`. The lane keeps its
width and its pins' x positions and has 56 rows (15.12 um) in place of 62.
The gates, their enables and the expected savings are specified in
[Vallenar-RXBUF specification](doc/plan.rst), "Release 4.0: power recovery
at the grade"; the runs are in [Release 4.0: power recovery at the
grade](runs/release_4_0_power.rst).

![Release 4.0 lane: the local clock gates (diamonds) and the registers each clocks, in two strips](runs/rxbuf_lane_power_local_gates.png)

The layouts are those of commit 67e3988: the lane of d507ff9 and a top laid
out again with a new clock tree stage. They carry three mends of the 4.0
source: a ring frame that starts while a node is held in reset is now lost
whole in every ring node, `grant_ready` stays low while a parked grant is
playable, and the top passes `EXPAND_RES_PER_CYCLE` to its lanes. Each mend
has a bench test that fails without it. Before detailed routing, the routing
stage of the 4.0 levels repairs on the global routes, and its routed repair
runs through the layout tool's hook in `tools/`. At the top, each clock
branch takes its matching stages one at a time, measured, the bank groups'
local gates are hung earlier where they stay late and padded where they
come early, the bank groups' gates take the trunk's flavor and a larger
drive, and the grant inputs repair hold with 30 ps in hand. Releases 1.0 to
3.0 keep their routing stage and rebuild as released. The layouts needed no
ECO, and no ECO script of release 4.0 lies in the tree.

Release 4.0 is not released yet. Both configurations give `SIGNOFF PASS` on
these layouts in the clean run signoff-clean-13, `make -j2 signoff
SIGNOFF_ARGS=--record` on a fresh checkout of 8003e08 with an empty build
folder: the lane 28 checks passed, the top 31 with faults 23 of 23 (937 s,
largest process 13.1 GB). The top's port registers lie 10.4 ps from their
mean at most (limit 41.7 ps; 51.3 ps on the layouts of d507ff9). All
thirteen configurations of the seven releases gave `SIGNOFF PASS` and
`runs/signoff.csv` came out unchanged; the layouts of every level equal
those of the clean run of 054f75c (signoff-clean-12, 33 files,
`scripts/compare_builds.py`). The run took 7,288 s. Its own checks met a
race between two of make's jobs on release 2.0's flat timing, which
0bd8f5e removes; `make signoff`'s own checks then ran again on the same
build at 0bd8f5e with its sign-offs kept (signoff-checks-13, 748 s) and
ended with make's exit status 2, because one own check of release 4.0
fails as listed below: the region table, on gate-to-leaf latency. Every
other own check of every release passed, the crossing split of release 4.0
among them, whose events, read port and FFT budgets are now split on these
layouts. A failing `make signoff` ends with make's lines for the rules that
failed and the FAIL lines of the checks, and keeps the checks' output in
`build/signoff_checks.log`. The commits after 0bd8f5e change documents
only. Excerpts are in `runs/excerpts/power_signoff.txt` (both 4.0 levels,
with slack, IR and port register items), `runs/excerpts/signoff_clean_13.txt`
(every check of every configuration) and `runs/excerpts/signoff_checks_13.txt`
(the 4.0 crossing split and the summary that ends `make signoff`).
Figures in brackets are release 2.2's.

| target | limit | measured, release 4.0 (2.2) | run |
|---|---|---|---|
| function of release 2.2, faults | bench and model agree; 18 `grants_held` faults and 5 local gate faults caught | lane 17 of 17 and top 18 of 18 bench runs, with the three mends' tests; top faults 23 of 23 | signoff-clean-13 |
| mends | each test fails without its mend | `ring_reset_window` (top and lane), `parked_grant_ready` and `expand_latency` at 6 REs per cycle fail on the source without the mends and pass with them | [run record](runs/release_4_0_power.rst), "Mends" |
| local gate edges, SRAM clock edges | one per load, one per access | 168 gates, 535,556 edges for 535,556 load cycles; 15,520 SRAM edges for 15,520 accesses on the workload | checks-power-6 |
| mutants caught, coverage | 85% / 70%, 90% | top: all 93.3%, control 90.0%; lines 99.5%, branches 98.7% | signoff-clean-13 |
| standard cells of both levels, block | at most 75% and 30% of 2.2's on the workload | 9.97 mW (17.28), 57.7%, and 12.40 mW (64.12), 19.3% | power-power-15, signoff-clean-13 |
| core_clk setup at SS, 5% OCV | 833.3 ps | lane +2.6 ps, top +13.8 ps (+47.0) on the grant inputs; flat +21.8 ps (+31.7) | signoff-clean-13, top-power-tree-4 |
| hold at FF, both modes | 8 ps uncertainty | lane +10.5 ps, top +10.1 ps (+4.9); flat +10.1 ps in both modes | signoff-clean-13, top-power-tree-4 |
| flat timing in shift | met at SS and FF | setup and hold met at SS and FF, hold +27.7 ps at SS and +10.1 ps at FF (2.2 missed hold by 60.6 ps at FF) | top-power-tree-4 |
| regional and local gate enables | positive | regional setup 134.0 ps at least (56.9), hold 148.5 ps at FF; local setup 163.0 ps at least | top-power-tree-4 |
| gate-to-leaf latency | no longer than 2.2's | **missed** in every region at FF and in every region but bank group 1 at SS: lanes 144.5 to 144.6 ps (133.4) at SS and 88.1 to 88.2 ps (80.2) at FF, bank groups 155.9 to 172.4 ps (155.0 to 162.3) at SS and 93.8 to 97.6 ps (85.4 to 96.2) at FF; region by region under the open items | top-power-tree-4, signoff-checks-13 |
| clock insertion, skew | 595 ps, 100 ps | insertion 538.6 ps (525.8), skew 69.8 ps (39.6) at SS; 354.6 ps and 43.2 ps at FF | top-power-tree-4, signoff-checks-13 |
| port registers around their mean | 41.7 ps | lane 24.3 ps (4.4), top 10.4 ps (17.1) at SS | signoff-clean-13 |
| gating | 85% of core_clk flops, all SRAMs | 86.9% (same), 16 of 16; 6,620 core_clk flops and 16 SRAMs behind local gates | top-power-tree-4 |
| utilization | top 51% to 53%; lane 57% to 59%, 59% at most with spares | top 51.60% (51.99%), lane 58.08% with spares | top-power-tree-4 |
| SLVT share | 28% of cells | block 5.32%, top 7.71%, lane 3.64% | top-power-tree-4 |
| outline, pins, pin order, channels | those of 2.2; plain channels 12 um at most | 19 of 19 items of the 4.0 floorplan check on these placed layouts, widest plain channel 8.53 um, its 12 probes failing as planned; frozen against the 2.2 top passed | signoff-clean-13, signoff-checks-13 |
| static IR drop | 1% lane, 2% top | lane 0.75%, top 0.70% (1.23%) | signoff-clean-13 |
| layers, DRC, LVS | as for 2.2 | DRC and LVS passed | signoff-clean-13 |
| grant latency, drain | 8 cycles, 280 cycles | grant latency 5 cycles as sign-off records it (the bench's 12 latency figures read 5 or 6), drain 275 cycles | signoff-clean-13 |
| scan chains, reset, lane gate, views, hand-off constraints, spare check | as specified | 10 of 10 chains; reset on RTL and netlist; lane gate 6 runs; views within 5 ps; hand-off constraints 8 cases within 0.1 ps; spares 6 per lane and 30 at the top; floorplan probes 12 of 12 fail as planned | checks-power-6, passed again in signoff-checks-13 |
| crossing split | each share closes | every group closes: the top's margin 23.1 ps at least (skip request), the lane's 2.6 ps (read words); the lane keeps 245 ps of the events, 280 ps of the read port and 160 ps of the FFT inputs, split on these layouts | split-power-1, signoff-checks-13 |

## Releases

| release | commit | configurations | state | records |
|---|---|---|---|---|
| 4.0 | none yet | `rxbuf_lane_power`, `rxbuf_power` | both pass sign-off on the layouts of 67e3988 in clean run signoff-clean-13 (8003e08); one own check fails as listed (signoff-checks-13, 0bd8f5e) | [Release 4.0: power recovery at the grade](runs/release_4_0_power.rst); [Vallenar-RXBUF specification](doc/plan.rst), "Release 4.0" |
| 3.0 | bbf4c7c | `rxbuf_lane_short`, `rxbuf_short` | signed off in clean run signoff-clean-8 | [Release 3.0: the stacked top for a 400 um slot](runs/release_3_0_short.rst); [Releases](doc/releases.rst), "Release 3.0" |
| 2.2 | fcbb189 | `rxbuf_metal`, with the 2.1 lane | signed off in clean run signoff-clean-5 (2ddb087) | [Release 2.2: grants_held by a metal-only change](runs/release_2_2_metal.rst); [Releases](doc/releases.rst), "Release 2.2" |
| 2.1 | 5501bc9 | `rxbuf_lane_spare`, `rxbuf_spare` | signed off in clean run signoff-clean-4 (a74a7b8) | [Release 2.1: spare groups for metal-only changes](runs/release_2_1_spare.rst); [Releases](doc/releases.rst), "Release 2.1" |
| 2.0 | 468ea32 | `rxbuf_lane_1200mhz`, `rxbuf_1200mhz` | signed off in clean run signoff-clean-2 (fb538ae) | [Release 2.0: the 1.2 GHz speed grade](runs/release_2_0_grade.rst); [Releases](doc/releases.rst), "Release 2.0" |
| 1.1 | 89691ee | `rxbuf_lane_eco`, `rxbuf_eco` | signed off on a clean checkout of 33256ee (lane-eco-signoff-1, top-eco-signoff-1) | [Release 1.1: register ring reach by ECO](runs/release_1_1_eco.rst); [Releases](doc/releases.rst), "Release 1.1" |
| 1.0 | 0303d40 | `rxbuf_lane`, `rxbuf` | signed off on a clean checkout of 327644e (lane-signoff-6, top-signoff-4) | [Closure at the locked outlines](runs/closure_at_outlines.rst); [Releases](doc/releases.rst), "Release 1.0" |

The run table (`runs/README.rst`) lists every run, and `runs/signoff.csv`
holds the recorded sign-off figures of every configuration.

## Open items and listed misses

Release 4.0 (runs in [Release 4.0: power recovery at the
grade](runs/release_4_0_power.rst)):
- Listed miss: every region's gate-to-leaf latency is longer than in
  release 2.2 but bank group 1's at SS (signoff-checks-13, region table of
  release 4.0 against release 2.2's):

  | region | SS (ps) | FF (ps) |
  |---|---|---|
  | lanes 0 to 3 | 144.5 to 144.6 (133.4) | 88.1 to 88.2 (80.2) |
  | bank group 0 | 166.3 (159.7) | 95.1 (89.3) |
  | bank group 1 | 155.9 (157.3), met | 93.8 (88.4) |
  | bank group 2 | 165.5 (155.0) | 97.6 (85.4) |
  | bank group 3 | 172.4 (162.3) | 97.6 (96.2) |

  Insertion (538.6 ps) and skew (69.8 ps) are met at SS and FF, and the
  regional enables keep 134.0 ps of setup slack at least (56.9 ps in 2.2).
  In the lane the regional gate drives seven loads across the lane, the
  large groups' local gates among them, where 2.2's drove two buffers
  beside it, and 1,167 of its 1,452 leaves lie more than 133.4 ps below it;
  at the top the latest leaf of every bank group lies on its write data
  gate's tree (lane-power-tree-look-1). Three changes of the lane's tree
  settings each made the lane's figure longer (lane-power-tree-probe-1 to
  -3). This miss is why `make signoff` ends with a failure.
- `make signoff` has not run from an empty build folder at 0bd8f5e: its own
  checks ran again at 0bd8f5e on the build of signoff-clean-13 (8003e08),
  whose sign-offs 0bd8f5e leaves as they were.
- The top's setup margin in sign-off is +13.8 ps, on the grant inputs, whose
  hold is now repaired with 30 ps in hand.
- The lane's setup margin in sign-off is +2.6 ps.
- The 4.0 lane's synthesis and layout flow read the grade's budgets, which
  give the lane more time on the events, the read port and the FFT inputs
  than its sign-off's shares (245, 280 and 160 ps). The routed lane meets
  the shares with 10.2 ps in hand at least, but a flow that read them
  placed the lane otherwise (split-power-1), so a new layout of the lane
  must read the shares and be judged by them.
- The top's FFT input paths pass 28 or 29 hold buffers each in release 4.0
  (24 in release 2.2), about 1,100 ps of the 2,984.1 ps that the top uses
  of them; they close with 802.9 ps to spare. Why the repair adds so many
  was not looked into.

- Pending in sign-off (`sram_power` in `signoff/pending`): the locked limits,
  the grade's included, add 3 mW to each SRAM on top of its Liberty power,
  so sign-off's power and IR take about 6 mW per SRAM where the requirements
  take 3 mW. IR passes with the doubled load, and the power figure reads
  high. No release bar is open.
- Listed miss: the lane bench's `end_order` test places no failure and
  completion in one cycle at 833.3 ps. Its 40 directed trials rest on the
  ratio of `fe_clk` to `core_clk`, and none lands at the grade's ratio at any
  seed. The grade's lane and the spare lane therefore run it at 941.2 ps,
  where 3 of 19 trials land, and run the gate test, which shared its run, in
  the `overflow` run at 833.3 ps. `make bench-misses` runs `end_order` at
  833.3 ps and passes only while the miss stands as listed. The test patch is
  locked.
- Listed miss: releases 1.0 to 2.2 miss hold in shift at the lanes'
  ring-node synchronizers, whose `ring_clk` pins those tops did not match to
  the lanes' `core_clk` pins. Flat timing in shift (`make shift-probe`, run
  shift-probe-1 at commit 354f286) gives -63.7 ps (1.0), -59.0 (1.1), -60.2
  (2.0), -60.1 (2.1) and -60.6 (2.2) at FF, and -10.9 to -21.4 ps at SS. The
  endpoints lie outside the scan chains, so by reasoning the shifted data do
  not pass through them, but hold at FF in both modes is not met there. The
  layouts stay as released, and their sign-off in shift cannot see these
  paths.
- Release 3.0's lane configuration signs off the 2.1 lane's own DEF, GDS and
  synthesis, so a `[frozen]` comparison with the 2.1 lane would hold the
  layout against itself and compare nothing. Sign-off refuses that start
  ("frozen.start is the final layout itself", again with sign-off 1.6d in run
  lane-short-frozen-2), which is correct, so the planned check of every item
  with nothing excepted cannot be made. `rxbuf_lane_short` keeps release
  2.1's comparison with the 2.0 lane (every item, `spare_*` excepted), and
  `make check-lane-short`, with its probe, checks that the lane's 3.0 run and
  its 2.1 run judged the same DEF, GDS and synthesis by the digests that both
  reports record.
- Release 3.0 brings each lane's three clock pins together for shift with two
  fixed `fe_clk` root stages and a 25 ps bias on `ring_clk`, both measured on
  one routed layout, because the placement estimate misses about 25 ps of
  `core_clk`'s arrival at the lane pins at FF. Flat timing of shift holds by
  4.3 ps at FF, and the top's own hold at FF is +1.8 ps in sign-off. A
  re-layout of 3.0 must time shift flat at SS and FF, check the arrivals at
  the lanes' three clock pins, and derive the bias and the root stages again
  from the built `core_clk` tree.
- CI holds the 3.0 top only on its synthesized netlist, so the paths into and
  out of the lanes are not timed there, and the 3.0 floorplan check runs in
  `make signoff` alone.
- The spare cover's group count moved between layouts (30, 27 and 32 groups
  for reaches of 22.5 and 21 um), so a top laid out again may need its cover
  reach changed to stay within 28 to 36 groups.

The other known weaknesses of releases 1.0 to 3.0, of the checks and of the
specification are listed in [Releases](doc/releases.rst), "Release 3.0".

## Building, testing and signing off

Synthesis, the router, the simulator and equivalence run on installed tools,
which [Tools](tools/README.rst) lists with their versions, OpenROAD and
KLayout beside them, and the step that each runs. The project also needs the
`signoff` command, which is its sign-off. Only `SIGNOFF PASS` from it counts
as signed off. Build results go to `build/`.

| command | what it does |
|---|---|
| `make test` | CI's checks: bench, coverage and mutants of the 1.0 and 1.1 configurations, the 2.2 bench with the extra `grants_held` seeds and their probe, the 4.0 bench of both levels with the local gate edges and the top built with 6 REs per cycle, the 1.0 and 4.0 lanes through placement and proven equal to the RTL, early sign-off of both levels and of the 3.0 and 4.0 tops, the floorplan check and the lane gate check |
| `.ci/run` | what CI runs: installs what the checks use where it is missing, then `make test` (741 s on a fresh clone of 0bd8f5e with an empty HOME and build folder, beside signoff-checks-13, run ci-4.0-9; 716 s at release 3.0, run ci-3.0-3; the aim is 20 minutes). The CI run of b619c79 failed at the 4.0 top's bench compiles with 1.6 GB free on the disk (ci-4.0-4), so leave several GB free |
| `make layout-LEVEL`, `make signoff-LEVEL` | one configuration to GDS, and its sign-off (`make signoff-rxbuf_short`) |
| `make signoff` | the sign-off of all thirteen configurations, then the own checks of the seven releases, each release's reports first; a failing run ends with the failed rules and the checks' FAIL lines, and `build/signoff_checks.log` keeps the checks' output; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (7,288 s with `-j2` on 15 cores from an empty build folder, run signoff-clean-13, the machine's memory peaking at 40.7 GB of 47; the own checks alone 748 s, run signoff-checks-13) |
| `make reports`, `make RELEASE=3.0 reports` | flat timing, the clock-region table and the layout shares of one release, in the build folder |
| `make region-table-doc REPORT_SOURCE='RUN (commit C)'` | writes release 1.0's region table into `doc/region_table.rst`, naming the run; it stops without `REPORT_SOURCE`, and no other rule writes the page |
| `make handoff` | release 3.0's GDS, LEF, Liberty, netlist, SPEF and stand-alone constraints of both levels, with a manifest, in `build/handoff_3.0/` |
| `make handoff-3.0` | release 3.0's hand-off; `make handoff` gathers it too until release 4.0's hand-off rules exist |
| `make handoff-2.2`, `-2.1`, `-2.0`, `-1.1`, `-1.0` | the earlier releases' hand-off |
| `make r40-source` | the 4.0 source in `build/r40/source` |
| `make layout-rxbuf_power`, `make signoff-rxbuf_lane_power signoff-rxbuf_power` | release 4.0's layouts of both levels with their spare stages, and their sign-off |
| `make check-local-gates`, `make check-expand-6`, `make check-floorplan-rxbuf_power check-floorplan-probe-rxbuf_power`, `make power-paths`, `make power-pictures` | release 4.0's local gate edges, the top's bench with `EXPAND_RES_PER_CYCLE` at 6 (grant latency and the model comparison), floorplan check with its twelve probes, path classes at placement and global route, and pictures of the local gates |
| `make shift-probe` | flat timing in shift of releases 1.0 to 2.2, outside `make signoff`; it fails while they miss hold in shift |

The commands of each release's own checks and probes are in
[Releases](doc/releases.rst), "Commands at release 3.0".
