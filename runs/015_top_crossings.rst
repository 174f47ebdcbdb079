Top with register slices on every port and repeaters on the crossing nets
=========================================================================

Run 21 builds the top again from synthesis on this machine, with the
slice rebuilt from the same scripts as run 15 (its sign-off is below). It
carries three changes against run 20, each aimed at a cause named in the
run 20 records:

* RTL (commits ``4798ec5`` and ``7aaccf9``): a register slice on the
  tile-engine port of every slice, not only of slices 0, 1, 4 and 5, and
  each register slice held in reset until its slice's own reset has taken
  effect (design review R17).
* Floorplan: the band keeps its frozen 31.614 um, since the outline's die
  area is now a locked goal, and the stage reports the netlist's growth as
  the band's utilization (46.7%).
* Placement: a repeater in the channel in front of every slice that a net
  crosses, placed by ``flow/top/crossings.py`` before global placement and
  held there, with the segments over the slices kept from the repairs.
* Clock tree: where the top's tree comes out later than the slices'
  registers, the slice trunk is delayed at its root (the stage only delayed
  the top's tree before).

Run 21 (commit ``05ecd26``) was taken through the global-route stage
under make and judged there. A copy of that stage run to the end of its
slew repair on the same clock-tree database gives the figures before the
hold repair and the second global route. It was not routed in detail.

Crossing nets
-------------

The script finds 1,376 repeaters (1,364 segments over a slice and 12
where a segment ends in the band). Its first tries were wrong in three
ways, each seen in the placed trial on the views of a placed slice:

* The register slices' gates were still unplaced when the script ran, so
  it took them for band cells and sent each slice's word up to the band
  (segments of 286 um, 575 ps of slew). The gates are now taken where the
  held register slice flops they share a small net with stand.
* ``proj_ready``'s gate shares a net with the reset synchronizer held in
  the channel, and was taken to stand there (a 430 um segment and 1.2 ns
  of slew). Only register slice flops now serve as anchors.
* The scan enable reaches the 784 register slice flops in the channel, and
  each distinct row got a repeater (190 on one net). Nets of more than 16
  loads are now left to the repair's buffer trees, and a run that one of
  its two L-shaped paths can take round the slices is not a crossing (the
  reset from the west pins to the synchronizer).

At placement (estimated wires) the longest segment is 203.3 um, a slice
and a channel, with 296.7 ps of slew at its far end at SS (a south slice's
key input), under the 320 ps limit. After global route, the 1,084
segments that the router put on M6 and M7 are all within the slew limit.
The other 280 are not: every one of them is a horizontal run over an east
slice in the tile-engine band (138 from the register slices to the east
pins, 60 from slices 3 and 7 back to their register slices, 82 over
slices 2 and 6), and the router sent each round the slice on M2 and M3
instead, at three to six times its length::

   cross_553_net {'M1': 2.7, 'M2': 112.9, 'M3': 234.1}   repeater (321.4, 79.4) to te_data[314]'s port buffer (420.7, 79.7)
   cross_274_net {'M2': 282.1, 'M3': 294.1, 'M4': 24.5, 'M5': 14.8, 'M6': 2.3}   repeater (214.8, 312.4) to a register slice gate (316.6, 312.7)

   _56894_/A1                            320.00 1024.23 -704.23 (VIOLATED)
   output5905/A                          320.00  838.83 -518.83 (VIOLATED)

These 201 pins are all the slew violations left after the slew repair,
and the same detours set the worst setup paths: ``te_data[314]`` misses
its output budget by 159.3 ps, 406 ps of it in the port buffer behind the
detoured segment. After the hold repair the stage routes the whole top
again, and the detours grow: its worst far-end slew is 1,438 ps, and its
worst setup path runs from ``te_ready[7]`` through a repeater whose
detoured segment (67.6 fF) gives the next gate 707 ps::

     2   67.6   24.2   30.3 1150.7 v cross_400/Y (BUFx6f_ASAP7_75t_L)
    41   24.1  140.3  707.3 1858.0 v _62378_/Y (OR2x2_ASAP7_75t_L)
                            -663.6   slack (VIOLATED)

The cause of the detours is not found yet. It is not the
capacity over the slices: the global router sees the slices without their
M6 obstructions, and over the middle of slice 7 its guides put only 2 to
8 nets on M6 in each 4 um of height (0.57 um global-route cells, about 8
M6 tracks each). The detoured runs lie in the tile-engine band, where M6
at the slice edges and in the margins is taken by the slices' own
tile-engine pins, the top's port pins and, in the vertical channels, the
top's M6 straps, so the edges into and out of a slice are the candidates
to measure next.

Clock tree
----------

The slices' registers came out 16 ps earlier than the top's mean at SS
after the tree, so one buffer went ahead of the slice trunk: the skew
across the hierarchy is -14.9 ps at SS and +3.8 ps at FF after the tree,
and -17.0 ps and +1.7 ps after the stage's repairs. On the first global
route it reads +29.1 ps at SS and +43.5 ps at FF, with the slice pins
spread by 42 ps at FF (slice 0 at 240.9 ps, slice 2 at 283.3 ps), and at
the end of the stage -36.1 ps and +33.8 ps, so the trunk's routed wires,
not the tree, again set it.

The register slice flops are clocked 57 ps after the top's mean at SS
(693.5 ps against 636.8 ps on the worst output path), above sign-off's
45.5 ps for port registers.

Hold
----

The tree stage's hold repair put two HB4 delay cells (240 ps at SS) on
``te_ready[6]``'s path, on the net that feeds the 48 data selects of its
register slice, which gave the stage's worst setup, -17.7 ps. At global
route, 957 endpoints miss hold, worst -106.7 ps at ``u_slice_2/scan_in[0]``:
the north slices' scan inputs now reach them through a repeater in the
south margin and a kept segment, so a delay can only go between the port
and the repeater. The stage's hold repair took about 22 minutes and
1,042 delay cells to reach +10.0 ps on its estimate; after the second
global route the stage reads -66.1 ps (a register slice's scan input and
``te_data`` registers, at SS).

==================================  ==============  ==================  ==================
figure                              run 20          run 21, first       run 21, end of
                                                    global route        the stage
==================================  ==============  ==================  ==================
stage                               routed          global route        global route
top cells (without taps)            --              50,951 (tree)       52,368
unrepeated nets over a slice        all             none                none
longest segment over a slice        up to 3 slices  204.5 um            204.5 um
setup at SS, worst                  -124.3 ps       -159.3 ps           -663.6 ps
setup TNS at SS                     -5,086 ps       -3,793 ps           -82,723 ps
worst far-end slew of a segment     --              1,024 ps            1,438 ps
pins over the slew limit            90              201                 not counted
hold, worst                         -19.0 ps (FF)   -106.7 ps           -66.1 ps (SS)
skew across the hierarchy           +54.3 ps (SS)   +29.1 / +43.5 ps    -36.1 / +33.8 ps
==================================  ==============  ==================  ==================

Run 20's figures are sign-off's on the routed layout, run 21's the
stage's own on global routes (SS, and SS / FF for the skew), so the
columns are not alike in kind.

Slice
-----

The slice was built again from the run 15 scripts on this machine (run
22) and its whole sign-off run repeated: SIGNOFF PASS, 29 checks passed,
setup +16.6 ps at SS, hold +2.5 ps at FF, IR 0.50% on VDD and 0.47% on
VSS, clock skew 54.1 ps, 53.7 mW, batch 7,902 cycles. The DFM check reads
9.25 um of clock trunk wire off M5-M6 beyond pin access (12.97 um on run
15), so the layout is not the run 15 one bit for bit.

What was not run
----------------

* Detailed routing, the repair stage after it, the final stages, the GDS
  and the top's views, and so sign-off of the top. With setup at -663.6 ps
  on global routes, detailed routing was not started.
* The flat-timing, DFM-compliance and scan-shift checks on a routed top.
* The port-register spread of the whole tree (only the worst output path's
  register was read).

Next
----

* Find why the global router takes the tile-engine band's horizontal
  segments round the east slices, and hold them to M6 (the guides of the
  segments, or a route of them before the global route).
* Leave the scan nets out of the crossing plan, since shift runs at
  100 MHz, or let the hold repair put its delay cells at the far end of a
  kept segment, which lies in a channel.
* Keep the tree stage's hold repair off the register slices' select nets
  with a setup margin, as the global-route stage does.
