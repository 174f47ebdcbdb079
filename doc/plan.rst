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
next batch. An apply that arrives while a batch is in progress waits for
that batch's last Gaussian to be accepted. Register values that were
written but not applied never reach the core.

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
  reload never uses registers written since the last apply. While the core
  is in reset, ``STATUS.core_reset`` reads 1 over the ring.
* A ring reset alone clears the ring node, its registers to their defaults
  and the applied configuration's valid bit. The core keeps the
  configuration it holds and goes on accepting Gaussians with it, and
  ``STATUS.stale`` reads 1 until the next apply. A core reset that follows
  finds no valid applied configuration, so ``proj_ready`` stays low until
  the next apply.
* After power-up both resets have been asserted, so no configuration is
  valid and ``proj_ready`` stays low until software writes the grid and
  ``CTRL.apply``.
  A node in reset drives ``ring_out_valid`` low and ignores its input, and a
  byte in the first cycle after ``ring_rst_n`` rises is taken.
* A handshake between the domains returns to idle when either side is
  reset, so neither side waits on a request that the other has lost.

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

A batch of 8,192 evenly spread pairs (1,024 a slice) is accepted in 4,096
cycles at two pairs a cycle. Each pass reads 1,024 pairs at two a cycle in
512 cycles, plus about 50 cycles for the pipeline, the conflict FIFOs and the
prefix sum of the next digit, so five passes take about 2,810 cycles. The
drain takes 1,024 cycles and the top's latency 15, for about 7,950 in
all against the 8,500 allowed. At 32 buckets a sixth pass adds about 550.

A pass stalls for one cycle each time a scatter write finds its conflict
FIFO full, and at no other time. Evenly spread keys seldom fill a FIFO, so
after the ``proj_last`` handshake of each such batch ``proj_ready`` returns
within 2,810 cycles, which includes the top's latency and done tracking.

Floorplan and clocking
----------------------

Slice
~~~~~

The slice is a rectangle of about 95 by 190 um at 52% utilization,
counting cells and SRAMs over the core. Set A is a column of four SRAMs on
the west edge, mirrored so that the pins face east. Set B is a column on the
east edge with its pins facing west. The offset table, histograms and
scatter logic sit in the central column between the pin faces. ``key_*``
pins are on the north edge and ``te_*`` pins on the east edge.

Top
~~~

The top is about 420 by 425 um. A band of top logic about 20 um high runs
along the north edge, then a 12 um channel, then two rows of four slices with
12 um channels between them. The 30 x 30 um keep-out at the north-east
corner covers the east end of the band and of the channel under it.
Projection pins sit on the west edge beside the band, so the pipeline runs
west to east along it, with the crossbar at its centre. Tile-engine pins are
on the east edge, and ring and scan pins on the south edge.

Clocks
~~~~~~

``clk`` feeds the top and, through the top's tree, each slice's ``clk``
pin. Clock trunks route on M6-M7 in the top and on M5-M6 in the slices.
Skew across the hierarchy is at most 100 ps. ``ring_clk`` clocks only the
ring node.

Scan
~~~~

Full scan with clock gating. Each clock gate's test enable is ``scan_en``.
Chains stay within one level and one clock, so no lockup latch is needed,
and none is longer than 1,000 flops. The synchronizer flops (``tbu_sync``
and the core reset synchronizer) are left out of the chains.

=========  =========================  ======  ===================
level      flops at synthesis         chains  scan ports
=========  =========================  ======  ===================
slice      4,401                      6       0 to 5 of the slice
top        7,558 on ``clk``           8       48 to 55
top        114 on ``ring_clk``        1       56
=========  =========================  ======  ===================

The counts are the flops on the chains of the RTL at freeze, synchronizer
flops left out. Slice ``s`` takes top chains ``6s`` to ``6s+5``, so the top
has 57 scan inputs and outputs. The top's count grew from 6,039 when its
tile test and ellipse setup gained a stage each, and again with the anchor
tile and the applied configuration. Eight chains on ``clk`` keep each under
950 flops.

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

Every SRAM is taken at 3 mW. The 3% static IR-drop limit is split 1.5% to
the top (from its M9 pins to the slice pins and its own cells) and 1.5% to
each slice (from its M6 pins to its cells and SRAMs).

RTL freeze
----------

The RTL is frozen at commit ``d31ac82``, the last change for the second
review's cases. A later RTL change needs a reason from a report, a review or
a failing test, and is listed here with that reason.
