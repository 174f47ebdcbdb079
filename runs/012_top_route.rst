Top detailed route and first whole sign-off run
===============================================

Run 17 takes the top of run 12 (global route on the routed slice's views,
unchanged since) through one pass of detailed routing, fill, GDS and a whole
``signoff run``, at commit ``2652a08`` with eight threads. The layout still
has router markers, so this run gives the sign-off's first view of the top
rather than a candidate. The SRAM has a typical-only view, so every timing
figure is an estimate.

Where the markers are
---------------------

To find the markers by kind without an hour's pass over the whole top, we
routed a copy of the north-east quarter (slice 3, the channel west of it,
the east strip and that end of the band: 9,184 nets, 9,054 in the last
row after placement was run again, the others removed)
for one pass each time, on the same global routes:

=====================================================  ================
quarter, first pass                                    markers
=====================================================  ================
global router's guides, true abstract                  17,149
straight guides for the nets across the slices         23,930
global router's guides, M6 obstructions at min width   13,374
as above, and no top M6 straps beside the slices       20,321
=====================================================  ================

Two thirds of the markers sit over the slice, on M6, V5 and V6. A short
report line from the quarter with the true abstract:

::

   Viol/Layer        M5     V5     M6     V6     M7
   CutSpcTbl          0    692      0   2069      0
   Metal Spacing     55      0   4373      0    220
   Short            624     71   2166      4    417
   eolKeepOut        96      0   1478      0    630

Three things were tried:

* Straight guides. A stage that gave each of the 541 nets across a slice an
  L of guides (a three-tile M6 band across the slices, the vertical leg in
  a channel) gave more markers, not fewer, and was taken out again.
* The abstract's M6 obstructions are four-track strips. The router takes
  them as wide metal and keeps 72 nm from them, so a wire on the reserved
  track between two strips always broke the spacing. Every M6 shape in the
  slice is a minimum-width wire (all 292 supply wires are 32 nm wide, and
  the clock rule doubles spacing only), so the route stage now gives the
  router a copy of the abstract whose M6 obstructions carry a design rule
  width of 32 nm. That took 22% of the quarter's markers away, all of them
  M6 spacing. The abstract itself does not carry it yet.
* Taking the top's M6 straps out of the channels beside the slices (2,815
  straps and 37,439 vias), so that every reserved track could be reached
  from the side, improved timing on global routes (WNS -109 ps against
  -199 ps) but gave more markers in the quarter after placement and the
  tree were built again. It was not kept.

The markers that remain come from the global router's view of M6 over the
slices. Its copy of the abstract has no M6 obstructions, so it sees about
nine tracks a tile there where the slice leaves one or two, and the nets
that it sends over a slice crowd the reserved tracks. The router then
shorts wires to the obstructions and drops V6 cuts too close together.
Neither way of giving the router the true capacity worked. A region
adjustment of M6 over each slice overflowed inside the router (16.6 million
tracks, as in run 12), and top-level obstructions copied from the
abstract's strips left M6 with 567,171 of its 1,942,671 tile tracks, fewer
than the reserved tracks alone would give.

Run 17
------

One pass of detailed routing on the whole top took 57 minutes on eight
threads and left 75,039 markers (48,434 report entries, two thirds of
them over the slices):

::

   [INFO DRT-0199]   Number of violations = 75039.
   Viol/Layer      M2     M3     M5     V5     M6     V6     M7
   CutSpcTbl        0      0      0   3553      0  11973      0
   Short         1552    552   3310    324  12827    291   3631
   eolKeepOut    5322    578    320      0   7658      0   3666
   route: 48434 routing violations left, see build/tbu_top/reports/8_route_drc.rpt

In the quarter with straight guides, a second pass had come down only
from 23,930 to 20,929 markers by 40% of its sweep when it was stopped. At
that rate the twelve passes first set would not have ended within the
session, so the stage makes one pass and hands its markers on to fill, GDS
and sign-off.

================================  ==================  =================
item                              run 12 (groute)     run 17 (routed)
================================  ==================  =================
WNS / TNS at SS                   -199 / -24,667 ps   -138 / -12,978 ps
hold at FF                        -116 ps             -132 ps
slice registers to top mean       +7.0 / +24.9 ps     +35.9 / +48.3 ps
router markers                    --                  75,039
GDS                               --                  1,330,049 vias
================================  ==================  =================

The timing after extraction rests on a layout with shorts, so it is only a
guide. The skew row is the slice registers' arrival against the top's mean
at SS and at FF.

The layout picture was ``tbu_top_routed.png`` (1 um a pixel): the band along
the north edge with the clock wires over it, the H-tree down the channels,
and the register slices in the channel west of the east column. The file
has since been drawn again from later routed tops; it now shows run 28's.

Sign-off run
------------

The whole run took 97 minutes on ten threads and ended with SIGNOFF FAIL.
What it found:

::

   OPEN  lvs          6 of 7 items passed
           fail shorts: 1081 shorts: VDD to VSS to _00099_ to _00261_, ...
   OPEN  slack        26 of 36 items passed
           fail setup/func/SS: -0.13567 ns ... 304 of 16484 endpoints miss
           fail output_setup/func/SS: -0.17523 ns, u_slice_2/te_data[8] to te_data[104]
           fail hold/func/FF: -0.13214 ns, scan_in[54] to te_data[287]$_DFFE_PP_/SI
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 137 pins over; worst _59212_/A1 0.9384 ns (at most 0.32)
   OPEN  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.084925 ns (at most 0.04545) ... 301 of 752 port registers over
   OPEN  drc          3 of 24 items passed
           fail rule/M6.S.2: 806 of 'Min. horizontal spacing between M6 : 40nm' ...
           note: the deck ran on 379 of the die's 1892 windows; --seed draws others
   OPEN  routing      4 of 44 items passed
           fail rules/Lef58CutSpacingTable/V5: 3502 in .../routing/violations.txt ...
   SIGNOFF FAIL tbu_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement,
     macros, grid, antenna, power, ir, corners, parasitics, levels; open: structure, crossings,
     routing, drc, lvs, slack, clocks, electrical, record

Sign-off's routing check counts 97,018 violations (M6 spacing 32,047, M6
shorts 12,585, V6 cut spacing 11,919). The DRC deck ran on 379 of the
die's 1,892 windows and found 5,738 markers in 21 of its 24 judged rules
(V6 spacing 2,158, M6 spacing 806). The record check wants a row for the
top in runs/signoff.csv, written by a whole run with ``--record``; run 17
was made without it.

Design, size, constrained, exceptions, sdc, bench (16 of 16), coverage
and mutants (50 of 50 caught) passed. Equivalence, the RTL comparison,
gate-level simulation, IR, power, the grid, placement, macros, corners,
parasitics and antenna (the kit has no antenna rules) found nothing wrong
either, but failed on their own pending rows, written before any whole
run, which no longer applied. Those rows are removed. Static IR drop came
to 0.94% on VDD and 0.86% on VSS, with the supplies ideal at the 39 M9
pin shapes of each net.

Two checks failed on the configuration, not the layout, and were mended
and run again alone (``--only structure,crossings``, both passing):

* Six projection bits are unread: the three fraction bits of ``mean_x``
  and ``mean_y``, which the tile rectangle and test floor away as the
  specification says. They are listed under ``[[allow]]``.
* The crossing list named ``ring_rst_n`` as asynchronous, which it is not
  (the specification makes it synchronous to ``ring_clk``, and the SDC
  times it so), and missed the ring boundary. It now lists the six
  single-bit flags through ``tbu_sync`` as synchronisers, the held
  configuration word as qualified by the synchronized request, and, as
  ``other`` in functional mode, the slices' scan inputs passing through
  the top and the ring chain's scan output. Sign-off takes those two on
  their reasons alone and does not verify them.

The project's own checks on the run 17 layout:

* Scan shift passes at both levels: 68 items, all 7,672 of the top's scan
  flops and 35,208 of the slices' shift through their chains.
* DFM compliance fails on the top: 186 signal shapes of 44 nets lie on
  reserved M7 tracks (router shorts), and 850.88 um of ``clk`` trunk wire
  (76.2% of 15,146 um on M6-M7) and 5.90 um of ``ring_clk`` trunk wire run
  off M6-M7 beyond pin access.
* Flat timing of the top with both signed-off slices fails: setup -150.3
  ps at SS, hold -116.0 ps at SS and -132.1 ps at FF, and 190.1 ps of skew
  at SS (161.5 ps at FF) over 42,834 clock pins against 100 ps. The skew
  runs from early crossbar registers to late column registers of the top's
  own tree.

Not met or not run
------------------

* Router markers (75,039), the shorts, DRC and the timing misses above.
* The slice abstract does not yet carry the M6 design rule width; the
  route stage adds it to a copy.
* The top's abstract (1,647 reserved M7 tracks and the keep-out left open)
  and its Liberty views per corner were written from the run 17 database,
  whose timing they carry.
* Flat timing reads the slices' hold inside the top too; with the top's
  own misses at -132 ps, the slices' +2.1 ps margin was not judged apart.
