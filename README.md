# Vallenar-RXBUF

Vallenar-RXBUF is the PDSCH capture buffer of one 100 MHz carrier of a 5G
handset modem, in ASAP7 at 1.0625 GHz. Four hardened antenna lanes take
resource elements from the FFT on `fe_clk`, compress each PRB to 9-bit block
floating point and keep the last three captured symbols of every antenna in
sixteen 256 x 256 SRAMs. A slot calendar at the top takes decoded grants,
decides per symbol whether to capture, read back or skip, stops the core clock
of idle lanes and bank groups behind regional gates, and plays granted PRBs
back on a 1,536-bit port at one PRB per core cycle on all four antennas.

![Placed top: four lanes above four bank groups of facing SRAM pairs](doc/rxbuf_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock trees, routing, GDS and the full sign-off come next.

## Targets and measured results

All figures below come from commit 8c73800 unless the run says otherwise; the
runs are described in `runs/README.rst`. Placement figures use ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 941.2 ps period | top +84.3 ps, lane +54.5 ps at placement | top-place-12, lane-place-2 |
| hold at FF | 8 ps uncertainty | not measured (no clock tree yet) | - |
| clock insertion, skew (core_clk, fe_clk) | 595 ps, 100 ps | core_clk taps estimated at 417 ps late, matched within 0.6 ps; trees not built | top-place-12 |
| grant to first PRB | 8 cycles | 6 at most, 5 nominal | bench on commit 79090da |
| 273-PRB drain on four antennas | 280 cycles | 275 | bench workload on commit 79090da |
| core_clk flops behind a regional gate | 85% | 87.2% (synthesis counts) | gating share, commit 10c0ab2 |
| outline | about 5:1 | 740.0 x 139.3 um (5.3:1) | top-place-12 |
| utilization, top / lane | 52% / 58% routed | 51.5% / 51.6% at placement | top-place-12, lane-place-2 |
| plain channels | 12 um | 8.4 and 8.5 um, blocked | top-place-12 |
| layers | lanes M1-M5, top M1-M7, M8-M9 power | as set, held by the floorplan check | top-place-12, lane-place-2 |
| static IR drop | 3% per rail (1% lane, 2% top) | not measured | - |
| SLVT share | 28% of cells | top 5.5%, lane 0.2% at placement | top-place-12, lane-place-2 |
| cells | 26,000 per lane, 17,000 top (estimates) | lane 8,235, top 9,818 at synthesis | commit 8c73800 |

## Closed and open

Closed: the specification and interface (`doc/`), the review table, the
ordering models (`make model`), the RTL of both levels, the testbench (twelve
runs, 97.6% line and 96.0% branch coverage on the RTL of commit 09ff526), constraints for both modes at
both levels, synthesis with the placed lane netlist proven equal to the RTL,
floorplan, power grid, scan swap and stitching, placement of both levels with
setup met, the core_clk trunk placed by script, and the CI checks.

Open:
- clock trees, routing, GDS, the lane's final views and the full sign-off at
  both levels; hold, insertion and skew, IR drop and DRC are not measured;
- the per-region table, flat timing, the scan shift and four-state
  simulations, and the routed utilization and gating measurements;
- the mutant check: 22 of 30 mutants caught over all modules (limit 26) and
  16 of 20 in control logic, on commit after 8c73800 (see `signoff/pending`);
- a suspected calendar corner case: a parked stream that starts in the cycle a
  new, not yet complete grant is taken, and follows straight on from a
  single-PRB symbol, may skip the new grant's first symbol; no test shows it
  yet;
- the locked planned sizes (`cells`) are twice the requirement's estimates
  (`signoff/pending`, row `cells_limit`).

## Using the repository

The tools are listed in `tools/README.rst`, which also says which tool runs
each step: a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker, OpenROAD and KLayout, and the installed `signoff`
command, which is this project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and mutants; the lane through placement with its checks; the placed lane proven equal to the RTL; early sign-off of both levels; the floorplan check |
| `make synth LEVEL=rxbuf_lane` | synthesis of one level |
| `make place-rxbuf_lane`, `make place-rxbuf` | floorplan to detailed placement |
| `make model` | the ordering models (needs the `rumur` package) |
| `make sim TEST=workload` | one bench run in the simulator |

CI runs `.ci/run`, which calls `make test`. Build results go to `build/`.
