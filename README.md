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

![Routed top](runs/tbu_top_routed.png)

The routed top of run 46 (repair stage at commit `3fe55a0` on run 44's
routed top, 34 router markers left): the eight
slices in blue, the top's logic band along the north edge, the register
slices in the channel west of the east column, the keep-out in pink and
the clock wires in light blue. The picture is drawn by `flow/common/picture.py`. The routed slice is in
`runs/tbu_slice_routed.png`, and the top of run 21 after its clock tree,
with the register slices of all eight ports and the repeaters of the
crossing nets, in `runs/tbu_top_cts.png`.

## Targets and results

Each figure names its run (`runs/runs.rst`) and commit. Timing is at SS
(0.63 V, 100 C) with 5% OCV and the 27 ps setup uncertainty, hold at FF.
Figures of the top rest on the slice's abstract and on the SRAM's
typical-only view, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS | 1.1 GHz | top of run 46, repair stage at `3fe55a0` on run 44's routed top: output setup -6.5 ps (proj_ready), setup -1.0 ps (proj_data[19] to port_data[19]), hold +1.5 ps at FF, shift mode met (sign-off, miss); top of run 45 (`make signoff` at `e4448ee`): setup -19.1 ps (te_ready to te_data), output setup -15.0 ps, hold +1.5 ps at FF (sign-off, miss); top of run 44, on the ring crossing change, routed, repaired and signed off: setup -18.0 ps (te_ready to te_data), output setup -17.6 ps (proj_ready), hold -13.7 ps at FF and -36.9 ps in shift mode (sign-off, miss); slice: setup +19.3 ps, hold +3.1 ps at FF (run 44, SIGNOFF PASS), setup +16.4 ps, hold +2.5 ps at FF (sign-off, SIGNOFF PASS, runs 43 and 35, as run 29; runs 31 and 33: +19.3 and +3.1 ps); top of run 43, routed, repaired and signed off: setup -9.2 ps (te_ready to te_data), hold -31.5 ps in shift mode (scan_in[56]) (sign-off, miss); top of run 36 after its route stage: setup +16.4 ps, hold -36.5 ps at FF on the held te_data registers, before the repair stage after routing (the stage's own estimate on extracted parasitics, not sign-off); top of run 33 after its route stage: setup met (worst 0.0 ps), hold -57.5 ps on scan_in paths, before the repair stage after routing (the stage's own estimate on extracted parasitics, not sign-off); top, routed with markers and repaired after routing: setup -124.3 ps, tile-engine outputs -165.6 ps, hold -19.0 ps at FF (sign-off, miss); top of run 25 at the end of its global-route stage: setup -26.0 ps (TNS -184 ps), hold -16.2 ps at FF (the stage's own estimate, not sign-off; run 23: -32.0 and -10.9 ps, run 21: -663.6 and -66.1 ps) | 46, `3fe55a0`; 45, `e4448ee`; 44, `9ebb80d` and `dc773ec`; 43 and 35, `6b508e6` and `d07ceaa`; 36, `982a524`; 31, `9e9e7e2`; 33, `a2db691`; 29, `5dd628f`; 20, `b9c7682`; 25, `79b09c5` |
| batch of 8,192 evenly spread pairs | at most 8,500 cycles | 7,902 (sign-off's `bench_batch_cycles`; 7,901 before the register slices on every port) | bench, `7aaccf9` |
| latency, accepted Gaussian to first pair in a slice SRAM | at most 16 cycles | 15 for every Gaussian of the latency test, including means off each edge and corner | latency test, `ae0962b` |
| slice size | about 25,000 cells | 23,488 at synthesis, 26,901 placed and routed | 14, `3ce56d9` |
| top's own size | about 17,000 cells | 43,669 at synthesis with the register slices on every port (41,936 at freeze) | 21, `05ecd26` |
| slice utilization and aspect | 52%, at most 2:1 | 52.1% placed, 55.5% routed (miss: clock tree and hold buffers), 95.04 x 190.08 um | 14, `3ce56d9` |
| die area (locked goal) | slice at most 18,066 um2, top at most 185,000 um2 | slice 18,065.20 um2; top 184,991.04 um2 (421.632 x 438.75 um, band frozen at 31.614 um, 46.7% of it and its channel taken after growth) | 21, `05ecd26` |
| top outline and channels | near square, channels at most 12 um | 1.041:1, channels 11.52 to 12.00 um | 21, `05ecd26` |
| scan chains | at most 1,000 flops | slice 6 of 733 to 734; top 8 of 993 to 994 on `clk` and 1 of 114 on `ring_clk` | 14, `3ce56d9`; 21, `05ecd26` |
| SLVT share | at most 35% | 0% (LVT only) | own check on the RTL at freeze, `d31ac82` |
| static IR drop | 3% in all, 1.5% a level | slice 0.50% on VDD and 0.47% on VSS (sign-off); top 0.94% on VDD and 0.86% on VSS (sign-off, run 44, as runs 17 and 19) | 22, `a414d6a`; 44, `dc773ec` |
| core skew across the hierarchy | at most 100 ps | flat timing of run 45's routed top with both slices: 113.9 ps at SS (miss), 93.7 ps at FF; run 20: 142.0 ps at SS, 124.2 ps at FF (miss); run 25 on global routes (tree in two parts, long leaves cut): the top's registers 613 to 674 ps at SS (run 23: 535 to 693 ps), registers named after a port within -13.4/+28.7 ps of the mean, no clock pin over 60 ps of slew, slices' registers -25.9 ps (SS) and -3.7 ps (FF) from the top's mean | 45, `e4448ee`; 20, `b9c7682`; 25, `79b09c5` |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with listed exclusions | CI, `db6a21f` |
| hold at FF, DRC, LVS, routing | clean | slice: hold +2.5 ps, routing, LVS and DRC clean (SIGNOFF PASS); top: runs 45 and 46 (sign-off): DRC, routing and LVS pass, hold +1.5 ps at FF, 34 router markers left by the repair stage; run 44 (sign-off): routing and LVS pass, DRC 318 M7.S.2 and 9 V7.M7.EN.1 markers at run 43's places (miss), 34 router markers left by the repair stage; run 43 (sign-off): routing and LVS pass, DRC 318 M7.S.2 and 9 V7.M7.EN.1 markers (miss), 388 router markers left by the repair stage; run 20: 4,254 router markers, sign-off's routing check 3,965 violations, LVS 187 shorts (miss), DRC not run since run 18; run 24 after its route stage (two passes, no repair): 9,262 router markers; run 28 (the track-by-track slice abstract, two passes, no repair): 4,166; run 31 (band grid on the M3 tracks, crossing rows mended, two passes, no repair): 2,897; run 33 (the same, twenty passes, no repair): 28, all M6 shorts over slices 2 and 6; run 36 (crossing runs pushed apart, no repair yet): 0 after eight passes | 22, `a414d6a`; 45, `e4448ee`; 46, `3fe55a0`; 44, `dc773ec`; 43, `6b508e6`; 20, `b9c7682`; 24, `58c4200`; 28, `5dd628f`; 31, `9e9e7e2`; 33, `a2db691`; 36, `982a524` |
| CI time | about 20 minutes | 14 min 41 s for `bash .ci/run` on a fresh clone with an empty HOME, 13 passed and 0 failed (54 min before); the slice's bench, coverage and mutants set it (881 s); 18 min 45 s on `0dfd96b`, 13 passed and 0 failed, with a top route on 8 threads beside it; 13 min 47 s on `fdd4a2c` and 13 min 24 s on `0fd5898`, 13 passed and 0 failed, each with a top route on 8 threads beside it; 11 min 40 s on `d7316be`, 13 passed and 0 failed, with the top's repair stage on 8 threads beside it; 12 min 32 s on `975035c` on a new machine, 13 passed and 0 failed; 11 min 27 s on `9ebb80d`, 13 passed and 0 failed, with the top's route stage on 8 threads beside it; 12 min 59 s on `e4260f6`, 13 passed and 0 failed, on an idle machine | CI, `db6a21f`; `0dfd96b`; `fdd4a2c`; `0fd5898`; `d7316be`; `975035c`; `9ebb80d`; `e4260f6` |
## Status

Signed off: the slice (`tbu_slice`), SIGNOFF PASS in run 44 (`make
signoff` at commit `9ebb80d` from an empty build folder, 29 checks
passed, setup +19.3 ps, hold +3.1 ps at FF) and again in run 45 on the
same slice (`e4448ee`), as in runs 43, 35, 33, 31, 29, 22 and 16 before.
The slice still fails the project's own DFM check (9.20 um of trunk wire
off M5-M6 in run 45, 8.02 um in run 35;
runs 39 to 42 in `runs/026_slice_trunk_layers.rst` cut it to 0.42 um in
scratch, not landed).

The top is not signed off. Its RTL changed after run 43: the ring
crossing's core reset now keeps the acknowledge until the request has
fallen and holds `DROP` clear until the slices' status flops have reset
(specification, "RTL freeze"; bench tests `second_apply` and
`drop_pulse`, which fail on the earlier RTL). Run 44
(`runs/028_top_ring_crossing_run44.rst`) built it from an empty build
folder. Runs 45 and 46 (`runs/029_top_port_references_runs45_46.rst`)
redo its repair stage and everything after it:

* The flow picked each port budget's reference register when it read the
  constraints, before any parasitics and against both corners, while
  sign-off picks it on extracted wires one corner at a time; the repair
  stage now sets the budgets again from sign-off's registers after reading
  its SPEF (`flow/top/port_references.tcl`), and gives the ring chain's
  scan input the shift mode's budget. Its hold repair then saw and mended
  the misses that run 44's sign-off found (te_ready at FF, `scan_in[56]`
  in shift mode).
* The supply grid put V7 cuts past the ends of M7 wires (519 vias); the
  repair stage takes them out and puts single cuts back
  (`flow/top/grid_ends.tcl`). DRC passes.
* Run 46 (`3fe55a0`, the current flow) also buffers wires of over 35 ps on
  failing setup paths and slow data pins of failing endpoints.

Run 45 is `make signoff` at `e4448ee` on run 44's build folder (slice
SIGNOFF PASS again). Run 46 ran the top's repair stage, fill, GDS, views
and sign-off at `3fe55a0` in a second build folder copied from run 44's
stages up to the route stage, with no sign-off run of the slice there, so
its `levels` check failed and its power left out the slices (run 45:
451.58 mW); the project's own checks were not run on it. At run 46's
sign-off, hold (FF, and shift mode), DRC, routing, LVS, clocks,
equivalence, the gate-level bench, crossings and IR pass. It fails on:

* slack: output setup -6.5 ps at SS on `proj_ready`, from the core reset
  synchronizer that synthesis merges with the tile-engine one and that
  sits in the east channel, across the top to the west edge; setup -1.0
  ps at SS on `proj_data[19]` to `port_data[19]` (2 endpoints). Run 45:
  -19.1 ps (`te_ready[1]` to `te_data[81]`, 32 endpoints) and -15.0 ps at
  `proj_ready`;
* electrical: 1 pin at 372 ps against 0.32 ns, the input of a slew buffer
  that the repair stage put beside its one load, 124 um from the driver,
  so the wire stays in front of it;
* record: the recorded figures are still run 20's.

Two resizer faults stopped run 44's tree stage (pin swaps and gate clones
ignore the crossing segments' `dont_touch`, ODB-0372 and ODB-0373), so the
top's setup repairs now leave both out. Synthesis merges the tile-engine
ports' reset synchronizer into the core's and holds it in the east
channel, which put 129 ps of wire on `rst_sync_n` into the band (global
route: -95.5 ps); the repair stage now buffers such wires on failing
paths, and the merge itself is open. Of the project's own checks after
run 45's sign-off, scan shift (68), four-state (14), SLVT share and IR sum
pass; flat timing (setup -20.9 ps at SS, hold -1.6 ps at FF, skew 113.9 ps
at SS), DFM (trunk wire off the trunk layers) and the slice's target
check (utilization 55.5%) fail.

Run 21 (`runs/015_top_crossings.rst`) rebuilt the top with a register
slice on every tile-engine port (RTL change after the freeze, commits
`4798ec5` and `7aaccf9`, in the specification's "RTL freeze" section) and a
repeater in the channel in front of every slice that a net crosses
(`flow/top/crossings.py`, 1,376 repeaters, the longest segment 204.5 um).
Its global router then took 280 of those segments round the east slices,
and the stage ended at -663.6 ps.

Run 23 (`runs/017_top_channel_edges_trunks.rst`) found and fixed the
causes in the global-route stage, and brought it to -32.0 ps of setup and
-10.9 ps of hold on its own estimate:

* the channels' M6 straps end 1.2 um short of every slice edge, since they
  left the tile on a slice's west edge no horizontal capacity;
* the slices' M6 supply bundles and the top's vias onto them are kept out
  of the global router's view, which took them as blockages of whole rows
  over the slices (no segment goes round a slice now);
* the 157 of 276 clock trunk nets that the global router brings back off
  M6-M7 after its congestion passes get a comb on M6-M7 that replaces
  their routes and guides (`flow/common/trunk_routes.tcl`);
* the tree stage's hold repair keeps off paths within its setup margin.

Its detailed route was started and stopped unfinished.

Runs 24 and 25 (`runs/018_top_clock_columns.rst`) rebuilt the top's clock
tree on run 23's placement. One tree over the band and the register
slices' column had put its root over the slices in the middle of the die,
and registers side by side in the band came one or two buffers apart. The
column now gets a tree of its own, balanced to the band's at its root, and
long leaves are cut into runs on copies of their leaf buffer. At the end
of run 25's global-route stage the top's registers arrive from 613 to 674
ps at SS (run 23: 535 to 693 ps), the registers named after a port stand
within -13.4/+28.7 ps of the mean (258 over 45.5 ps before) and no clock
pin is over 60 ps of slew (84 in run 24). Run 24 was routed in detail (two
passes, 3 hours 42 minutes): setup -15.5 ps and hold -73.3 ps on the route
stage's extracted estimate, before any repair, and 9,262 router markers,
5,190 of them over the slices at the router's window edges on crossing
nets. The repair stage after routing, GDS and sign-off were not run on
it.

Runs 27 and 28 (`runs/019_top_slice_tracks.rst`) found why the route
stage's first pass left about 220,000 markers and took two hours. The
router's track assignment puts a via cost along the border of any block
obstruction wider than two tracks; the slice abstract's M6 strips, four
tracks high at the minimum spacing from each reserved wire, spread it
over every reserved track, so the wires that cross a slice were assigned
to obstructed tracks and each routing window stepped them back at its
edges. The slice's abstract now obstructs M6 one track at a time (and the
top's abstract for the SoC M7 likewise), and the global-route stage
spreads the crossing runs by the reserved tracks of each tile row
(`flow/top/crossing_rows.tcl`). On run 25's global routes the first pass
then leaves 25,136 markers in 1 hour 23 minutes (run 24: 221,876 in 2
hours 6 minutes), and the route stage ends with 4,166 markers after 2 hours 41 minutes of
routing (run 24: 9,262 after 3 hours 42 minutes), 219 of them over the
slices (run 24: 5,190). On the stage's own extracted estimate, before any
repair, run 28 reads setup -8.7 ps and hold -70.1 ps (scan shift inputs,
which the repair stage mends). What is left is
mostly the band's M2 end-of-line and M3 spacing to the supply grid's via
stacks. Run 28 ran by hand with the stage's commands on a database built
on the strip abstract, its slices swapped to the new one; no top has been
built on it by make.

Run 30 (`runs/020_top_eco_run30.rst`) took run 28's routed top through
the repair stage after routing, by hand at 8 threads with the stage's
command at commit `8a46e2d`: hold -70.1 -> -6.1 ps and setup -8.7 ->
-9.8 ps on the stage's own extracted estimate, 11 slew or capacitance
violations (70 before), and 3,927 router markers after three more passes
(3 hours 14 minutes of routing; 2,511 in the band, 1,184 in the channels,
220 over the slices). The band's markers do not burn down with more
passes; their M3 spacing markers sit beside the M2-M5 via stacks of the
band's M5 straps (every 1.35 um), which is the next cause to change. Run
30 was not filled, written to GDS or signed off.

Run 31 (`runs/021_top_band_grid_rows.rst`) is `make signoff` at commit
`9e9e7e2`, stopped in the top's repair stage after routing when the
session's landing time came. It carries three fixes to the top's stages:
the M5 straps now sit on the M3 tracks (pitch 1.296 um), so each via
stack to the rails takes three M3 tracks at the minimum spacing instead of
five at 15 nm; the crossing rows count the slice's reserved tracks
correctly on the track-by-track abstract (since run 28 they had counted
2,375 tracks for 594 and moved no run); and the trunk combs stack at every
tile where the router met a wide pin. The slice signed off again (SIGNOFF
PASS, setup +19.3 ps, hold +3.1 ps). The top's route stage left 2,897
markers after 1 hour 18 minutes of routing (run 28: 4,166 after 2 hours
41 minutes), 1,723 in the band (M3 spacing 982 -> 135), and meets setup
on its own estimate (hold -58.3 ps on scan inputs, for the repair stage).
Most of what is left in the band is M2 end-of-line keep-out between two
inputs of one complex cell (OA33x2, AO222x2), which the slice's own route
stage clears in its later passes; the top's stage stops after the two
sweeping passes. Run 32, the same route stage by hand with twenty
passes, had 81 markers left after six (1 hour 41 minutes of routing;
137 after four), so the route stage now runs to twenty passes.

Run 33 (`runs/022_top_route_twenty_passes.rst`) is `make signoff`
started at commit `a2db691` on run 31's build folder (the slice and the
top up to global route unchanged and kept). The slice signed off again.
The top's route stage with twenty passes leaves 28 markers after 3 hours
2 minutes of routing (87 after five passes, 47 after nine): the band and
channels are clean, and all 28 are M6 shorts over slices 2 and 6 between
crossing nets, in tile rows that the crossing-rows step fills to their
reserved tracks. On the stage's own estimate setup is met and hold is
-57.5 ps, all on `scan_in` paths: the functional SDC counted `scan_in`
from the clock's source, so the flow had put 270 to 630 ps of hold cells
on each chain input, whose delay moved by up to 111 ps once routed. It now
counts from the mean clock arrival, as in the shift mode (commit
`d25ce2c`); run 34, the top to global route on it, has no hold cell on
those paths. The repair stage after routing stopped with the router's
DRT-1231 (no access point) on a scan flop's `SE` pin that no edit
touched; it now locks unchanged cells for the legalizer and, on that
error, destroys the named net's wire and routes again. By hand on run
33's routed top it then stopped on a second untouched `scan_en` pin and
was routing again at the landing time, so no figure after the repair
stage is recorded.
No top newer than run 20 has been filled, written to GDS or signed off.

Runs 35 and 36 (`runs/023_top_crossing_push.rst`) are `make signoff` from
an empty build folder. The tile-engine nets of the two west slices of a
row cross the third slice in one bundle about 74 um high that asks for
about 90% of the reserved tracks there, and the crossing-rows step had
left it at its tracks. The step now pushes the crossing runs apart from
the middle of each bundle, so that every window of three tile rows keeps
a free track, and lets their jogs spread along the channel; it opens the
route stage. Run 36's route stage then leaves no router marker after
eight passes and 1 hour 53 minutes of routing (run 33: 28 after twenty
passes and 3 hours 2 minutes). On its own estimate setup is met (+16.4
ps) and hold is -36.5 ps at FF on the held `te_data` registers, for the
repair stage after routing.

Run 38 (`runs/025_top_repair_stage.rst`) took run 36's routed top into
the repair stage after routing. Its incremental global route now allows
congestion, since the global router takes the slices' reserved M6 tracks
as blocked and run 36's own stage had stopped there (GRT-0116). The
resizer's hold round leaves -16.2 ps at FF on held `te_data` registers
behind `te_ready`, whose fast and slow paths share their last gates, so
the stage now puts a delay cell on each endpoint that is left (tested by
hand on run 36's routed top, not yet run in the stage). The router's
first two passes there took the markers to 384, and the third stopped
again with DRT-1231 on a scan flop's `SE` pin; the run was stopped at
the landing time, before fill, GDS and sign-off.

RTL freeze is declared at commit `d31ac82`. The three later RTL changes
are listed with their reasons in the specification's "RTL freeze" section.

Closed:

* the specification, interface notes, integration notes
  (`doc/integration.rst`) and review table, with the review of the
  tile-engine port change (R15 to R18; R17, a short core reset that let one
  word of a cut batch out of each register slice, was fixed in the RTL);
* the Python reference model and the full RTL at full size;
* the self-checking testbench with twelve runs at both levels, the latency
  test and the held-word check; coverage 100% of lines and branches at both
  levels; the top's mutant check catches every drawn mutant, and the
  slice's last survivor (`tbu_slice_scatter.sv:279`) is proved unobservable
  by k-induction in `make formal`; all of it in CI, which now takes about
  15 minutes (the bench compiled in about 17 minutes before, since
  Verilator copied the test code into one function of 200,000 lines);
* the slice from RTL to routed GDS, views and whole `signoff run`s;
* the top through detailed routing, fill, GDS, views and whole `signoff
  run`s (runs 17 to 20), with the findings of each in its run record;
* the project's own checks, with bad-input tests: four-state, scan shift,
  SLVT share, IR sum, DFM compliance (now a sectioned report under
  `build/checks/`), flat timing, and the abstract check (`make
  check-abstract`: pins on their edges, exactly the reserved tracks open,
  the rest and the top's keep-out obstructed on M1-M7, M8 and M9 free, open
  tracks free of the level's own wires; it takes the reserved layer
  obstructed track by track or in strips; it passes on the slice's
  abstract from make (run 29) and on the top's abstract written by hand
  from run 25's global-route database, and no routed top's abstract was
  checked);
* `make handoff`: GDS, LEF, Liberty by corner (marked as estimates), netlist,
  SPEF per corner and SDC per mode, with a README and a manifest.

Open (each listed in `signoff/pending` with its figure):

* the top's fill, GDS, views and sign-off on the new tree (run 36
  routed clean; run 38 in its repair stage);
* the top's routing after the repair stage, and its LVS and DRC: run
  36's route stage leaves no marker (run 33: 28 M6 shorts over slices 2
  and 6); run 20 after its repair stage: 4,254 markers, 3,965 routing
  violations, 187 LVS shorts, DRC not run;
* the top's clock: sign-off's clocks check and flat timing across both
  levels (142 ps of skew at SS against 100 ps, run 20) are not measured on
  the new tree; run 24 routed reads its port registers within -15.3/+44.1
  ps of the mean at SS (probe, not sign-off);
* setup at the tile-engine ports: te_ready into the held te_data
  registers is the worst setup path at global route (run 34: -25.9 ps at 4
  threads; run 31: -4.9 ps at 8); the 5% derates on a tree of about 650
  ps (240 ps of it the delay chain that aligns the top to the slices) take
  about 65 ps of it, and a hold buffer on a 48-load enable 157 ps;
* the top's band after the global-route stage's second route: 60 pins
  over the slew limit (worst 539 ps, pair-pack entries), since the slew
  repair comes before it;
* DFM compliance: 772 um of the top's clock trunk wire off M6-M7 (run 20,
  before the combs) and 8.02 um of the slice's off M5-M6 (run 35): the
  trunk nets carry the tree's double-spacing rule, and their steps off
  M5-M6 fall under the M6 supply bundles or beside pins whose M5 tracks
  hold signal wires; a re-route of them in the repair stage (run 37,
  `runs/024_slice_trunk_reroute.rst`) stopped with DRT-1231 and is not in
  the flow;
* the slice's routed utilization (55.5%) over the 52% +- 3% target, and its
  hold at FF below the 4 to 6 ps that flat timing can lose inside a block;
* `make signoff` and `make handoff` have not been run end to end from a
  clean checkout. `make signoff` now runs the slice's sign-off beside the
  top's build; on this machine the slice took 56 minutes to its views
  and the top 14 minutes from floorplan to global route and 1 hour 53
  minutes in its route stage (run 36), and each call of the router in the
  repair stage repeats a sweep over the whole top;
* the repair stage after routing: run 38's was still routing at the
  landing time (384 markers after two passes, then DRT-1231 on a scan flop's `SE` pin), its delay-cell step for the last hold misses
  has not run in the stage, and run 33's stopped with DRT-1231 on
  `scan_en` leaf pins that no edit touched (the stage now routes again
  after destroying the named net's wire);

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
| `bash tests/ci.sh` | the test command (about 15 minutes on this machine, in three lanes within `CI_THREADS` cores, 6 by default): model tests, case files, lock, the writes_idle proof, bench, mutants and coverage of both levels, latency, the held-word check, the slice flow through global placement with its checks, early sign-off of both levels |
| `make gds-slice abstract-slice THREADS=8` | slice to routed GDS and its views for the top |
| `make gds-top abstract-top THREADS=8` | top to routed GDS and its views, on the routed slice's views |
| `make signoff` | at a fixed 8 threads, both levels from a clean checkout to GDS, `signoff run` at each level (fails unless SIGNOFF PASS), the target checks on the final databases and the project's own checks |
| `make handoff THREADS=8` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level in `build/handoff` |
| `make checks` | the project's own checks (report of DFM compliance in `build/checks/dfm_compliance.rpt`) |
| `make check-abstract` | the abstract check of both levels |
| `make formal` | the proof that the slice's `writes_idle` mutant is unobservable, its covers, and its failure on a spoiled copy |
| `python3 tests/gen_cases.py` | rewrites the bench's case files from the model |
