Top route: abstracts with a design rule width, and a post-route repair stage
==========================================================================

Run 20 builds the top again from the floorplan with three changes in the
back end: the slice abstract's M6 obstructions carry the minimum width as
their design rule width, the hold repair at global route keeps off paths
near failing setup, and a new stage (``8_1_eco``) repairs setup, slew and
hold on the routed top's extracted wires before fill.

Design rule width of the abstracts' obstruction strips
------------------------------------------------------

The slice abstract leaves the reserved M6 tracks open and obstructs M6 in
strips four tracks high between them. A router or checker takes such a
strip as wide metal and keeps the wide-metal spacing from it, so every wire
on a reserved track between two strips would be in violation. Up to run
19 the route stage handed the router a copy of the abstract with a design
rule width on those strips, while sign-off's routing check read the true
abstract and found 18,477 M6 spacing violations on run 19. Every M6 shape
inside the slice has the layer's minimum width (32 nm supply straps,
signal wires, and clock wires whose rule widens only their spacing, 224
rules checked), so the slice abstract itself now states
``LAYER M6 DESIGNRULEWIDTH 0.032``, and the route stage reads it unchanged.
The abstract stage stops if it finds a wider M6 shape or rule; it was seen
to stop on a copy of the slice with one clock rule widened to 64 nm. The
top's abstract does the same on its M7 strips for the SoC's router: all
M7 shapes of the top are 32 nm wide too (891 strap pieces and 36 clock
rules on run 19). The strips' shapes are unchanged; only the layer line
differs.

Hold repair at global route
---------------------------

Run 19's hold repair at global route put two hold buffers on the
``te_valid`` paths that then failed setup by 190 ps. It now keeps off paths
within 60 ps of failing setup (``-setup_margin 60``). In run 20 it found
572 endpoints, inserted 61 buffers and left -18.3 ps for the repair after
routing. Setup after routing was still -202.9 ps at SS, now on a crossbar
beat register (``u_xbar.beat_pair[112]``) and the ``te_valid`` paths to
``u_te_skid_1`` (-160.9 ps), so the margin alone did not remove the miss.

Post-route repair stage
-----------------------

``flow/top/eco.tcl`` reads the routed top with its own SPEF at SS and FF,
where its figures equal sign-off's (on run 19: setup -190.2 ps, hold -39.3
ps, 147 pins over the slew limit, the same as sign-off's run 19 report),
and then:

1. sizes and swaps pins on the failing setup paths (``repair_timing
   -setup -sequence "sizeup,swap"``). Buffer removal crashed the resizer on
   the extracted parasitics (signal 11 in ``stitchTrees``), and new
   buffers stopped it with RSZ-0074 (no global route for the net), so both
   are left out;
2. puts a buffer among the loads still over the slew limit
   (``split_slow_loads``, as in the slice's repair stage);
3. repairs hold with the kit's delay cells freed;
4. legalizes, destroys the wires of every net of a new, resized or moved
   cell, routes those nets globally and makes three passes of detailed
   routing over the top.

Cells stay free during the repairs, since the resizer refuses to resize a
locked cell (ODB-0359). No clock driver moved on run 19 (1,232 checked).

Trial on run 19's routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was first run on a copy of run 19's routed database with the
slice master swapped for the new abstract (4 threads, about 4 hours, most
of it detailed routing). This trial is not a run of its own: its
database was made outside make.

==================================  ============  ============  ============
figure                              run 19        estimate      after the
                                    routed        after repair  new routes
==================================  ============  ============  ============
setup at SS and FF, worst           -190.2 ps     -119.4 ps     -170.1 ps
setup endpoints failing             412           15            --
hold, worst                         -39.3 ps      -1.3 ps       -7.7 ps
pins over the slew limit            147           --            103
router markers                      4,449         --            4,265
==================================  ============  ============  ============

277 cells were upsized and 17 swapped pins, 99 nets got a slew buffer and
89 hold buffers went in; 1,126 cells were new, resized or moved, and 2,076
nets were routed again. The first routing pass rose to 12,057 markers over
the whole top, the second brought them to 4,313 and the third to 4,265.
Setup came out 51 ps worse than the repair's estimate because the
re-routed nets are not those that the repair timed: the worst path is
again a ``te_valid`` crossing to ``u_te_skid_0``. The trial's database
also has three nets broken the way described below (the driver check
written since stops on it: three nets without a driver, three with two).

Results
-------

Run 20 (commit ``b9c7682``; the stage scripts that it ran are those of
that commit) made the top again from the floorplan under make at 8 threads:
floorplan to clock tree in 17 minutes, global route 26, the route stage
127, the post-route stage 117 (110 of them detailed routing), fill, GDS
and views 10. Sign-off ran without DRC, coverage, mutants,
gate-level simulation, the RTL comparison and the record
(``--only``, output in the build's ``signoff_run20``).

The post-route stage broke two nets. Its slew split took every pin that
``report_check_types`` listed over the limit as a load, and one of them was
a driver's output (the inverter that drives ``column_data[379]`` to slices
2 and 6), so the new buffer's input was left undriven and its output net
had two drivers. Sign-off's structure and equivalence checks found it, and
the workload failed on the final netlist, so power and IR drop were not
measured. The split now takes only cell inputs, and the stage stops if any
net is left without exactly one driver; the check stops on run 20's
database and passes on the repairs made again with the fix (92 slew
buffers, no net broken). The layout was not routed again with the fix.

==================================  ==============  ==============
figure                              run 19          run 20
==================================  ==============  ==============
markers after the route stage       4,449           4,344
markers after the post-route stage  --              4,254
sign-off routing violations         22,507          3,965
LVS shorts                          177             187
setup at SS, worst                  -190.2 ps       -124.3 ps
setup endpoints failing at SS       342             110
tile-engine outputs at SS           -149.0 ps       -165.6 ps
hold at SS, worst                   -39.3 ps        -6.2 ps
hold at FF, worst                   -39.1 ps        -19.0 ps
pins over the slew limit at SS      147             90
clk trunk wire off M6-M7            730.63 um       772.12 um
hierarchy skew after routing, SS    --              +54.3 ps
==================================  ==============  ==============

Sign-off's routing check now reads the abstract that the router read:
its count fell from 22,507 to 3,965 (M2 end-of-line keep-out 1,002, M3
spacing 916, M4 end-of-line 307, M6 shorts 294), close to the router's own
4,254, and its trace finds 423 shorts and no open. Sign-off's figures for
run 20 (``--only``): 14 checks pass; equivalence, structure, power, IR
and constraints fail on the broken connection; routing, LVS, slack,
clocks and electrical fail as listed in the pending file; the bench and
the goals check pass (7,901 cycles); cell area 7,512.3 um2 without taps.

At the post-route stage the repairs took setup from -202.9 to -92.1 ps on
the routed wires' estimate (367 to 9 failing endpoints, 251 cells upsized,
23 pin swaps), 93 nets got a slew buffer, and hold from -38.6 ps to -1.2
ps; once the changed nets were routed again and extracted, setup read
-150.9 ps and hold -10.6 ps, and sign-off -124.3 ps and -19.0 ps (it times
the slices by their Liberty views at one corner at a time). The worst
setup paths now run from the tile engines' ``te_ready`` inputs into the
held ``te_data`` registers, and from slice ``te_valid`` to the skid
registers; the tile-engine outputs are slice ``te_data`` pins wired
straight to the ports, where a 286 ps wire across the die (run 19) sets
the miss and no cell in the path can be sized.

The slices' clock pins arrived with the top's registers within 1.4 ps
(SS) and 14.3 ps (FF) after the clock tree, but 54.3 ps and 57.3 ps
apart after detailed routing: slices 0 to 3 (the south row) get their
clock about 40 ps later than slices 4 to 7 once the trunk is routed.

Sign-off's clock checks read as before: port registers up to 88.4 ps from
the mean at SS (241 of 752 over 45.5 ps), and 39 register clock pins over
the 60 ps slew limit at TT (worst 214.6 ps). Its constraint check finds
the two slice inputs behind the broken net unconstrained.

Flat timing of run 20 with both signed-off slices (own check): setup
-159.4 ps at SS and -7.0 ps at FF, hold +19.8 ps at SS and -14.3 ps at
FF, clock skew 142.0 ps at SS and 124.2 ps at FF over 42,834 clock pins
(run 19: 149.0 and 129.4 ps), against 100 ps.

Own checks on run 20: scan shift passes (68 items), and DFM compliance
fails on 772.12 um of clk trunk wire off M6-M7 (74.4% of 14,883 um on
them) and 4.09 um of ring_clk trunk wire, with no signal shape on a
reserved M7 track.

Not run or not met
------------------

* The layout of run 20 has a connection broken by the post-route stage
  (one net left undriven, one with two drivers); the fix is committed but
  the stage was not run again.
* DRC, coverage, mutants, gate-level simulation, the RTL comparison and
  the record were not run on run 20; power and IR drop were not measured.
* Routing, LVS, slack, clocks and electrical fail as listed in the
  pending file.
* The post-route stage's estimate and the extracted result differ by 50 to
  60 ps of setup, since the nets it changes are routed again afterwards.
* The route stage's two passes and the post-route stage's three leave
  about as many markers (4,254) as two passes alone (4,344): the
  post-route stage's first pass revisits the whole top and its later
  passes mend what it disturbed.
