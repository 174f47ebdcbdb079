Top clock tree in two parts: the band and the register column
=============================================================

Run 24 builds the top's clock tree again on run 23's placed database
(commit ``58c4200``), with the tile-engine register slices on a tree of
their own, and takes it through the global-route stage. Both stages ran
by hand in a scratch folder with make's own commands, the tree stage at
4 threads and the global-route stage at 4 threads. The specification's
clock section asks that port registers stand within 5% of the period
(45.5 ps) of the mean register arrival at every corner; run 20 read them
up to 88.4 ps from it (241 of 752 over).

How run 23's tree spread
------------------------

Each register's clock arrival (late, SS) and its clock path were read
from the tree database on placement parasitics and from the global-route
database on global-route parasitics (a probe script in the scratch
folder, not part of the flow). The figures below count the top's own
registers on ``clk`` (7,955). "Port registers" are the 1,058 registers
named after a port of the top (``te_data``, ``te_valid``, ``port_data``,
``port_valid``, ``key_data``, ``key_valid``, ``column_data``,
``column_valid``); sign-off's own list of registers on port paths was not
read, since the top has no routed database to run it on.

The tree builder made one tree over every register on ``clk``: the band
across the north of the die (7,125 registers), the register slices in the
vertical channel between slice columns 2 and 3 (786 registers, 360 um
below the band) and a few dozen others. The sink region's centre, and so
the tree's root, lay over the slices in the middle of the die: the clock
went 230 um south from the port along the channel, and back north to the
band through the tree's levels. Where a level's wire came out long, the
tree builder's wire repair added a buffer, so registers side by side in
the band came one or two buffers apart::

   depth 17 (3,979 registers)   544 to 619 ps, mean 570 ps
   depth 18 (1,482 registers)   594 to 677 ps, mean 639 ps
   depth 19 (250 registers)     662 to 669 ps

A ``port_data`` register at depth 18 sat at 671 ps, one at depth 17 at
602 ps, 10 um apart.

The change
----------

Before the tree is built, the registers that stand in a vertical channel
more than 20 um below the band are taken onto a net of their own wherever
a channel holds at least 64 of them, driven by a buffer at the channel's
north end (``split_register_columns`` in ``flow/top/clock_trunk.tcl``).
The tree builder then makes a tree for the band alone, rooted in the
band, and one along the channel. After the tree, the column is delayed at
its root, a buffer at a time, until its registers' mean arrival at SS is
within 10 ps of the other registers' mean (one buffer in run 24: 582.1 ->
596.5 ps against 599.5 ps). The slice trunk's balance against the top's
mean follows as before (four buffers ahead of the slice trunk).

Results
-------

=========================================  ==================  ==================
top registers on clk, late arrival at SS   run 23              run 24
=========================================  ==================  ==================
after the tree, placement parasitics       534.5 to 677.2 ps   601.2 to 687.8 ps
port registers from the mean, same         -55.1 / +86.8 ps    -13.2 / +15.1 ps
  over 45.5 ps                             251                 0
end of global-route stage, its parasitics  535.3 to 692.9 ps   613.1 to 706.6 ps
port registers from the mean, same         -63.6 / +93.6 ps    -13.1 / +35.2 ps
  over 45.5 ps                             258                 0
registers within 40 ps of the mean         not counted         7,929 of 7,955
=========================================  ==================  ==================

At run 24's global route, 99% of the registers lie between 630 and 670
ps. The extremes are the two reset synchronizer registers of
``u_reset_ctrl`` (up to 707 ps), a few register slices of slice 4 (up to
699 ps) and the 162 registers behind ``u_proj_in``'s clock gate, 28 ps
early at 613 to 619 ps.

The global-route stage's own figures (SS setup, hold at SS and FF):

=========================  ===========  ===========
                           run 23       run 24
=========================  ===========  ===========
setup                      -32.0 ps     -39.0 ps
setup TNS                  -737 ps      -335 ps
hold                       -10.9 ps     -15.2 ps
skew across the hierarchy  -30.3 / -8.3 -25.6 / -3.5
worst crossing slew        190.3 ps     190.6 ps
=========================  ===========  ===========

The worst setup paths of run 24 end at the clock gates of the pair-pack
entries: a gate's clock pin is a tree level above its registers, 165 ps
earlier than the registers that launch its enable. The worst hold paths
are on ``ring_clk`` at FF (``send_tiles_x_m1``), whose own tree spreads
from 296 to 403 ps on placement parasitics: one leaf net there reaches
ten registers 100 um apart. Neither was changed in this run.

Long leaves (run 25)
--------------------

Run 24's global-route database had 84 register clock pins over 60 ps of
slew at SS (sign-off's limit is 60 ps at TT), worst 301 ps. Every one
hangs on one of ten leaf nets: leaf buffers of ``ring_clk`` set 85 um
from their registers, the wire repair's buffers on that tree reaching
ten registers 100 um apart, and two leaves of the column tree reaching
16 registers over 165 um of the channel.

After the tree is built, each leaf net whose registers, with their
buffer, span more than 50 um is now cut into runs of at most 50 um and 24
registers along its longer side. Every run gets a copy of the leaf buffer
at its centre, fed from the same net, so no register changes its depth
in the tree; the first run keeps the buffer itself, moved there
(``split_long_leaves`` in ``flow/top/clock_trunk.tcl``). On run 23's
placement this cut 10 leaves and added 6 buffers. Run 25 (commit
``79b09c5``) made the tree and the global-route stage again by hand in a
scratch folder, at 1 thread each.

=============================================  ============  ============
end of the global-route stage (SS)             run 24        run 25
=============================================  ============  ============
clock pins over 60 ps, its parasitics          84            0
worst clock pin slew                           301.1 ps      45.9 ps
top registers on clk, late arrival             613 - 707 ps  613 - 674 ps
port registers from the mean                   -13.1 / +35.2 -13.4 / +28.7
``ring_clk`` registers, placement parasitics   296 - 403 ps  299 - 384 ps
setup, worst / TNS                             -39.0 / -335  -26.0 / -184
hold, worst (FF)                               -15.2 ps      -16.2 ps
=============================================  ============  ============

Run 25's worst setup path runs from ``te_ready[2]`` into the held
``te_data`` registers through two buffers that the stage's hold repair
added (220 ps), and the pair-pack clock gate enables follow at -16.4 ps.
Run 25's worst hold is a register slice's data input from slice 2 at FF
(``u_te_skid_2.skid_data``); the stage leaves hold buffers off paths
within 60 ps of failing setup, and the repair stage after routing
mends hold with a 5 ps margin.

Run 24 routed in detail
-----------------------

Run 24's global-route database went through the route stage (two
passes) by hand in the scratch folder at the pinned 8 threads: 3 hours 42
minutes in all, 2 hours 6 minutes for the first pass (221,876 markers)
and 1 hour 36 minutes for the second (9,262). The stage's own figures on its extracted parasitics, and the
probe's on the same SPEF (SS, late arrivals):

==============================================  ====================
setup, worst / TNS                              -15.5 ps / -73.6 ps
                                                (pair-pack gate enables)
hold, worst                                     -73.3 ps at SS, -52.7 ps
                                                at FF (scan shift inputs)
skew across the hierarchy                       -18.8 ps SS, +19.7 ps FF
top registers on clk                            623.9 to 697.9 ps
port registers from the mean                    -15.3 / +44.1 ps, 0 over
clock pins over 60 ps of slew at SS             53, worst 236.7 ps (ring_clk
                                                and column leaves, which
                                                run 25 cuts)
router markers                                  9,262
==============================================  ====================

The route stage's marker report (``flow/top/markers.tcl``, its first run
on a routed top) by area:

==============  =======  ==================================================
area            markers  mostly
==============  =======  ==================================================
over a slice    5,190    M6 shorts 2,862 between signal nets, M6 end-of-line
                         582, V6 cut spacing 429, M7 end-of-line and shorts
band            2,620    M2 1,216, M3 977, M4 322 (end-of-line keep-out on
                         M2, spacing on M3)
channel         1,390    M2 497, M3 518, M4 265
slice edge      52
margin          8
==============  =======  ==================================================

Outside the slices the count is about run 19's (3,957 of 4,449), and no
marker is a short between VDD and VSS (1,336 name a supply net with a
signal). Over the slices it grew from 492 (run 19) to 5,190: of the 2,993
M6 shorts, 2,540 lie within 0.6 um of a multiple of 3.99 um in x, the
edges of the router's windows that run 13's record found, and 2,559
involve a crossing repeater's net. Since run 21 every slice's tile-engine
port has its register slice in the east channel, and the crossing nets
have repeaters, so many more nets cross slices on neighbouring reserved
tracks; where a wire leaves its track at a window edge it now meets the
next net's wire. The repair stage's three passes were not run on run 24.

Not measured
------------

Clock-pin slew at TT and sign-off's clocks check need a routed top with
GDS and views. Run 24's global-route database was routed in detail
(above); run 25's was not. The ring clock's tree was not
rebuilt; its spread (85 ps on placement parasitics) is left to hold
repair.
