Rigaudon-TBU specification
==========================

Rigaudon-TBU bins projected Gaussians into 16x16-pixel screen tiles and
sorts every tile's list by depth. The shared top converts depth to a key,
turns extents into a tile rectangle, tests each tile of the rectangle
against the Gaussian's ellipse and broadcasts up to two key pairs per cycle
to eight sort slices. Each slice owns an interleaved eighth of the tiles,
radix-sorts its pairs and drains them in tile order to one tile engine.

This document fixes the function bit for bit. The ports and registers are
in the interface notes, and the Python reference model implements this
document.

Levels, clocks and modes
------------------------

=================  ==========================================================
item               name
=================  ==========================================================
top level          ``tbu_top``
sort partition     ``tbu_slice``, instances ``u_slice_0`` to ``u_slice_7``
core clock         ``clk``, 1.1 GHz (0.909 ns)
ring clock         ``ring_clk``, 100 MHz, asynchronous to ``clk``
modes              ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` high)
core reset         ``rst_n``, asynchronous assertion, active low
ring reset         ``ring_rst_n``, synchronous to ``ring_clk``, active low
SRAM               ``fakeram_256x64`` behind ``tbu_sram_256x64``
sizing parameter   ``BUCKETS`` of ``tbu_slice`` (32 to 128, default 64)
=================  ==========================================================

Normal operation
----------------

Projection input
~~~~~~~~~~~~~~~~

One Gaussian is taken per ``proj_valid`` and ``proj_ready`` handshake. The
168-bit ``proj_data`` word is laid out as follows.

============  ===========  ==========================================================
bits          field        format
============  ===========  ==========================================================
[31:0]        ``id``       unsigned
[47:32]       ``mean_x``   signed, 3 fraction bits, pixels
[63:48]       ``mean_y``   signed, 3 fraction bits, pixels
[71:64]       ``ext_x``    half-size in 4-pixel units, rounded up, 255 = whole screen
[79:72]       ``ext_y``    as ``ext_x``
[95:80]       ``conic_a``  FP16
[111:96]      ``conic_b``  FP16
[127:112]     ``conic_c``  FP16
[135:128]     ``opacity``  unsigned, 0 to 255 (255 is fully opaque)
[167:136]     ``depth``    FP32 view depth
============  ===========  ==========================================================

``proj_last`` marks the last Gaussian of a batch. After the handshake that
carries ``proj_last``, ``proj_ready`` stays low until every slice has
finished sorting that batch. A batch's time therefore runs from its first
handshake to its last tile-engine word, and the next batch starts into the
free key set while the previous result drains.

Depth key
~~~~~~~~~

The 18-bit key is ``{E - 96, M[22:11]}``, a 6-bit offset-binary exponent
(offset 31) over the top 12 fraction bits, for biased exponents ``E`` from
96 to 159. Other inputs are clamped, and the first rule that matches wins:

#. ``E == 255`` and ``M != 0`` (NaN of either sign) gives ``0x3FFFF``.
#. Sign set (including -0 and negative infinity), ``E == 0`` (zero and
   denormals) or ``E < 96`` gives ``0x00000``.
#. ``E > 159`` (including positive infinity) gives ``0x3FFFF``.
#. Otherwise the key is ``{E - 96, M[22:11]}``.

Unsigned key order is then depth order, and the fraction bits below ``M[11]``
are dropped.

Tile grid and rectangle
~~~~~~~~~~~~~~~~~~~~~~~

The grid is ``tiles_x`` by ``tiles_y`` tiles, from the ring registers
``TILES_X_M1`` and ``TILES_Y_M1`` (count minus one), so the grid is 1 to 256
tiles wide and 1 to 128 high and an empty grid can't be set. Pixel ``(x, y)``
lies in tile ``(x >> 4, y >> 4)``.

With ``mx = mean_x >>> 3`` (floor, 13-bit signed) and the same for y:

* ``lo = (mx - 4 * ext_x) >>> 4`` and ``hi = (mx + 4 * ext_x) >>> 4``,
  arithmetic shifts of exact signed values.
* Both are clipped to ``[0, tiles_x - 1]``. The rectangle is empty when
  ``hi < 0`` or ``lo > tiles_x - 1``.
* ``ext_x == 255`` gives ``lo = 0`` and ``hi = tiles_x - 1`` whatever the
  mean, and ``ext_y`` likewise.

The mean tile is ``(mx >>> 4, my >>> 4)``. It is on screen when it lies
inside the grid, and then it is inside the rectangle. The anchor tile is the
mean tile with each coordinate clamped to the clipped rectangle
(``max(lo, min(hi, m))`` on each axis). For a mean on screen it is the mean
tile itself.

Tile order
~~~~~~~~~~

A Gaussian with ``opacity == 0`` or an empty rectangle gives no pairs. For
any other, the candidate tiles are the anchor tile first, then every other
tile of the rectangle in raster order (rows from ``lo_y`` to ``hi_y``, each
from ``lo_x`` to ``hi_x``). Pairs leave the top in
Gaussian order and, within a Gaussian, in candidate order. This order
decides which pairs a full slice drops, so the model follows it exactly.

Tile test
~~~~~~~~~

A tile is kept when it is the anchor tile, when the Gaussian is untested
(below), or when a lower bound of ``q = A dx^2 + 2B dx dy + C dy^2`` over
the tile is at most a bound ``T`` of ``t = 2 ln(opacity)``. Every rounding
below lowers ``q`` or raises ``t``, so a tile is never dropped where the
exact minimum over its pixel centres is at most ``t``. Extra tiles can be
kept.

Per Gaussian (``tbu_ellipse_setup``):

#. Each FP16 coefficient has sign ``s``, exponent field ``e`` and fraction
   ``f``. Its significand is ``sig = {e != 0, f}`` (11 bits) and the weight
   of its least significant bit is ``2^el`` with ``el = max(e, 1) - 25``.
#. The Gaussian is untested when ``conic_a`` or ``conic_c`` has its sign
   set or ``sig == 0``, or when any coefficient has ``e == 31``.
#. ``emax = max(el_a, el_b, el_c)``, and for each coefficient
   ``sh = min(emax - el + 1, 12)``.
#. ``a = (sig_a >> sh_a) - 1`` and ``c = (sig_c >> sh_c) - 1`` (signed,
   -1 to 1022). ``b`` is ``(sig_b + 2^(sh_b - 1)) >> sh_b`` with the sign of
   ``conic_b`` applied (-1024 to 1024).
#. The Gaussian is also untested unless ``a >= 1``, ``c >= 1`` and
   ``a * c >= b * b``.
#. Scale shift ``k``: with ``R = 8193`` for an axis whose extent code is 255
   and ``R = 4 * ext + 17`` otherwise, ``k`` is the smallest value in 0 to 7
   for which ``ceil(max(R_x, R_y) / 2^k) <= 127``.
#. ``t_rom[o] = ceil(512 * ln(o))`` for ``o`` from 1 to 255 (12 bits), and
   0 for ``o == 0``.
#. ``T = ceil(t_rom[o] / 2^(2k + emax + 9))`` when the exponent
   ``sht = 2k + emax + 9`` is positive, and ``t_rom[o] << -sht`` otherwise
   (27 bits, never saturating).

The integer form ``Q(x, y) = a x^2 + 2 b x y + c y^2`` is a lower bound of
``q / (4^k 2^(emax + 1))`` at ``x = dx / 2^k``, because the rounding errors
form a positive semi-definite remainder (``a`` and ``c`` are at least one
below their exact values and ``b`` within one half).

Per tile (``tbu_tile_test``), for tile ``(tx, ty)``:

#. Box edges in pixels, widened outward to integers:
   ``x0 = 16 tx - mx - 1`` and ``x1 = 16 tx + 16 - mx``, the same in y.
#. Scaled edges, widened again: ``xs0 = x0 >>> k`` and
   ``xs1 = -((-x1) >>> k)`` (8-bit signed), the same in y.
#. Nearest point ``px = clamp(0, xs0, xs1)``, the same in y.
#. ``hx = a px + b py`` and ``hy = b px + c py`` (half the gradient of
   ``Q`` at the point).
#. ``ux = xs0 - px`` when ``hx >= 0``, else ``ux = xs1 - px``, the same
   in y. This picks the box corner where the tangent plane is lowest.
#. ``L = hx (px + 2 ux) + hy (py + 2 uy)``, the minimum over the box of the
   tangent plane of ``Q`` at the point, which lies below ``Q`` because
   ``Q`` is convex.
#. The tile is kept when ``L <= T``.

For an axis-aligned ellipse the bound is loose only by the widening of the
box (half a pixel to a pixel and a half on each side) and by ``a`` and ``c``
being taken one unit low. It loosens further as the ellipse tilts or the
scale shift grows. The mean tile's box always contains the mean, so for a
mean on screen the anchor passes the test by itself and the rule that keeps
it costs nothing. For a mean off screen the anchor is kept even where its
test fails, so that every Gaussian with a non-empty rectangle and a
non-zero opacity has a first pair within the latency budget. Such a
Gaussian can therefore give one pair whose tile its ellipse does not reach.
The tile engine's own alpha test discards it, and it costs one place in its
slice's sort.

Key pairs
~~~~~~~~~

Tile ``(tx, ty)`` belongs to slice ``(tx + ty) mod 8`` with local index
``{ty[6:0], tx[7:3]}`` (12 bits, raster order within the slice). The sort
key is ``{local_tile[11:0], depth_key[17:0]}`` and the pair is
``{2'b00, sort_key[29:0], id[31:0]}``.

The crossbar carries two pairs a cycle. Lane 0 holds the earlier pair when
both are valid, and every slice stores lane 0 before lane 1, so a slice sees
its pairs in the order of the top's pair stream.

Slice sort
~~~~~~~~~~

A slice accepts up to 1,024 pairs a batch, at positions 0 upwards of its
accept set. Later pairs of the batch are dropped and ``stat_drop`` pulses
for each. The batch-end token starts the passes.

The sort is LSD radix on the 30-bit key, with ``log2(BUCKETS)``-bit digits
from ``key[5:0]`` upwards (64 buckets: five passes, ``key[29:24]`` last;
32 buckets: six passes, with a 0-bit pad above ``key[29]``; 128 buckets:
five passes of 7 bits, the last reading ``key[29:28]``). Each pass is stable,
so equal keys keep their arrival order.

Position ``p`` (0 to 1,023) of a set is stored in bank
``p[1:0] ^ p[3:2] ^ p[5:4] ^ p[7:6] ^ p[9:8]`` at address ``p[9:2]``. Set A
is SRAMs 0 to 3 and set B SRAMs 4 to 7, bank ``n`` of a set being its
``n``-th SRAM. The first batch after reset is accepted into set A. A batch
with pairs is accepted into the set that does not hold the previous result,
and its result lands in the other set after an odd number of passes or in
the same set after an even number. A slice with no pairs in a batch skips
the passes and leaves its set pointer where it was.

Each pass and the drain read every stored pair once, and a read enables only
the SRAMs that hold the pairs it reads. No word is therefore read twice
without a write between, which keeps the SRAM power to the accesses the sort
needs.

A pass reads one set and writes the other, and a batch is accepted into the
set that does not hold the result being drained, so no SRAM is read and
written in one cycle. The outcome wherever two requests meet on one
resource is listed in the interface notes, section Where requests meet.

Tile-engine words
~~~~~~~~~~~~~~~~~

Each slice sends its pairs in sorted order, one 48-bit word per transfer:

=======  ===============  ===============================================
bits     field            meaning
=======  ===============  ===============================================
[31:0]   ``id``           Gaussian ID
[43:32]  ``local_tile``   local tile index
[44]     ``tile_last``    last pair of its tile in this batch
[45]     ``tile_first``   first pair of its tile in this batch
[46]     ``empty``        the slice had no pairs in this batch
[47]     ``batch_end``    last word of the batch from this slice
=======  ===============  ===============================================

A slice with no pairs sends one word with ``batch_end`` and ``empty`` set
and every other field zero. The last word of a batch with pairs has
``batch_end`` and ``tile_last`` set.

Every batch gives exactly one ``batch_end`` word at each slice, in batch
order. An empty batch can finish while an earlier result still drains, for
example when small batches follow a long drain or the tile engine stalls.
The slice therefore queues one entry per finished batch (a result to read or
an empty word) in a four-entry batch-order queue, and holds ``key_ready``
low while the queue cannot take another entry. The top then stops at the
next ``proj_last`` until the queue has room.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring is an 8-bit daisy chain on ``ring_clk`` with a valid and no
back-pressure. A frame is three consecutive valid bytes: header, register
address and data. Frames are separated by at least one idle cycle.

==========  ===========================================================
header bit  meaning
==========  ===========================================================
[7:6]       start marker ``2'b10``
[5]         read (1) or write (0)
[4]         response (1) or request (0)
[3:0]       hop count
==========  ===========================================================

A node takes a header only when the previous cycle was idle or in reset,
and discards (does not forward) any frame whose start it did not see, that
lacks the marker or that is cut by an idle cycle. A complete frame is
forwarded three cycles after its last byte arrives (store and forward).
Responses pass unchanged. A request with a hop count above zero is
forwarded with the count decremented. A request with a zero count is
executed by the node and forwarded as a response with the same address,
carrying the written data for a write and the read data for a read.

Configuration written over the ring takes effect only when ``CTRL.apply``
is written. The ring node then copies the registers into its applied
configuration, marks it valid and hands it to the core through a four-phase
handshake, and the core takes it before it accepts the first Gaussian of its
next batch. An apply that arrives while a batch is in progress is taken
when ``proj_ready`` returns after that batch's sort. Register values that
were written but not applied never reach the core.

The word that crosses to the core is held in registers without reset, which
change only when a transfer starts. The core's status reaches the ring as
single-bit flags through two-flop synchronizers (``STATUS`` and ``DROP``).
Each flag has a meaning of its own, and no flag is read as data that another
flag qualifies.

Resets
~~~~~~

* A core reset alone clears the core and the slices, and leaves the ring
  registers and the applied configuration as they are. ``proj_ready`` and
  every ``te_valid`` at the top's ports are forced low from the moment
  ``rst_n`` falls. After release, ``proj_ready`` stays low until every slice
  is out of reset and the core has reloaded the applied configuration. The
  reload never uses registers written since the last apply. If the reset
  comes while a transfer is under way and a second apply waits, the first
  batch after it may run on the older configuration, and every batch runs
  on the newest once ``CTRL.apply`` reads 0. While the core is in reset,
  ``STATUS.core_reset`` reads 1 over the ring.
* A ring reset alone clears the ring node, its registers other than
  ``DROP`` to their defaults and the applied configuration's valid bit.
  The core keeps the configuration it holds and goes on accepting
  Gaussians with it, and
  ``STATUS.stale`` reads 1 until the next apply. A core reset that follows
  finds no valid applied configuration, so ``proj_ready`` stays low until
  the next apply.
* After power-up both resets have been asserted, so no configuration is
  valid and ``proj_ready`` stays low until software writes the grid and
  ``CTRL.apply``.
  A node in reset drives ``ring_out_valid`` low and ignores its input, and a
  byte in the first cycle after ``ring_rst_n`` rises is taken.
* A handshake between the domains returns to idle when either side is
  reset, so neither side waits on a request that the other has lost. The
  core's acknowledge falls only after the ring has lowered the request, in
  a core reset too, so each acknowledge ends only its own transfer.

Slice overflow
~~~~~~~~~~~~~~

Pairs past the 1,024th of a slice in one batch are dropped, counted by a
``stat_drop`` pulse each and recorded in the ring's ``DROP`` register. The
batch still ends normally and the slice drains the 1,024 it kept.

Timing budgets
--------------

Latency
~~~~~~~

From an accepted Gaussian to its first key pair written into a slice SRAM,
the latency is at most 16 cycles without contention, wherever the mean lies.
The anchor tile is issued in the walk's first group and always kept, so the
same stages serve a mean off screen.

==============================================  ======
stage                                           cycles
==============================================  ======
port register                                   1
depth key, rectangle, ellipse setup             3
tile walk                                       1
tile test                                       5
pack and pair FIFO                              1
crossbar register, column launch register       2
slice input register, bank write                2
total                                           15
==============================================  ======

The ellipse setup and the tile test each take one stage more than the first
plan, because a multiplier followed by an adder does not fit a 0.909 ns
stage in ASAP7 at the slow corner. That leaves one cycle of margin. The
project's latency test measures the R7 Gaussian and Gaussians whose means
lie off each edge and corner of the screen.

Batch cycles
~~~~~~~~~~~~

Evenly spread pairs are 1,024 a slice, with tiles and depths at random and
in an order unrelated to the bank map. A batch of 8,192 of them is accepted
in 4,096 cycles at two pairs a cycle. Each pass reads 1,024 pairs at two a cycle in
512 cycles, plus about 50 cycles for the pipeline, the conflict FIFOs and the
prefix sum of the next digit, so five passes take about 2,810 cycles. The
drain takes 1,024 cycles, the top's latency 15 and the tile-engine register
slice one more, for about 7,950 in all against the 8,500 allowed. At 32
buckets a sixth pass adds about 550. The workload measured 7,901 cycles
(run 20, before the register slices on all eight ports).

A pass stalls for one cycle each time a scatter write finds its conflict
FIFO full, and at no other time. Evenly spread keys seldom fill a FIFO, so
after the ``proj_last`` handshake of each such batch ``proj_ready`` returns
within 2,810 cycles, which includes the top's latency and done tracking.
Neither this nor the 8,500-cycle bound holds for an order built against
the bank map, which sends both lanes of every read pair to one bank in
every pass (about 4,900 cycles from ``proj_last`` to ``proj_ready``).

Floorplan and clocking
----------------------

Slice
~~~~~

Set A is a column of four SRAMs on the west edge, mirrored so that the pins
face east. Set B is a column on the east edge with its pins facing west.
The offset table, histograms and scatter logic sit in the central column
between the pin faces. ``key_*`` pins are on the north edge (M5),
``te_*`` pins on the east edge (M6, above the SRAM obstructions) and scan
pins on the south edge (M5).

The sizes follow from the SRAMs, the netlist and the top's track grid:

* The height is fixed at 190.08 um. It holds a column of four SRAMs
  (16.72 x 42.0 um each) with gaps of about 6.6 um between them, and it is
  330 steps of the top's 0.576 um slice grid and 2,970 M6 tracks, 594 of
  them reserved.
* The core is 1.08 um (four rows) inside the outline. Its width must hold
  the synthesized cells, their scan twins and the eight SRAMs at 52%
  utilization, in steps of 1.728 um (32 sites, 36 M5 and 27 M7 pitches),
  and the outline is never narrower than 95.04 um, which is 2:1. The
  netlist asks for no more than that, so the 2:1 limit sets the width.
* The outline is then 95.04 x 190.08 um (18,065.20 um2) and the core
  92.88 x 187.92 um (17,454 um2). The SRAMs (5,617.9 um2) take 32.2% of the
  core, which leaves 3,458 um2 for cells at 52%.
* Rows keep 2.16 um off the SRAM faces, which leaves a logic column 55.12 um
  wide.

Run 14 placed the slice at 52.1% and routed it at 55.5%, the clock tree,
fanout and hold buffers making the difference.

Top
~~~

The slices sit in two rows of four, all in R0 with their key pins facing
north. Slice ``s`` is in row ``s / 4`` counted from the north and column
``s % 4`` counted from the west, so slices 0 to 3 form the north row. A
band of top logic runs along the north edge above a channel. The
projection pins sit on the west edge beside the band, so the pipeline runs
west to east along it, with the crossbar at its centre.

The outline follows from the slice and from the netlist of the top's own
logic. Slice origins snap to 0.576 um, a common multiple of the M1 to M7
pitches, so the top's tracks run exactly over the slice's own.

=============================  ================================================  ===========
item                           derivation                                        um
=============================  ================================================  ===========
column pitch                   95.04 + 12 channel, rounded down to 0.576         106.56
vertical channels (three)      106.56 - 95.04                                    11.52
row pitch                      190.08 + 12 channel, rounded down to 0.576        201.60
channel between the rows       201.60 - 190.08                                   11.52
west, south and east margins   3.0 for the port buffers, rounded up to 0.576     3.456
width                          3.456 + 3 x 106.56 + 95.04 + 3.456                421.632
north edge of the slices       3.456 + 201.60 + 190.08                           395.136
channel under the band         setting                                           12.00
band                           from the netlist, below                           31.614
height                         395.136 + 12.00 + 31.614, on the 0.27 row grid     438.75
core                           0.54 inside the die on each side                  420.552 x 437.67
=============================  ================================================  ===========

The die is 184,991.04 um2 (1.041:1) and the core 184,063 um2. Channels
come out at 11.52 to 12.00 um, since rounding down to the slice grid can
only narrow them.

The band and the channel under it hold the top's own cells. The band was
sized at the freeze from ``(A x 1.35 / 0.45 + 30^2) / 421.632`` um for both,
where ``A`` is the synthesized cell area, 1.35 allows for scan twins and
repair, 0.45 is the band's utilization, and the keep-out's 900 um2 is added
since no cell can stand there. Less the 12 um channel and rounded up to the
row grid, the netlist of run 12 gave a band of 31.614 um. The first plan's
estimate of about 420 by 425 um with a 20 um band assumed the 17,000-cell
estimate of the top's logic, which came out at 40,397 cells at first
synthesis (run 2) and 41,936 at the synthesis of the frozen RTL (commit
``d31ac82``).

The outline is frozen at 421.632 x 438.75 um, since one more row of band
(0.27 um) would take the die to 185,104.9 um2, over its goal of
185,000 um2. The band therefore keeps its 31.614 um, and the floorplan
stage reports the netlist's growth as the band's utilization instead,
``A x 1.35`` over the band and its channel less the keep-out (17,489 um2),
and stops above 50%. The register slices on every tile-engine port took
``A`` to 6,048.8 um2 and the band to 46.7%.

The 30 x 30 um keep-out takes the north-east corner (x 391.632 to
421.632 um, y 408.75 to 438.75 um). It lies within the east end of the
band, 1.614 um above the band's south edge, over the east slice column and
the east margin. It does not reach the channel under the band.

Pins
~~~~

* West edge (M4): the 171 projection pins, ``clk`` and ``rst_n`` on every
  other track (0.096 um) from the north end down, within the top 20 um of
  the edge, about 16.6 um in all.
* East edge (M6): each row's 200 tile-engine pins on every other reserved
  M6 track (0.64 um) over the east slice of that row, about 128 um centred
  on the slice's own ``te_*`` pins, so that the words of the west columns
  run straight across the slices east of them.
* South edge (M5, every fourth track, 0.192 um): each column's 24 slice
  scan pins under it, and the 39 ring, ``scan_en`` and top scan pins at the
  foot of the channel between the first and second columns.

Register slices
~~~~~~~~~~~~~~~

Every tile-engine port passes through a register slice with a skid entry
(``u_te_skid_0`` to ``u_te_skid_7``, 98 flops each) in the vertical channel
west of the east slice column, near the east pins, each bit in the row of
its pin. A slice's word crosses to the channel in one cycle and from the
channel to the pin in the next, so neither path has to cross the die within
the output budget.

Crossing nets
~~~~~~~~~~~~~

No cell can stand over a slice, so a net that crosses one can only be
buffered in the channels. The slices obstruct M1 to M6 but for their
reserved M6 tracks, so a run across a slice is on M7 where it runs north to
south and on a reserved M6 track where it runs east to west. The plan is
made by a script before global placement, from the netlist and the slice
outlines:

* Every net of at most 16 loads whose run from its driver passes over a
  slice, on both L-shaped paths, gets a repeater in the channel in front of
  each slice it crosses, 1.5 um off the slice edge on the driver's side and
  level with the run. A run's far end lies over the slice being crossed, so
  each segment is one slice and one channel long.
* A run that ends in the band gets a second repeater where it leaves the
  slice, so the segment ends there and the band's own wiring stays free for
  the repairs.
* The repeaters are held through global placement and then legalized. The
  segments are kept from the repairs, whose buffers could only land over a
  slice. The cells of a register slice are taken where its held flops stand,
  and the top's other cells in the band.
* Wider nets (the scan enable, the resets of the top's own registers) are
  left to the repair's buffer trees in the channels.

=============================================  ====================================================
nets                                           repeaters
=============================================  ====================================================
key buses and valids to the south row          one each, under the band, over the column
south row's ready and status to the band       one in the row channel and one under the band
tile-engine words and readies, slices 0 and 4  two, in the channels east of columns 0 and 1
tile-engine words and readies, slices 1 and 5  one, in the channel east of column 1
tile-engine words and readies, slices 3 and 7  one, in the east margin, towards the channel west
register slices to the east pins               one each, in the channel west of column 3
scan chains of the north row                   one each, in the row channel or the south margin
=============================================  ====================================================

The worst segment is a slice height and a channel, 204.5 um, driven by a
``BUFx6f``. On M7 its wire is about 2.6 kOhm and 30 fF, so its far end sees
about 40 ps of wire delay and well under the 320 ps slew limit at SS; the
placement estimate, which takes every wire at the average of M2 to M7,
gives 296.7 ps of slew for it (run 21). On run 21's global routes every
segment that the router put on M6 or M7 met the slew limit, but the router
took 280 horizontal segments of the tile-engine band round the slices on
M2 and M3, with up to 1.4 ns of slew. Three things in its view of the
slice edges caused it, and each is now kept out of that view (run record
"Top with cleared slice edges and clock trunks held to M6-M7"):

* the channels' M6 straps, which ended inside the global-route tile on a
  slice's west edge and now end 1.2 um short of every slice edge;
* the slices' M6 supply bundles, which the global router's copy of the
  abstract now carries on M5;
* the top's ``VIA67`` onto those bundles, left out of the global routes
  and put back before the database is written.

With all three, no segment goes round a slice, and the worst far-end slew
of a segment at the end of the global-route stage is 190.3 ps (run 23).

Clocks
~~~~~~

``clk`` feeds the top and, through the top's tree, each slice's ``clk``
pin. Clock trunks route on M6-M7 in the top and on M5-M6 in the slices.
Skew across the hierarchy is at most 100 ps. ``ring_clk`` clocks only the
ring node.

The slices' pins are fed by a trunk of their own, an H-tree from the clock
port with a tap over each pair of pins and a leaf buffer over each pin,
since each slice clocks its registers its own insertion after its pin. The
top's registers get the tree builder's tree in two parts: one over the
band, rooted in the band, and one along the vertical channel where the
tile-engine register slices stand, fed from the channel's north end.
With a single tree over both, the root stood over the slices in the
middle of the die and the band's registers came one or two buffers apart
(run 23: 535 to 693 ps at global route). The column is delayed at its
root until its registers' mean is within 10 ps of the band's. A leaf net
whose registers, with their buffer, span more than 50 um is cut into runs
of at most 50 um, each on a copy of the leaf buffer at the run's centre,
so that no register changes its depth (run 25: no clock pin over 60 ps of
slew at SS on global routes, 84 before). After the
tree, whichever of the top's registers and the slice trunk comes out
earlier is delayed at its root, a buffer at a time, until the slices'
mean register arrival is within 15 ps of the top's at SS.

The global router keeps a trunk net on M6-M7 on its first route only, and
its congestion passes bring some back on the signal layers (157 of 276
trunk nets in run 23, one of them 100 um on M2-M3 and 268 ps late). Each
trunk net with wire off M6-M7 after a global route gets a comb on them
instead, a spine on M6 along its pins' middle row and a drop on M7 to each
pin, which replaces its route and its guides.

The 100 ps must hold the following parts, each taken at its worst corner.
The measured column shows where the design stands and which part is open.

================================================  ========  ===================================
part                                              budget    measured
================================================  ========  ===================================
slice's own tree, register to register            50 ps     54 ps (run 14)
alignment of the slices' mean to the top's mean   15 ps     -13.2 ps SS, +6.4 ps FF after the tree;
                                                            -25.9 / -3.7 ps at global route (run 25)
top's own tree, register to register              25 ps     61 ps (613 to 674 ps) at global route,
                                                            late arrivals at SS (run 25)
routing after the tree (trunk and leaves)         10 ps     40 ps between the slice rows (run 20)
================================================  ========  ===================================

OCV is not in this sum: flat timing applies the 5% derates of sign-off to
both levels, and the skew it reports is of the arrivals themselves. Run
20 read 142 ps at SS, so the top's own tree and its routed trunk are the
parts to close.

Scan
~~~~

Full scan with clock gating. Each clock gate's test enable is ``scan_en``.
Chains stay within one level and one clock, so no lockup latch is needed,
and none is longer than 1,000 flops. The synchronizer flops (``tbu_sync``
and the core reset synchronizer) are left out of the chains.

=========  ==================================  ======  ===================
level      flops on the chains                 chains  scan ports
=========  ==================================  ======  ===================
slice      4,401                               6       0 to 5 of the slice
top        7,950 on ``clk`` (7,558 at freeze)  8       48 to 55
top        114 on ``ring_clk``                 1       56
=========  ==================================  ======  ===================

The counts are the flops of the RTL, synchronizer flops left out. Slice
``s`` takes top chains ``6s`` to ``6s+5``, so the top has 57 scan inputs and
outputs. The top's count grew from 6,039 when its tile test and ellipse
setup gained a stage each, again with the anchor tile and the applied
configuration, and by 392 with the register slices on the ports of slices
2, 3, 6 and 7 (see RTL freeze). Its eight chains on ``clk`` then hold 993
to 994 flops each, six under the limit. That count is derived from the RTL
and has not been stitched in a run yet. The scan flops have only an
inverting output, so the data inverts at every flop along a chain.

DFM rules
---------

A rule script applies the product's DFM rules at build time to a run-time
copy of the kit, as restrictions only:

* one site of placement padding on each side of every flop, clock gate and
  cell with five or more signal pins;
* a routing blockage on every fifth M6 track inside the slices, for the
  top's routes over them;
* a routing blockage on every fourth M7 track across the top, for the SoC's
  routing;
* clock trunks on M5-M6 in the slices and M6-M7 in the top;
* the north-east keep-out as a placement blockage and routing blockages on
  M1 to M7.

Power
-----

Every SRAM is taken at 3 mW. Both levels have one supply pair, ``VDD`` and
``VSS``.

Slice grid
~~~~~~~~~~

* Rails on M1 and M2 (18 nm) along every row.
* M5 straps 0.12 um wide every 5.4 um across the whole outline. They reach
  the SRAMs' M4 supply bars from above.
* M6 straps are bundles of four minimum-width (32 nm) wires on the free
  tracks between two reserved tracks. A wider strap would need 72 nm to a
  wire on the reserved track, and the width table gives no width that fits.
  ``VDD`` has a bundle every 16 groups of five tracks (5.12 um) and ``VSS``
  one 8 groups after it. Each wire gets one cut on each M5 strap of its net,
  29 nm west or east of the strap's centre on alternate wires, to keep the
  33 nm V5 spacing. The bundles are the slice's supply pins.

Top grid
~~~~~~~~

* Rails on M1 and M2, M5 straps 0.12 um wide every 1.296 um and M6 straps
  0.288 um wide every 1.35 um, outside the slices. The M6 straps end 1.2 um
  short of every slice edge, so that the nets that cross a slice on its
  reserved tracks can climb to M6 beside it.
* Each M5 strap meets every rail of its net with an M2-M5 via stack whose
  M3 piece joins three V2 cuts at the M3 pitch. The strap pitch (36 M3
  pitches), the step from a ``VDD`` strap to its ``VSS`` strap (0.216 um, 6
  pitches) and the first strap's offset put every cut on an M3 track, so a
  stack takes exactly three M3 tracks and leaves the next at the minimum
  spacing. Off the tracks (1.35 um and 0.192 um up to run 30), each piece
  stood 15 nm from the next track on both sides, under the 18 nm spacing:
  five tracks were lost at every stack, and the band's M3 spacing markers
  lay beside them. The grid stage stops if any M2-M3 supply via is off a
  track.
* M7 straps one track (32 nm) wide on the middle track between two
  reserved tracks, each net every 16 tracks (1.024 um) and ``VSS`` half a
  pitch from ``VDD``. A wider strap would break the wide-metal spacing to a
  wire on a reserved track. Extra M7 wires of each net run over the middle
  of every slice, each joined to the M8 straps of its net above, because a
  slice's current leaves each pin wire at its middle.
* M8 straps 0.8 um wide, each net every 2.7 um, the north-most pair ending
  0.3 um under the core's north edge.
* M9 straps 1.6 um wide, each net every 10.8 um (39 a net). They are the
  block's supply pins.
* Each M7 strap joins the slice's M6 bundles where it crosses them, through
  the kit's ``VIA67`` on every other wire of a bundle to keep the V6 pitch.
  The next strap takes the wires in between, so every wire is fed.

IR budget
~~~~~~~~~

The drops of the two levels add at the slice pins, so the 3% static
IR-drop limit is split between them. The top takes 1.5%, from its M9 pins
to the slice pins and its own cells. Each slice takes 1.5%, from its M6
pins to its cells and SRAMs.

Sign-off read 0.50% on ``VDD`` and 0.47% on ``VSS`` in the slice (run 16)
and 0.94% and 0.86% in the top (runs 17 and 19), 1.44% and 1.33% in all.
Run 20 was not measured, and the figures rest on the SRAM's typical-only
view and the 3 mW per SRAM, so they are estimates. The analysis holds the
supply ideal at every M9 pin shape, so the drop in the SoC's grid above
them is outside this budget.

RTL freeze
----------

The RTL is frozen at commit ``d31ac82``, the last change for the second
review's cases. A later RTL change needs a reason from a report, a review or
a failing test, and is listed here with that reason.

Register slices on every tile-engine port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reason is run 20's slack report (run record "Top route: abstracts with
a design rule width, and a post-route repair stage", section Results). The
tile-engine outputs missed by 165.6 ps at SS. They were the ``te_data`` of
slices 2, 3, 6 and 7, wired from the slice pins straight to the east pins
across a 286 ps wire (run 19) in which no cell can be sized. ``te_ready``
into the same slices gave the worst hold, -19.0 ps at FF on 45 endpoints.

Every slice's tile-engine port now passes through a ``tbu_te_skid``
(``u_te_skid_0`` to ``u_te_skid_7`` in ``tbu_top``) in the vertical channel
west of the east slice column. ``te_valid`` and ``te_data`` leave from its
flops, ``te_ready`` ends at its flops and the ready to the slice is a
register. Before, only slices 0, 1, 4 and 5 had one. The change has these
effects:

* A word of slices 2, 3, 6 and 7 reaches its port one cycle later. All
  eight ports now have the same latency, and each still carries one word a
  cycle (interface notes, section Tile-engine ports).
* The last word of a batch can leave one cycle later, which adds at most
  one cycle to the batch time.
* The top gains 392 flops on ``clk``, and its chains grow to 993 to 994
  flops (section Scan).
* Run 20's worst setup path, ``te_ready`` into the held ``te_data``
  registers of the register slices (-124.3 ps at SS), is not removed by
  this change.

The top's bench passes all 16 items on the change (commit ``4798ec5``),
with a batch of 7,902 cycles against 7,901 before.

Register slice reset after the slice's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reason is a failing bench case (design review R17). A core reset whose
``rst_n`` pulse falls and rises between two ``clk`` edges holds
``core_rst_n`` low for two edges, so the register slices left reset before
the slices' output registers had cleared and took one word of the cut
batch. Each register slice is now also held in reset by its slice's
``slice_rst_n`` registered once, so that it leaves reset with the slice's
output register. This adds eight flops to the top. The reset run of the
bench covers both pulses and passes with the change, and the batch stays
at 7,902 cycles.

Core reset in the ring crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reason is two failing bench tests, ``second_apply`` and ``drop_pulse``,
which the reload run takes after its own rounds (each also runs alone by
its ``+test`` name).

* With two applies waiting, a core reset soon after the core had taken the
  first cleared the core's acknowledge and its request synchronizer while
  the ring's request was still high. After the release the core took that
  request again, and the ring read the one acknowledge twice. The second
  ended the next transfer as taken, so the waiting apply never reached the
  core while ``CTRL.apply`` read 0. In ``tbu_ring_cdc`` the acknowledge now
  falls only once the synchronized request is low, in a core reset too,
  and the core reset no longer clears the request synchronizer.
* ``DROP`` was cleared only while ``core_rst_n`` was low, which ends two
  ``clk`` edges before the slices' status flops reset. After a pulse
  between two edges it kept a drop from the last cycle before a slice's
  reset. ``drop_seen`` is now held clear for those two edges as well, from
  a two-flop copy of the core reset, which adds two flops to the top.

On the RTL before the change ``second_apply`` sends its probe on the
first grid in 4 of its 10 rounds and ``drop_pulse`` reads ``DROP`` with
bits set in all 3 of its rounds. With the change both pass, and so does
every other bench run.
