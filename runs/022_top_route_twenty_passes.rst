Top route stage to twenty passes, scan-input budget, repair-stage access (runs 33 and 34)
=========================================================================================

Run 33 is ``make signoff`` started at commit ``a2db691`` on the build
folder of run 31. The slice and the top's stages up to global route had
unchanged inputs and were kept (the same databases as run 31's); the
slice's ``signoff run`` ran again beside the top's build. The top's route
stage ran with its twenty passes. The repair stage after routing was
changed (``0a13f70``, ten router passes in place of two) before make
reached it, stopped twice with the router's DRT-1231, and was then taken
on by hand on the route stage's database (below). Fill, GDS, views and the
top's sign-off were not reached.

Run 34 is the top's stages from synthesis to global route, by hand with
make in a second checkout at 4 threads, with the functional SDC's
``scan_in`` budget counted from the mean clock arrival.

Slice
-----

SIGNOFF PASS again (29 passed, 5 not applicable): setup +19.3 ps at SS,
hold +3.1 ps at FF, on the same slice database as run 31.

Top route stage: twenty passes
------------------------------

The same global route as run 31 (same stamps, 8 threads), so the first two
passes repeat run 31 and run 32 to the marker::

   pass  kind              markers   time
     0   optimization       23,720   34 min
     1   optimization        2,897   40 min
     2   optimization        1,599   12 min
     3   optimization          137    7 min
     4   optimization           87    1 min
     5   guides tiles           81    5 min
     6   guides tiles           78    6 min
     7   guides tiles           78    6 min
     8   stubborn tiles         47   13 min
     9   guides tiles           44    4 min
    10   guides tiles           43    4 min
    11   guides tiles           43    4 min
    12   stubborn tiles         33    9 min
    13   guides tiles           33    5 min
    14   stubborn tiles         30    9 min
    15   guides tiles           30    3 min
    16   stubborn tiles         30    8 min
    17   optimization           30    0.5 min
    18   guides tiles           30    2 min
    19   stubborn tiles         30    6 min
    20   guides tiles           28    2 min
         in all                 28   3 h 02 min (run 31, two passes: 2,897 in 1 h 18 min)

The band and the channels are clean. All 28 markers that are left are M6
shorts over slices 2 and 6 (``flow/top/markers.tcl``)::

   8_route: 28 router markers
     over a slice   M6       28
     M6   Short             28

They lie between crossing nets in the tile rows that the crossing-rows
step fills to their reserved tracks: over slice 2 from y = 319 to 336 um
and over slice 6 from y = 110 to 133 um. The nets are the west slices'
tile-engine nets on their way to the register column east of slices 2 and
6 (``place*`` buffers in the channel west of those slices driving NAND2
gates in the column), repeater nets (``cross_*``), and the ``te_data`` of
slices 5 and 6 into their register slices. There the tile-engine nets of
the two west slices of a row cross the third slice on its reserved tracks.
A count of the reserved tracks and of the M6 guides in
each tile row of those two stretches (a probe on the global-route
database, not in the flow) finds every row over slice 2 from y = 317 to
337 um at its capacity (one over it), and over slice 6 nine rows between
y = 101 and 121 um over it, by runs that end over the slice (the stage
leaves those in place; its report gives 23 rows over after spreading) and
the rest at capacity. The shorts stand in the rows at capacity, not in
the rows over it, which fits a net that the router cannot keep on its
row's track finding no free track in any row near it; that was not
confirmed. Over the whole height of each slice there is room: the same
count finds runs on 43% of slice 2's reserved tracks and 53% of slice 6's
(13% to 69% over the eight slices, the east column's the fullest), with
109 rows of each at capacity and 16 and 17 over it. Not yet changed; the
next step is to fill the rows below their capacity where the bundles
meet, and to move runs that end over a slice as well.

On the stage's own estimate on extracted parasitics: setup met (worst
0.0 ps), hold -57.5 ps (``scan_in`` paths, below), skew across the
hierarchy -37.1 ps at SS and -15.1 ps at FF.

``scan_in`` hold and the functional budget
------------------------------------------

The route stage's worst hold misses were all on paths from ``scan_in``
ports to the first flop of the top's chains. A probe of run 31's global
route against its routed top, at SS and FF for the 660 worst hold
endpoints, found the same endpoints' slack moving by a median of -1.7 ps
but by up to -111.4 ps on these paths (``column_data[323]$_DFF_P_/SI``:
+112.7 ps at global route, +1.3 ps routed, at SS).

Cause: the functional SDC gave ``scan_in`` an input delay of 0 from the
clock's source, with no reference to the tree, so its hold check asked
for the whole tree's latency (about 690 ps at SS) on a path that in
functional mode reaches only deselected scan inputs. The flow put 4 to 9
hold cells (``HB4xp67``, 270 to 630 ps at SS) on every one of the 56
chains' input paths, each driving a long wire between wire repeaters, and
their delay follows the wire's load: the routed loads of those cells came
out 28 to 42% below the global-route estimate.

Fix (``constraints/tbu_top_func.sdc``): ``scan_in`` counts from the mean
clock arrival, as in the shift mode and as every other port does, with the
bound of one core period kept. No exception is added. The early sign-off
run on the top's netlist passes its SDC check with it (23 of 23 items).
Run 34 on it, at global route: no hold cell on any of the 56 ``scan_in``
paths (hold slack +285.9 ps at SS on the worst of them), and the tree
stage inserted 1,176 hold buffers (run 31: 1,351). Run 34 ran at 4
threads, so its setup (-25.9 ps, ``te_ready[3]`` to
``te_data[188]$_DFFE_PP_``) is not comparable with run 31's at 8 threads
(-4.9 ps on the same path class).

``te_ready`` setup at SS
------------------------

The path class that sets the top's worst setup at global route
(``te_ready[3]`` into the held ``te_data`` register of slice 2) was looked
at on run 34's global route (a probe, not in the flow). The register is
clocked at 627 ps at SS and 402 ps at FF, within 22 ps of the mean of all
registers (649 and 408 ps), and the register column's 786 registers lie
between 624 and 650 ps at SS. In the stage's own setup report, though,
the input delay counts from 680 ps (the mean register's late arrival) and
the register is clocked at 572 ps (its early arrival), 108 ps apart. The
5% early and late derates on a tree of about 650 ps, 240 ps of which is
the chain of delay buffers that aligns the top's registers to the
slices', account for about 65 ps of that; the rest was not traced. A hold
buffer that the tree stage put on the 48-load enable after ``te_ready[3]``
(``hold9429``, 157 ps at SS) takes most of the path's own time. Not
changed.

Repair stage after routing: DRT-1231
------------------------------------

The repair stage (``0a13f70``) on run 33's routed top: before, setup
+7.9 ps, hold -57.5 ps, 214 slew or capacitance violations on the stage's
estimate. Setup repair found nothing to do, the slow-load split put 18
``BUFx8`` buffers in, and hold repair ended at +2.6 ps with one resize.
The legalizer then moved cells (234 new, resized or moved cells, 433 nets
to route again), and the router stopped on its first pass with::

   [ERROR DRT-1231] Pin port_data\[29\]$_DFFE_PP_/SE does not have access point

``make signoff`` went on to the top's sign-off target, which ran the stage
again; it was stopped by hand. With every unchanged cell locked for the
legalizer (120 cells and 238 nets to route again; by hand, in a scratch
folder at 8 threads) the router stopped on the same pin, which no edit had
touched: a scan flop in the band's top row, on a ``scan_en`` leaf net of
55 pins. The stage now destroys the wire of the net on each such pin and
calls the router again, up to five times, and stops on any other error.
On that stage (commit ``d7316be``, by hand on run 33's routed top, with
the SDC of run 33; a first try read the new SDC by mistake and was
stopped), the router got past the first pin, ran 12 minutes of its first
pass (279 markers at 40%) and stopped again with DRT-1231 on another
``scan_en`` leaf pin (``g_test[2].u_tile_test.tile_y_4[4]$_DFF_P_/SE``),
also untouched, and started again. Each call repeats the router's pin
access and its first sweep over the whole top, 15 minutes before the
error. The third call passed the second pin and was in its first pass at
the landing time (789 markers at 50%, about 13 minutes in); its end, the
figures after the repair and the markers it leaves are not recorded.

Not done
--------

Fill, GDS, views, the top's sign-off, handoff and the project's checks
were not reached in run 33, so ``make signoff`` did not run end to end,
and no top newer than run 20 is signed off. The route stage alone took 3
hours 2 minutes at 8 threads; the repair stage's first pass over the
whole top about half an hour more. The next ``make signoff`` rebuilds the
top from its floorplan, since the top's SDC changed.
