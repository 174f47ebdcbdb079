Rigaudon-TBU integration notes
==============================

Rigaudon-TBU (``tbu_top``) is a hard block of 421.632 x 438.75 um in ASAP7
with eight sort slices (``tbu_slice``) placed inside it. Projected Gaussians
enter on its west edge, depth-sorted tile lists leave for eight rasterizer
tile engines on its east edge, and a daisy-chained configuration ring and
the scan ports sit on its south edge. The function is fixed in the
specification and the ports and registers in the interface notes.

The block is not signed off. The open items, with their figures, are listed
at the end. Every figure of the top rests on the slice's abstract and on the
SRAM's typical-only view, so it is an estimate.

Instantiation
-------------

The SoC carries two units, one per eye. Both are the same netlist and
layout, with no parameter or strap to set. The ring addresses a node by its
hop count, so the ring master tells the units apart by their place on the
chain. ``ID`` reads 0xB7 on both.

* Each unit has its own projection stream and its own eight tile engines.
  On the ring both units take the same ``ring_clk`` and ``ring_rst_n``.
* ``make handoff`` gathers the views of each level: GDS, LEF, Liberty at
  SS, FF and TT, netlist, SPEF and the SDC of each mode. The target is
  written but has not been run end to end from a clean checkout.
* The views assume R0, which puts the keep-out at the north-east corner.
  Mirrored placement was not analysed.
* The block's origin must sit on a multiple of 0.064 um in x from the SoC's
  M7 track origin, so that the open M7 tracks of the abstract fall on the
  SoC's own tracks.
* The current views were written from run 20, whose tile-engine ports are
  those of the RTL before the change described under Tile-engine ports
  below. The views must be written again from a layout of the released
  RTL.

Ports
-----

The SDC of each mode sets the budgets below. Every input but the clocks is
driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. Minimum
delays are 0 ps. Setup uncertainty is 27 ps and hold uncertainty 8 ps, with
5% OCV. Budgets count from the mean clock arrival at the block's
registers, not from its clock pin, so the SoC's clock tree must balance its
own port registers against the block's. The Liberty views carry the
block's insertion delay in their arcs.

West edge
~~~~~~~~~

The pins are on M4, every other track, in the top 20 um of the edge.

=================  ===  =====  ==============  =============================================
port               dir  width  budget          inside the block
=================  ===  =====  ==============  =============================================
``clk``            in   1      --              clock tree root, 1.1 GHz
``rst_n``          in   1      909 ps max      the two reset synchronizers' clears, no hold check
``proj_valid``     in   1      360 ps          handshake gate, then the port register or skid entry
``proj_data``      in   168    360 ps          port register or skid entry
``proj_last``      in   1      360 ps          port register or skid entry
``proj_ready``     out  1      360 ps          a register ANDed with the reset synchronizer
=================  ===  =====  ==============  =============================================

The three fraction bits of ``mean_x`` and ``mean_y`` (``proj_data[34:32]``
and ``proj_data[50:48]``) are not read.

East edge
~~~~~~~~~

The pins are on M6, on every other reserved M6 track over the east slice
column. Each row's 200 pins span about 128 um beside its east slice.

==============  ===  =====  ======  ======================================================
port            dir  width  budget  inside the block
==============  ===  =====  ======  ======================================================
``te_valid``    out  8      450 ps  register slice flop ANDed with the port reset synchronizer
``te_data``     out  384    450 ps  register slice flops
``te_ready``    in   8      450 ps  register slice flops (98 per port, through their enables)
==============  ===  =====  ======  ======================================================

South edge
~~~~~~~~~~

The pins are on M5, every fourth track. The scan pins of each column's two
slices sit under it. The ring, ``scan_en`` and the top's nine chains sit at the
foot of the channel between the first and second columns (about x = 104 um).

===================  ===  =====  ============  ======================================
port                 dir  width  budget        inside the block
===================  ===  =====  ============  ======================================
``ring_clk``         in   1      --            ring node clock, 100 MHz
``ring_rst_n``       in   1      4.5 ns        ring node, synchronous reset
``ring_in_valid``    in   1      4.5 ns        node input register
``ring_in_data``     in   8      4.5 ns        node input register
``ring_out_valid``   out  1      4.5 ns        node output register
``ring_out_data``    out  8      4.5 ns        node output register
``scan_en``          in   1      --            every scan flop and clock gate, 0 in ``func``
``scan_in``          in   57     see below     first scan flop of each chain
``scan_out``         out  57     see below     last scan flop of each chain
===================  ===  =====  ============  ======================================

The ring budgets are against ``ring_clk``. In ``func`` the scan ports are
held only to one core period (909 ps, and ``scan_out`` without the clock
latency); ``scan_in`` counts from the mean clock arrival at the block's
registers, as in ``shift``, with no hold margin asked beyond it. In ``shift`` every port but ``rst_n`` has 4.5 ns each way, the
ring chain's ports against ``ring_clk`` and the rest against ``clk``.

The block SDC takes its clock reference (``at_mean_arrival``) from a Tcl
file installed with the sign-off command, which the SoC's tools will not
have.
The SoC should time the block from its Liberty views.

Tile-engine ports
~~~~~~~~~~~~~~~~~

Every tile-engine port passes through a register slice with one skid entry
(``u_te_skid_0`` to ``u_te_skid_7``) in the vertical channel west of the
east slice column, so all eight ports are registered on the block's side
and have the same latency. The handshake is given in the interface notes,
section Tile-engine ports. Before the RTL change listed in the
specification, section RTL freeze, only slices 0, 1, 4 and 5 had a
register slice, and ports 2, 3, 6 and 7 now deliver each word one cycle
later than they did.

Clocks
------

=============  ==========================  =======  ==========================================
clock          frequency                   pin      feeds
=============  ==========================  =======  ==========================================
``clk``        1.1 GHz (909 ps), 100 MHz   west     the top's logic and the eight slices
               in ``shift``
``ring_clk``   100 MHz                     south    the ring node only, asynchronous to ``clk``
=============  ==========================  =======  ==========================================

Each clock must run while the reset of its domain is asserted, because
every functional flop resets synchronously. ``ring_clk`` must also run for
the core to reload its configuration after a core reset. At other times it
may stop, since the core goes on with the configuration it holds, and a
reload after a core reset waits for it. The SoC must clock every node of a
ring chain from one ``ring_clk``. Between ``clk`` and ``ring_clk`` the block
has only synchronizers and a four-phase handshake, each path bounded to one
core period in the SDC.

Resets
------

``rst_n`` (active low) is asserted asynchronously and released through a
two-flop synchronizer inside the block. ``ring_rst_n`` (active low) is
synchronous to ``ring_clk`` and must be driven from a ``ring_clk`` register.

Power-up
~~~~~~~~

#. Start both clocks and assert both resets.
#. Hold ``ring_rst_n`` low for at least one rising edge of ``ring_clk`` and
   release it on the same edge at every node of the chain. The bench uses
   two edges.
#. Hold ``rst_n`` low for at least four rising edges of ``clk``. The reset
   passes three registers on its way to the slices' flops, which reset on
   the fourth edge. The bench holds it for about 40 cycles at power-up and
   for at least 20 in most of its reset tests. A later core reset may be a
   shorter pulse: the reset run also takes one across a single ``clk`` edge
   and one between two edges, and no word from before the reset reaches a
   tile engine after either.
#. Release ``rst_n`` at any time. The core leaves reset three ``clk`` edges
   after the synchronizer takes the release, and the slices two edges after
   the core.
#. Write ``TILES_X_M1``, ``TILES_Y_M1`` and ``CTRL.apply`` on each unit
   over the ring. No configuration is valid after power-up, so
   ``proj_ready`` stays low until the apply.
#. ``proj_ready`` rises once every slice is out of reset and the core has
   taken the applied configuration. ``CTRL.apply`` reads 0 once the ring
   node has seen the core take it.

The time from the apply frame to ``proj_ready`` is set by two synchronizer
passes through the ring domain (a few ``ring_clk`` cycles) and was not
measured as a figure.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Core reset alone** clears the core and the slices and keeps the ring
  registers and the applied configuration. ``proj_ready`` and every
  ``te_valid`` fall at once when ``rst_n`` falls, so neither port completes
  a transfer from then on. Gaussians already taken, and words waiting in
  the slices or the register slices, are lost. The tile engines see no
  ``batch_end`` word for the batch that was cut, so the SoC should reset
  them with the block or have them drop a partial batch. After the release
  the core reloads a configuration before ``proj_ready`` rises (with a
  second apply waiting, see the specification, section Resets), and the
  source starts a new batch. During the reset
  ``STATUS.core_reset`` reads 1 over the ring, and ``DROP`` restarts from 0.
* **Ring reset alone** clears the ring node, sets its registers other than
  ``DROP`` to their defaults and marks the applied configuration invalid.
  The core keeps its configuration and goes on taking Gaussians.
  ``STATUS.stale`` reads 1 until the next apply. A node in reset drives ``ring_out_valid`` low and ignores
  its input, so frames in flight are lost and the master must send them
  again. A byte in the first ``ring_clk`` cycle after the release is taken.
  A core reset that follows before the next apply leaves ``proj_ready``
  low until that apply.

Configuration ring
------------------

Every node's ``ring_out_valid`` and ``ring_out_data`` drive the next node's
``ring_in_valid`` and ``ring_in_data``. The ring master drives the first
node and reads the last node's output. With only the two units on the
ring, the first is hop 0 and the second hop 1. A node forwards a frame
three ``ring_clk`` cycles after its last byte arrives, five cycles from
header in to header out.

The ring has no back-pressure. A frame is three bytes (header, address,
data) on consecutive cycles, and frames need at least one idle cycle
between them. The header is ``{2'b10, read, response, hop[3:0]}``. Some
examples for hop 0:

=============================  ===============  ===============
frame                          sent             returned
=============================  ===============  ===============
write ``TILES_X_M1`` = 99      0x80 0x00 0x63   0x90 0x00 0x63
write ``CTRL.apply``           0x80 0x02 0x01   0x90 0x02 0x01
read ``STATUS``                0xA0 0x03 0x00   0xB0 0x03 status
=============================  ===============  ===============

To start the chain, the master releases ``ring_rst_n``, writes the grid and
``CTRL.apply`` to every unit, and reads ``CTRL`` of each until bit 0 reads
0. A frame that does not return was lost, and the master sends it again.

The ring ports are registered on both sides, so a direct connection from
one unit's ``ring_out`` to the next unit's ``ring_in`` is a register to
register path in one ``ring_clk`` period. The 4.5 ns budgets on each side
do not add up to a guarantee for that path (each side's internal share is
5.5 ns), so the SoC must time it from the Liberty views.

Scan
----

Scan is full, muxed-D, with clock gating. ``scan_en`` selects the scan
input of every scan flop and is the test enable of every clock gate.
Chains stay within one level and one clock, so there is no lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - chains
     - ports
     - clock
     - flops per chain
   * - 0 to 47
     - slice ``s`` on ``6s`` to ``6s+5``
     - ``clk``
     - 733 to 734 (run 14)
   * - 48 to 55
     - top
     - ``clk``
     - 944 to 945 (run 12), 993 to 994 derived for the released RTL
   * - 56
     - top
     - ``ring_clk``
     - 114 (run 12)

* The scan flops have only an inverting output, so data inverts at every
  flop along a chain.
* The synchronizer flops, including the two core reset synchronizers, are
  not on any chain.
* Chain 56 ends on the register that drives ``ring_out_data[5]``. During
  shift the ring outputs, the tile-engine outputs and ``proj_ready``
  toggle with scan data, so the next ring node, the tile engines and the
  projection source must be held in reset or must ignore them.
* The register slices add 392 flops on ``clk`` to the top, which leaves the
  top's eight ``clk`` chains within six flops of the 1,000 limit. The count
  of 993 to 994 is derived from the RTL and has not yet been stitched in a
  run.
* No test patterns are delivered and no fault coverage was measured. The
  project's own scan shift simulation passed on run 20 (68 items).

Abstract
--------

The LEF abstract obstructs M1 to M6 over the whole outline, and M7 except
the reserved tracks outside the keep-out. M8 and M9 are not obstructed.

* Every fourth M7 track, from the first (x = 0.016 + 0.256 n um from the
  origin), is open over the whole height of the outline for the SoC's
  routing, but for the 30 um where it passes through the keep-out. The
  abstract opens 1,647 of them. Between them M7 is obstructed one track
  at a time: each M7 track that is not open carries an obstruction of the
  minimum width (0.032 um) on its centre line, as the top's own wires do,
  and the gaps between two such obstructions can hold no wire. Strips
  several tracks high were used before; a router's track assignment puts
  a via cost along the border of an obstruction wider than two tracks,
  which reached over the open tracks between the strips, and in the top's
  own routing over the slices that sent wires onto obstructed tracks (run
  record "Top routes over the slices: crossing rows and one obstruction per
  track").
* The M7 obstructions carry a design rule width of 0.032 um, the minimum
  width, which every M7 shape in the top has. The SoC's router should then
  keep only the minimum spacing to them, not the wide-metal spacing.
* No signal shape of the top lies on a reserved M7 track (project's DFM
  check, run 20).
* The keep-out is 30 x 30 um at the north-east corner (x 391.632 to
  421.632 um, y 408.75 to 438.75 um). It holds no cells and no routing on
  M1 to M7, the block's or the SoC's: the block keeps its own out by
  placement and routing blockages, and the abstract obstructs it on those
  layers, so that the SoC's router keeps out too. The project's target
  check holds it free of cells, rows, pins and M1 to M7 wire, but its
  result on the routed top is not in the run records.
* M8 and M9 carry the block's supplies only and are not open to signals.
  The M8 straps are given as shapes of the supply pins.
* The project's abstract check (``make check-abstract``) holds the
  abstract to these rules and to the database: pins on their edges,
  exactly the reserved tracks open, every open track free of the block's
  own wires. It passed on an abstract written from run 21's placed top,
  and on the track-by-track abstract written by hand from run 25's
  global-route database; the abstract of a routed top was not checked.

Power
-----

``VDD`` and ``VSS`` are pins on M9, in vertical straps 1.6 um wide. Each
net has a strap every 10.8 um and the two nets alternate 5.4 um apart,
which gives 39 pin shapes per net across the width. The block has one
supply domain and no power switch.

The 3% static IR-drop limit is counted from the M9 pins and shared between
the levels, whose drops add at the slice pins:

.. list-table::
   :header-rows: 1
   :widths: 46 10 26 18

   * - level
     - share
     - measured (VDD / VSS)
     - run
   * - top, from the M9 pins to the slice pins and its own cells
     - 1.5%
     - 0.94% / 0.86%
     - 17, 19
   * - slice, from its M6 pins to its cells and SRAMs
     - 1.5%
     - 0.50% / 0.47%
     - 16
   * - both levels (own sum)
     - 3%
     - 1.44% / 1.33%
     - 16, 17, 19

The IR drop was not measured on run 20, whose final netlist fails the
workload. Every SRAM is taken at 3 mW. The block drew 451.7 mW at the
workload in run 19 (sign-off), and a slice 53.7 mW in run 16. Dynamic drop
was not analysed.

What the SoC's grid must deliver:

* A connection to each of the 39 M9 pin shapes of each net. The analysis
  holds the supply ideal at all of them.
* The supply at those pins within the SoC's own drop budget, since the
  block's 3% is used up by its two levels.
* The block's current, about 0.65 A for the 451.7 mW of run 19 at the
  kit's TT supply of 0.7 V.

SRAM view
---------

The slices use ``fakeram_256x64`` from the ASAP7 platform, which has a
typical view only. Its delays take a 10% derate each way at every corner,
and its power is taken as 3 mW from the specification's limit rather than
from the view. Timing through the SRAMs, the slice's Liberty views, every
timing figure of the top and of flat timing, power and IR drop rest on that
view, so they are estimates. The simulation model of the macro is the
project's own behavioural model.

Open items
----------

The slice is signed off (SIGNOFF PASS in run 16, on the run 15 layout). The
top is not. Its runs 19 and 20 left out DRC, coverage, mutants, gate-level
simulation and the RTL comparison, and run 19 the bench too. The items
below are those of the pending list and the README at this commit.

.. list-table::
   :header-rows: 1
   :widths: 24 64 12

   * - item
     - figure
     - run
   * - top structure
     - The post-route stage's slew split left ``column_data[379]`` undriven and one net with two drivers. The stage is fixed, but the top was not routed again.
     - 20
   * - top equivalence
     - ``u_slice_2/key_data[123]`` and ``u_slice_6/key_data[123]`` differ from the synthesized netlist, from the same net.
     - 20
   * - top constraints
     - The same two slice inputs are unconstrained.
     - 20
   * - top power
     - Not measured, since the workload fails on the final netlist. Run 19 read 451.7 mW.
     - 20, 19
   * - top IR drop
     - Not measured, for the same reason. Run 19 read 0.94% on VDD and 0.86% on VSS.
     - 20, 19
   * - top LVS
     - 187 shorts, VDD to VSS among them (177 in run 19).
     - 20
   * - top routing
     - 4,254 router markers. Sign-off finds 3,965 violations (M2 end-of-line 1,002, M3 spacing 916, M4 end-of-line 307, M6 shorts 294) and 423 shorts.
     - 20
   * - top DRC
     - Not run on the run 19 and run 20 GDS. On the run 17 GDS, 21 of 24 judged rules failed with 5,738 markers in the 379 of 1,892 windows that the deck ran.
     - 18
   * - top setup
     - -124.3 ps at SS, 110 of 16,482 endpoints (``te_ready`` into the held ``te_data`` registers, and slice ``te_valid`` into the register slices).
     - 20
   * - top tile-engine outputs
     - -165.6 ps at SS (``te_data`` of slices 2, 3, 6 and 7 wired straight to the ports, before the register slices).
     - 20
   * - top hold
     - -6.2 ps at SS and -19.0 ps at FF, 45 endpoints (``te_ready`` into the slices), the same in ``shift``.
     - 20
   * - top clocks
     - Port registers up to 88.4 ps from the mean at SS against 45.5 ps (241 of 752 over), and 39 register clock pins over the 60 ps slew limit at TT (worst 214.6 ps).
     - 20
   * - top electrical
     - 90 pins over the 0.32 ns slew limit at SS (worst 0.83 ns), on nets that cross the slices.
     - 20
   * - flat timing (own check)
     - Setup -159.4 ps at SS, hold -14.3 ps at FF, skew 142.0 ps at SS and 124.2 ps at FF against 100 ps, with the signed-off slices.
     - 20, 16
   * - DFM compliance (own check)
     - Top: 772.12 um of ``clk`` and 4.09 um of ``ring_clk`` trunk wire off M6-M7. Slice: 12.97 um of trunk wire off M5-M6. Reserved tracks free and padding kept at both levels.
     - 20, 15
   * - slice utilization (own check)
     - 55.5% routed against 52% +- 3% (52.1% placed).
     - 14, 15
   * - slice hold margin
     - +2.1 ps at FF, below the 4 to 6 ps that flat timing can lose inside a block.
     - 16
   * - whole flow
     - ``make signoff`` and ``make handoff`` have not been run end to end from a clean checkout.
     - --

Every figure of the top in this table comes from a layout whose tile-engine
ports of slices 2, 3, 6 and 7 had no register slice. No layout of the
released RTL has been run yet.
