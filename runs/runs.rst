Runs
====

One row per run that decided something. Timing is at the SS corner
(0.63 V, 100 C) with 5% OCV and the 27 ps setup uncertainty, hold at FF.
Area is standard-cell area without SRAMs or slices. A dash means the stage
was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ``6d8adee``
     - slice
     - detailed placement
     - 0.0
     - 0.0
     - --
     - --
     - --
     - 3,532
     - Slice first synthesis and placement
   * - 2
     - ``6d8adee``
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 5,395
     - Top first synthesis
   * - 3
     - ``6d8adee``
     - top
     - synthesis (unplaced STA)
     - -415 to -198
     - -44,016 to -20,310
     - --
     - --
     - --
     - --
     - Adder mapping in synthesis
   * - 4
     - ``3941f95``
     - slice
     - detailed placement
     - -2.4
     - -11.8
     - --
     - --
     - --
     - 3,525
     - Slice reset register
   * - 5
     - ``6922d04``
     - slice
     - detailed placement
     - 0.0
     - 0.0
     - --
     - --
     - --
     - 3,517
     - Slice reset register
   * - 6
     - ``1fecbc8``
     - top
     - detailed placement
     - -127.9
     - -673.0
     - --
     - --
     - --
     - 6,781
     - Top placement and the tile-engine ports
   * - 7
     - ``2983adf``
     - both
     - CI (bench, mutants, slice to global placement, early sign-off)
     - --
     - --
     - --
     - --
     - --
     - --
     - Mutants and the CI run
   * - 8
     - ``f2fd12e``
     - top
     - detailed placement
     - -37.4
     - -834.9
     - --
     - --
     - --
     - 7,032
     - Top placement with the register slices
   * - 9
     - ``f2b5a46``
     - top
     - global placement (failed, GPL-0304)
     - --
     - --
     - --
     - --
     - --
     - --
     - Top placement with a region for the register slices (failed)
   * - 10
     - ``511c2ce``
     - both
     - CI, after the better tests
     - --
     - --
     - --
     - --
     - --
     - --
     - Mutants and the CI run
   * - 11
     - ``eec3311``
     - top
     - global route, on the clocked slice's views (repair at global route stopped)
     - -54.4
     - -1,897.4
     - -16.7
     - 0
     - --
     - 7,824
     - Top power grid, register slices, clock tree and global route
   * - 12
     - ``ff207b4``
     - top
     - global route, on the routed slice's views (detailed route stopped at 60% of its first pass, 51,341 markers)
     - -199.1
     - -24,667.3
     - -116.3
     - 0
     - --
     - 7,861
     - Top power grid, register slices, clock tree and global route
   * - 13
     - ``f366b9e``
     - slice
     - routed and extracted (40 loads of one net over the slew limit; ECO stopped at 610 markers)
     - +34.4
     - 0.0
     - +2.4
     - 0
     - 0
     - 3,956
     - Slice clock tree, routing and views
   * - 14
     - ``3ce56d9``
     - slice
     - routed, GDS, views, whole sign-off run (DRC: 1,554 V5 spacing markers in supply cuts)
     - +16.1
     - 0.0
     - +2.1
     - 0
     - 1,554
     - 4,015
     - Slice clock tree, routing and views
   * - 15
     - ``cc8a79f``
     - slice
     - routed, GDS, views, whole sign-off run (every check passes; the stale DRC pending row failed)
     - +16.1
     - 0.0
     - +2.1
     - 0
     - 0
     - 4,015
     - Slice clock tree, routing and views
   * - 16
     - ``4be2de4``
     - slice
     - whole sign-off run on the run 15 layout: SIGNOFF PASS
     - +16.1
     - 0.0
     - +2.1
     - 0
     - 0
     - 4,015
     - Slice clock tree, routing and views
   * - 17
     - ``2652a08``
     - top
     - one pass of detailed routing, fill, GDS, views, whole sign-off run (router markers left)
     - -135.7
     - -7,855
     - -132.1
     - 0
     - 75,039
     - 7,861
     - Top detailed route and first whole sign-off run
   * - 18
     - ``38565e8``
     - top
     - whole sign-off run on the run 17 layout with ``--record``
     - -135.7
     - -7,855
     - -132.1
     - 0
     - 75,039
     - 7,861
     - Top route: second routing pass, hold on global routes and slice clock leaves
   * - 19
     - ``23fba07``
     - top
     - clock tree to GDS again, two passes of detailed routing, views, sign-off without DRC and the RTL checks (router markers left)
     - -190.2
     - -16,850
     - -39.1
     - 0
     - 4,449
     - 7,943
     - Top route: second routing pass, hold on global routes and slice clock leaves
   * - 20
     - ``b9c7682``
     - top
     - floorplan to GDS again with the slice abstract's design rule width and the post-route repair stage, views, sign-off without DRC and the RTL checks (router markers left, one net broken by the repair stage)
     - -124.3
     - -5,086
     - -19.0
     - 0
     - 4,254
     - 7,985
     - Top route: abstracts with a design rule width, and a post-route repair stage
   * - 21
     - ``05ecd26``
     - top
     - floorplan to global route with register slices on every port and repeaters on the crossing nets (the stage's own estimate; -159.3 ps and -106.7 ps before its hold repair and second global route)
     - -663.6
     - -82,723
     - -66.1 (SS)
     - 0
     - --
     - 8,303
     - Top with register slices on every port and repeaters on the crossing nets
   * - 22
     - ``a414d6a``
     - slice
     - rebuilt from the run 15 scripts to GDS and views on this machine; whole sign-off run at ``7aaccf9``: SIGNOFF PASS
     - +16.6
     - 0
     - +2.5
     - 0
     - 0
     - 4,015
     - Top with register slices on every port and repeaters on the crossing nets
   * - 23
     - ``286d2d6``
     - top
     - power grid to global route with the slice edges cleared, the slices' supply shapes out of the global router's view and the trunks held to M6-M7 (the stage's own estimate); detailed route started and stopped unfinished
     - -32.0
     - -737
     - -10.9
     - 0
     - --
     - 8,183
     - Top with cleared slice edges and clock trunks held to M6-M7
   * - 24
     - ``58c4200``
     - top
     - clock tree to detailed route (two passes) from run 23's placement, with the register slices' column on a tree of its own; figures of the route stage on its extracted parasitics (at global route: -39.0, -335, -15.2)
     - -15.5
     - -73.6
     - -73.3 (SS)
     - 0
     - 9,262
     - 7,961
     - Top clock tree in two parts: the band and the register column
   * - 25
     - ``79b09c5``
     - top
     - as run 24, with long clock leaves cut into runs (the stage's own estimate)
     - -26.0
     - -184
     - -16.2
     - 0
     - --
     - 7,943
     - Top clock tree in two parts: the band and the register column
   * - 26
     - ``79b09c5``
     - slice
     - route stage alone on run 22's global-route database with the lifted trunk guides, 6 threads, in a scratch folder
     - --
     - --
     - --
     - --
     - 0
     - --
     - Slice clock trunks off M5-M6
   * - 27
     - ``8c7d91f``
     - top
     - route stage on run 25's global routes after the crossing rows, first pass only (stopped in the second), by hand, 8 threads
     - --
     - --
     - --
     - 0
     - 217,199 (first pass)
     - --
     - Top routes over the slices: crossing rows and one obstruction per track
   * - 28
     - ``5dd628f``
     - top
     - as run 27, with the slices' master from the track-by-track abstract, two passes, by hand, 8 threads; figures of the route stage on its extracted parasitics
     - -8.7
     - -8.7
     - -70.1 (SS)
     - 0
     - 4,166
     - --
     - Top routes over the slices: crossing rows and one obstruction per track
   * - 29
     - ``5dd628f``
     - slice
     - make from the route stage (lifted trunk guides) to GDS and views, then ``signoff run`` (SIGNOFF PASS, 29 passed)
     - +16.4
     - 0.0
     - +2.5 (FF)
     - --
     - 0
     - --
     - Top routes over the slices: crossing rows and one obstruction per track
   * - 30
     - ``8a46e2d``
     - top
     - repair stage after routing on run 28's routed top, by hand at 8 threads (3 h 14 min of routing); not filled, not signed off
     - -9.8
     - --
     - -6.1
     - --
     - 3,927 markers
     - --
     - Top repair stage after routing on run 28 (run 30)
   * - 31
     - ``9e9e7e2``
     - slice
     - ``make signoff``, the slice's ``signoff run`` beside the top's build (SIGNOFF PASS, 29 passed)
     - +19.3
     - 0.0
     - +3.1 (FF)
     - --
     - 0
     - --
     - Top band grid on the M3 tracks, crossing rows on the track abstract (run 31)
   * - 31
     - ``9e9e7e2``
     - top
     - ``make signoff``: route stage (two passes, 1 h 18 min of routing); stopped in the repair stage after routing
     - 0.0
     - 0.0
     - -58.3
     - 0
     - 2,897 markers
     - --
     - Top band grid on the M3 tracks, crossing rows on the track abstract (run 31)
   * - 32
     - ``656fbfe``
     - top
     - route stage on run 31's global route with twenty passes, by hand at 8 threads; 81 markers after six passes (1 h 41 min), still running at the landing time
     - --
     - --
     - --
     - 0
     - 81 markers
     - --
     - Top band grid on the M3 tracks, crossing rows on the track abstract (run 31)
   * - 33
     - ``a2db691``
     - slice
     - ``make signoff``, the slice's ``signoff run`` beside the top's build (SIGNOFF PASS, 29 passed; same database as run 31)
     - +19.3
     - 0.0
     - +3.1 (FF)
     - --
     - 0
     - --
     - Top route stage to twenty passes, scan-input budget, repair-stage access (runs 33 and 34)
   * - 33
     - ``a2db691``
     - top
     - ``make signoff``: route stage with twenty passes (3 h 02 min of routing); the repair stage after routing stopped with DRT-1231 and was taken on by hand (record)
     - 0.0
     - 0.0
     - -57.5
     - 0
     - 28 markers
     - --
     - Top route stage to twenty passes, scan-input budget, repair-stage access (runs 33 and 34)
   * - 34
     - ``a2db691`` and the SDC of ``d25ce2c``
     - top
     - synthesis to global route in a second checkout at 4 threads, ``scan_in`` counted from the mean clock arrival
     - -25.9
     - -606.4
     - -11.8
     - 0
     - --
     - --
     - Top route stage to twenty passes, scan-input budget, repair-stage access (runs 33 and 34)
   * - 35
     - ``d07ceaa``
     - slice
     - built by make at 8 threads on a new machine from an empty build folder, then ``make signoff`` (SIGNOFF PASS, 29 passed)
     - +16.4
     - 0.0
     - +2.5 (FF)
     - --
     - 0
     - --
     - Top crossing rows pushed apart, route stage clean (runs 35 and 36)
   * - 35
     - ``d07ceaa``
     - top
     - ``make signoff`` to global route, stopped in the route stage's first pass (crossing rows with a share of one track a row)
     - -2.1
     - -2.8
     - -16.8
     - 0
     - --
     - --
     - Top crossing rows pushed apart, route stage clean (runs 35 and 36)
   * - 36
     - ``982a524``
     - top
     - ``make signoff``: route stage (crossing runs pushed apart, eight passes, 1 h 53 min of routing), before the repair stage after routing
     - +16.4
     - 0.0
     - -36.5 (FF)
     - 0
     - 0 markers
     - --
     - Top crossing rows pushed apart, route stage clean (runs 35 and 36)
   * - 37
     - ``d07ceaa`` with a trunk re-route in the slice's repair stage (not landed)
     - slice
     - repair stage after routing on a copy of run 35's routed slice, by hand at 3 threads; stopped with DRT-1231 in the router's third pass
     - --
     - --
     - --
     - --
     - 619 markers
     - --
     - Slice trunk re-route on the routed database (run 37)
   * - 38
     - ``5d2bebb``
     - top
     - ``make signoff`` on run 36's build folder: repair stage after routing (incremental route allowed congestion), stopped at the session's landing time
     - --
     - --
     - -16.2 (FF, after the stage's edits)
     - --
     - 384 markers after two passes
     - --
     - Top repair stage after the clean route (run 38)
   * - 39-42
     - ``6b508e6`` with trunk rule and routing changes (not landed)
     - slice
     - clock tree to route stage, by hand at 4 threads in scratch folders; trunk wire off M5-M6 1.45, 1.21, 0.42 and 0.42 um (run 35: 8.02 um)
     - +7.6 (run 42)
     - --
     - +4.7 (FF)
     - 0
     - 0 markers
     - --
     - Slice trunk layers: trunk rule and trunk-first routing (runs 39 to 42)
   * - 43
     - ``6b508e6``
     - both
     - ``make signoff`` on run 36's build folder: slice SIGNOFF PASS; top repair stage (DRT-1231 once, retried), fill, GDS, views and sign-off (SIGNOFF FAIL: routing, LVS, clocks and constrained pass; port net naming breaks the netlist checks)
     - -9.2 (top, sign-off)
     - --
     - -31.5 (shift)
     - --
     - 388 router markers; DRC M7.S.2 318, V7.M7.EN.1 9
     - 7,492.7 (top cells)
     - Top sign-off after the clean route (run 43)
   * - 44
     - ``ff5c394`` (slice), ``9ebb80d`` and ``dc773ec`` (top)
     - both
     - ``make signoff`` from an empty build folder on the ring crossing's RTL change: slice SIGNOFF PASS; top tree stage mended twice for resizer faults, route stage 35 markers, repair stage with the long-wire step (no DRT-1231), fill, GDS, views and sign-off (netlist checks pass; slack, electrical and DRC open)
     - -18.0 (top, sign-off)
     - --
     - -36.9 (shift)
     - --
     - 34 router markers; DRC M7.S.2 318, V7.M7.EN.1 9
     - --
     - Ring crossing change and the top built again (run 44)
   * - 45
     - ``e4448ee``
     - both
     - ``make signoff`` on run 44's build folder: slice SIGNOFF PASS; top repair stage with sign-off's port references and the grid's via ends mended, fill, GDS, views and sign-off (DRC, hold and shift hold pass; slack, electrical open)
     - -19.1 (top, sign-off)
     - --
     - +1.5 (FF)
     - --
     - 34 router markers; DRC clean
     - 7,557.9 (top cells)
     - Sign-off's port references and the grid's via ends (runs 45 and 46)
   * - 46
     - ``3fe55a0``
     - top
     - run 44's top copied to a second build folder up to its route stage; repair stage with run 45's changes, the 35 ps long-wire step and buffers at slow data pins, fill, GDS, views and sign-off (no slice sign-off in that folder)
     - -6.5 (top, sign-off, proj_ready; -1.0 inside)
     - --
     - +1.5 (FF)
     - --
     - 34 router markers; DRC clean
     - 7,560.3 (top cells)
     - Sign-off's port references and the grid's via ends (runs 45 and 46)
