# Rigaudon-TBU

Rigaudon-TBU is the tile binning and depth-sort unit of an XR
Gaussian-splatting render SoC. A shared top converts each projected
Gaussian's depth to an 18-bit key, turns its extents into a tile rectangle,
tests every 16x16-pixel tile of the rectangle against the Gaussian's ellipse
and sends up to two 64-bit key pairs a cycle to eight sort slices. Each
slice owns an interleaved eighth of the tiles, radix-sorts up to 1,024 pairs
a batch on a 30-bit key (local tile, then depth) in eight 256x64 SRAMs, and
drains them in tile order to one rasterizer tile engine. Configuration uses
an 8-bit daisy-chained ring on its own clock. The block is built in ASAP7 at
1.1 GHz, with its own OpenROAD stages under make.

![Routed slice](runs/tbu_slice_routed.png)

The picture is the routed slice (run 14 of the runs table; run 15 was
routed again from the power grid with spaced supply cuts): the eight SRAMs
in two columns with their pins facing the logic between them, clock trunks
drawn over the cells. The routed top of run 20, which still has router
markers, is in `runs/tbu_top_routed.png`, the top after global route in
`runs/tbu_top_global_route.png` and the placed top in
`runs/tbu_top_placed.png`.

## Targets and results

Figures come from the runs named in `runs/runs.rst` (run number and
commit) and from the sign-off command's reports of the whole runs of the
slice (run 16) and the top (run 18, on the run 17 layout), and of the
top's runs 19 and 20, which left DRC and the RTL checks out (run 19 the
bench too).
Timing is at SS (0.63 V, 100 C) with 5% OCV and the 27 ps setup
uncertainty, hold at FF. Figures of the top rest on the slice's abstract
and on the SRAM's typical-only view, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 1.1 GHz | slice: setup +16.1 ps, hold +2.1 ps at FF (sign-off); top, routed with markers and repaired after routing: setup -124.3 ps, tile-engine outputs -165.6 ps, hold -6.2 ps at SS and -19.0 ps at FF (sign-off, miss; run 19 before the repair stage: -190.2, -149.0, -39.3 and -39.1 ps) | 16, 20 |
| batch of 8,192 evenly spread pairs | at most 8,500 cycles | 7,901 (sign-off's `bench_batch_cycles`) | 14 |
| latency, accepted Gaussian to first pair in a slice SRAM | at most 16 cycles | 15 for every Gaussian of the latency test, including means off each edge and corner | latency test, `ae0962b` |
| slice size | about 25,000 cells | 23,488 at synthesis, 26,901 placed and routed | 14 |
| top's own size | about 17,000 cells | 41,936 at synthesis (RTL at freeze) | `d31ac82` |
| slice utilization and aspect | 52%, at most 2:1 | 52.1% placed, 55.5% routed (miss: clock tree and hold buffers), 95.04 x 190.08 um | 14 |
| top outline and channels | near square, channels at most 12 um | 421.63 x 438.75 um (1.041:1), channels 11.52 to 12.00 um | 12 |
| scan chains | at most 1,000 flops | slice 6 of 733 to 734; top 8 of 944 to 945 on `clk` and 1 of 114 on `ring_clk` | 14, 12 |
| SLVT share | at most 35% | 0% (LVT only) | own check on the RTL at freeze |
| static IR drop | 3% in all, 1.5% a level | slice 0.50% on VDD and 0.47% on VSS, top 0.94% and 0.86% (sign-off, runs 17 and 19 alike; not measured on run 20, whose final netlist fails the workload); both levels 1.44% and 1.33% (own sum) | 16, 17, 19 |
| core skew across the hierarchy | at most 100 ps | flat timing of the routed top with both slices: 142.0 ps at SS, 124.2 ps at FF (miss, from the top's earliest registers to the slices' SRAMs; run 19: 149.0 and 129.4 ps); slice's own skew 54 ps | 20, 14 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with listed exclusions | `3b28c1f` |
| hold at FF, DRC, LVS, routing | clean | slice: hold +2.1 ps, routing, LVS and DRC clean, SIGNOFF PASS (run 16; run 14 had 1,554 V5 spacing markers in the supply cuts, since fixed); top: the route stage's two passes and the repair stage's three left 4,254 markers, sign-off's routing check finds 3,965 violations and LVS 187 shorts (run 20; run 19: 4,449 markers, 22,507 routing violations, 177 shorts; one pass in run 17: 75,039, 97,018 and 1,081), DRC failed 21 of 24 judged items on the run 17 GDS and was not run on later GDS (miss) | 16, 18, 19, 20 |

## Status

Signed off: the slice (`tbu_slice`), SIGNOFF PASS in run 16 (commit
`4be2de4`, the run 15 layout). The top is not signed off. Its whole
sign-off runs (run 17, commit `2652a08`, and run 18 with `--record`)
gave SIGNOFF FAIL: routing, DRC, LVS, slack, clocks and electrical fail on
a layout that still has router markers. Run 19 (commit `23fba07`) routes
the top in two passes and leaves 4,449 markers instead of 75,039. Run 20
(commit `b9c7682`, runs/014_top_eco.rst) builds the top again with the
slice abstract's M6 strips at a minimum design rule width and a new
post-route repair stage (setup by sizing, slew buffers, hold), which took
setup from -202.9 to -150.9 ps, hold from -38.6 to -10.6 ps and the pins
over the slew limit from 135 to 90 on the stage's own extracted figures
(sign-off then reads setup -124.3 ps at SS and hold -19.0 ps at FF). That stage also broke one
connection (a driver taken for a load by its slew split): sign-off's
structure and equivalence checks fail on it and the workload fails on
the final netlist, so power and IR were not measured. The split is fixed
and the stage now stops on any net without exactly one driver, but the
top was not routed again. Run 20's sign-off left out DRC, coverage,
mutants, gate-level simulation and the RTL comparison.

RTL freeze is declared at commit `d31ac82` (see the specification's "RTL
freeze" section). A later RTL change needs a reason from a report, a review
or a failing test.

Closed:

* the specification, interface notes and review table (`doc/`), with the
  second review's four cases (R11 to R14): cases 1 and 2 already held,
  cases 3 (anchor tile for means off screen) and 4 (applied configuration
  copy) were fixed in the RTL, each with a directed test;
* the Python reference model and the full RTL at full size, frozen;
* the self-checking testbench with twelve runs at both levels, the latency
  test and the held-word check; coverage 100% of lines and branches at both
  levels, now in CI; the top's mutant check catches every drawn mutant, and
  the slice's catches all but one after a read-once check in the SRAM model
  and a sort-time bound in the workload run. The last one
  (`tbu_slice_scatter.sv:279`) is proved unobservable by k-induction in
  `make formal` (in CI), since the sequencer never reads `writes_idle`
  where the dropped term matters;
* the slice from RTL to routed GDS, views (LEF, and Liberty per corner in
  a session each) and whole `signoff run`s: run 14 failed on 1,554 V5
  spacing markers in the supply cuts and four unread key bits; run 15
  (commit `cc8a79f`, the cuts spaced and the bits allowed) passed every
  check it judged, its only failing item being a stale pending row, and
  run 16 on the same layout, with the row removed, gave SIGNOFF PASS;
* the top's power grid (IR estimate 1.29% against 1.5%), its register slices
  held by the east pins, its own clock tree with an H-tree to the slices,
  and global routing with no overflow (run 12);
* the top through detailed routing, fill, GDS, its views (LEF with the
  reserved M7 tracks and the keep-out, Liberty per corner) and whole
  `signoff run`s (runs 17 and 18), then routed again in two passes with
  hold repaired at global route and a leaf buffer over each slice clock pin
  (run 19, runs/013_top_route_passes.rst), and with a post-route repair
  stage (run 20, runs/014_top_eco.rst). Both abstracts give their
  obstruction strips between open tracks the minimum width as design rule
  width, which every shape of that layer inside them has (their stages
  stop otherwise). Its scan chains shift on the
  routed database, no signal wire lies on a reserved M7 track, and its
  clock-domain crossings are listed and pass (the slices' scan inputs and
  the ring chain's scan output are taken by sign-off on their stated
  reasons, not verified);

Open (each listed in `signoff/pending` with its figure):

* the slice's hold at FF (+2.1 ps) is below the 4 to 6 ps that flat
  timing can lose inside a block;
* the top's layout of run 20 has one connection broken by the post-route
  stage (fixed in the stage, not yet run again), which fails sign-off's
  structure and equivalence checks and the workload for power and IR;
* the top's routing: 4,254 markers after the route stage's two passes
  and the repair stage's three (run 20; 4,449 in run 19), mostly M2 to M4
  outside the slices; sign-off's routing check finds 3,965 violations
  (22,507 on run 19, most of them M6 spacing to the slices' M6 strips,
  which the slice abstract now gives a minimum design rule width) and its
  LVS 187 shorts (VDD to VSS among them). DRC was not run on the run 19
  and run 20 GDS;
* the top's timing on run 20: setup -124.3 ps at SS (te_ready into the
  held te_data registers, te_valid to the skid registers), tile-engine
  outputs -165.6 ps (slice te_data wired straight across the die to the
  ports), hold -19.0 ps at FF (te_ready into the slices), and 90 pins
  over the slew limit on nets that cross the slices, where no buffer can
  stand;
* the top's own clock tree spreads (port registers up to 88 ps from the
  mean against 45 ps, run 20), and flat timing across both levels reads 142 ps of
  skew at SS against 100 ps;
* the slice's routed utilization (55.5%) is over the 52% +- 3% target;
* DFM compliance of the top fails on 772 um of clock trunk wire off
  M6-M7 (run 20);
* `make signoff` and `make handoff` are written (`flow/signoff.mk`) but have
  not been run end to end from a clean checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification with floorplan and clocking (`plan.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file, SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | Python reference model and its unit tests |
| `tb/`, `tests/` | self-checking testbench, case files and their generator, latency test, bad-input tests of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, DFM rule script, floorplan, power grid, placement, scan and clock-tree stages, target checks |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | sign-off configuration of each level with the specification's limits, and the pending list |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys (`sby`, with ABC and Yices),
KLayout, Python 3 and GNU make, and the ASAP7 platform as installed under
`$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `bash tests/ci.sh` | the test command: model tests, case files, lock, the writes_idle proof, bench, mutants and coverage of both levels, latency, the held-word check, the slice flow through global placement with its checks, early sign-off of both levels |
| `make gds-slice abstract-slice THREADS=8` | slice to routed GDS and its views for the top |
| `make gds-top abstract-top THREADS=8` | top to routed GDS and its views, on the routed slice's views |
| `make signoff THREADS=8` | both levels from a clean checkout to GDS, `signoff run` at each level (fails unless SIGNOFF PASS), the target checks on the final databases and the project's own checks |
| `make handoff THREADS=8` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make checks` | the project's own checks |
| `make formal` | the proof that the slice's `writes_idle` mutant is unobservable, its covers, and its failure on a spoiled copy |
| `python3 tests/gen_cases.py` | rewrites the bench's case files from the model |
