Rigaudon-TBU interface
======================

The block has one projection input, eight tile-engine outputs, a
configuration ring and scan. Every data port is a valid/ready stream on
``clk``, and a word moves in a cycle where both are high at the rising edge.
The function behind the ports is fixed in the specification.

Top ports
---------

==================  ===  ======  =====  ==========================================
port                dir  width   edge   use
==================  ===  ======  =====  ==========================================
``clk``             in   1       west   core clock, 1.1 GHz
``rst_n``           in   1       west   core reset, asynchronous assertion
``proj_valid``      in   1       west   Gaussian offered
``proj_ready``      out  1       west   Gaussian taken
``proj_data``       in   168     west   Gaussian, layout in the specification
``proj_last``       in   1       west   last Gaussian of the batch
``te_valid``        out  8       east   one bit a slice
``te_ready``        in   8       east   one bit a slice
``te_data``         out  384     east   slice ``s`` at ``[48s+47:48s]``
``ring_clk``        in   1       south  ring clock, 100 MHz
``ring_rst_n``      in   1       south  ring reset, synchronous to ``ring_clk``
``ring_in_valid``   in   1       south  byte from the previous unit
``ring_in_data``    in   8       south
``ring_out_valid``  out  1       south  byte to the next unit
``ring_out_data``   out  8       south
``scan_en``         in   1       south  scan shift enable, also every clock gate's test enable
``scan_in``         in   57      south  chains 0 to 47 are the slices' (six each), 48 to 56 the top's
``scan_out``        out  57      south
==================  ===  ======  =====  ==========================================

Budgets, as constrained in the SDC against the mean clock arrival at the
registers:

=================================================  ======  ======
ports                                              input   output
=================================================  ======  ======
``proj_*`` (``func``)                              360 ps  360 ps
``te_*`` (``func``)                                450 ps  450 ps
``ring_in*``, ``ring_rst_n``, ``ring_out*``        4.5 ns  4.5 ns
every port (``shift``)                             4.5 ns  4.5 ns
=================================================  ======  ======

Drivers are ``BUFx2_ASAP7_75t_R`` and every output load is 5 fF.

Projection port
~~~~~~~~~~~~~~~

* ``proj_data`` and ``proj_last`` are sampled with ``proj_valid``.
  ``proj_valid`` may rise and fall freely, and the port does not require
  a source to hold a word it has offered.
* After the handshake with ``proj_last`` set, ``proj_ready`` is low until
  every slice has sorted that batch.
* ``proj_ready`` is low from the moment ``rst_n`` falls, through the reset
  and until the slices are out of reset and the applied configuration has
  been reloaded. With no valid applied configuration (after power-up, or a
  ring reset followed by a core reset) it stays low until the next
  ``CTRL.apply``. A word offered in the cycle where ``rst_n`` falls is not
  taken.

Tile-engine ports
~~~~~~~~~~~~~~~~~

* Slice ``s`` drives ``te_valid[s]`` and ``te_data[48s+47:48s]`` and reads
  ``te_ready[s]``. The word layout is in the specification.
* Every port passes through a register slice with one skid entry in the
  top (``u_te_skid_0`` to ``u_te_skid_7``). ``te_valid`` and ``te_data``
  leave from its flops, ``te_ready`` ends at its flops, and the ready that
  the slice sees is a register.
* A word reaches the port in the cycle after it leaves its slice, on all
  eight ports. For slices 2, 3, 6 and 7 this is one cycle more than before
  the change listed in the specification, section RTL freeze.
* ``te_valid[s]`` stays high with its word unchanged until the word is
  taken. With ``te_ready`` high, a port carries one word a cycle.
* When ``te_ready`` is low with a word at the port, the register slice takes
  at most one more word from the slice into its skid entry, and the slice
  sees its ready low from the next cycle. Once ``te_ready`` rises, the two
  held words and the slice's next words leave on consecutive cycles.
* The eight ports are independent, so one engine's back-pressure stalls only
  its own slice, until that slice's next batch needs the set still being
  drained, and then the whole block through ``proj_ready``.
* Every ``te_valid`` is forced low from the moment ``rst_n`` falls. Words not
  yet taken when the core reset falls, in the slices or in the register
  slices, are lost.

Ring ports
~~~~~~~~~~

The frame format and node behaviour are in the specification. A byte
appears on ``ring_out_*`` one ``ring_clk`` cycle after the node's output
register loads it.

Slice ports
-----------

===============  ===  =====  =====  ===============================================
port             dir  width  edge   use
===============  ===  =====  =====  ===============================================
``clk``          in   1      north  core clock from the top's tree
``rst_n``        in   1      north  synchronous reset, active low, registered at the edge
``key_valid``    in   2      north  lane valids, lane 0 is bit 0
``key_data``     in   128    north  lane 0 at ``[63:0]``, lane 1 at ``[127:64]``
``key_end``      in   1      north  batch-end token
``key_ready``    out  1      north  slice is in its accept phase
``te_valid``     out  1      east
``te_ready``     in   1      east
``te_data``      out  48     east
``stat_drop``    out  1      north  one-cycle pulse for each dropped pair
``stat_busy``    out  1      north  a batch is being sorted or drained
``scan_en``      in   1      south
``scan_in``      in   6      south
``scan_out``     out  6      south
===============  ===  =====  =====  ===============================================

Every key and tile-engine output leaves the slice from a register, and every
key input is registered before any logic. ``te_ready`` is the exception: it
steers the output register and its skid buffer in the cycle it arrives,
through about four gate levels, as a valid/ready sender must. In the top,
every slice's ``te_ready`` comes from the skid flop of its register slice.

* A beat is a cycle with ``key_valid != 0`` or ``key_end`` high. ``key_end``
  comes in a beat of its own, with ``key_valid == 0``, after the batch's
  last pair.
* The top presents a beat only while it sees ``key_ready`` high. The slice
  takes every beat presented to it until it has registered a batch-end
  token, and ``key_ready`` falls within three cycles of that token reaching
  its port if the slice has pairs to sort. After a batch-end token, the
  next beat may come only while ``key_ready`` is high and at least four
  cycles after the token. An earlier beat is forbidden.
* ``key_ready`` stays low from then until the last pass ends. A slice
  without pairs in the batch need not lower it.
* The top counts a slice as done with a batch once eight cycles have passed
  since the batch-end token left the crossbar and the slice's ``key_ready``
  is high.
* The slice registers ``rst_n`` at its edge, so it enters and leaves reset
  one cycle after the port. ``key_ready`` is low from then until at least
  one cycle after the slice leaves reset.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each slice port is registered on both sides of the boundary. The longest
key wire runs from the column launch register in the top's north band to a
bottom-row slice's north edge (about 240 um with repeaters in the
channels). A tile-engine word runs from its slice's east edge to its
register slice in the channel west of the east column, about 215 um from
the first column, 110 um from the second, under 12 um from the third and
about 95 um back across its own slice from the east column. The register
slice's output then has about 100 um to the east pins in the next cycle.
The slice takes 60% of a period for the path inside its edge on the key
inputs and 50% on the tile-engine outputs, so its SDC uses 360 ps of input
delay on ``key_*`` and 450 ps of output delay on ``te_*``, the same figures
as the top's own ports.

Ring registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - address
     - name
     - bits
     - reset
     - access and meaning
   * - 0x00
     - TILES_X_M1
     - 8
     - 0x77
     - RW. Grid width in tiles minus one (default 120 tiles).
   * - 0x01
     - TILES_Y_M1
     - 7
     - 0x43
     - RW. Grid height in tiles minus one (default 68 tiles).
   * - 0x02
     - CTRL
     - 1
     - 0
     - Bit 0 ``apply``. Writing 1 copies the registers into the applied configuration and sends it to the core. It reads 1 until the core has taken it.
   * - 0x03
     - STATUS
     - 4
     - --
     - RO. Bit 0 ``core_reset``, bit 1 ``stale`` (1 while no applied configuration is valid, after power-up or a ring reset until the next apply), bit 2 ``apply`` pending, bit 3 ``busy`` (any slice).
   * - 0x04
     - DROP
     - 8
     - 0 at a core reset
     - RO. Bit ``s`` is set when slice ``s`` has dropped a pair since the last core reset or since the core last took an apply. The bits come from the core, so a core reset clears them and a ring reset does not.
   * - 0x05
     - ID
     - 8
     - 0xB7
     - RO. Block identifier.

Reads of other addresses return 0 and writes to them are ignored. Bit 7 of
``TILES_Y_M1`` reads 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - both lanes to one slice in one cycle
     - Lane 0 is stored at position ``n``, lane 1 at ``n + 1``.
   * - both lanes to one bank in a pass
     - Reads can't meet, because positions ``2i`` and ``2i+1`` always differ in bank. Scatter writes queue in that bank's conflict FIFO in lane order, and the pass stalls while any FIFO is full.
   * - both lanes in one bucket
     - Lane 0 takes offset ``o``, lane 1 offset ``o + 1``, and the table adds two.
   * - lane 1 only to a slice
     - Stored at the next free position, as lane 0 would be.
   * - a slice past 1,024 pairs
     - The pair is dropped with a ``stat_drop`` pulse and the slice's ``DROP`` bit is set. The batch ends normally.
   * - ring write during a batch
     - The register changes at once, and the core sees it only after the next apply.
   * - apply during a batch
     - Taken by the core when ``proj_ready`` returns after that batch's sort, before the first Gaussian of the next batch. Until then ``CTRL.apply`` reads 1 and ``DROP`` keeps that batch's bits, for longer behind a stalled tile engine.
   * - apply in the cycle of the first handshake of a batch
     - The accepted Gaussian's batch runs on the old configuration, and the new one applies from the next batch.
   * - ring read of STATUS during a core reset
     - ``core_reset`` reads 1, and the other bits go on following the design. ``busy`` falls once the reset has cleared the slices, and ``stale`` and ``apply`` belong to the ring node.
   * - ring read of DROP across a core reset
     - Each bit reads either its value before the reset or 0, which is its value since the reset. No bit reads anything else.
   * - ring write of a grid register, then a core reset before the apply
     - The core reloads the last applied configuration. The written value waits for the next apply.
   * - ring reset, then a core reset before an apply
     - No configuration is valid, and ``proj_ready`` stays low until the next apply.
   * - core reset during a configuration transfer
     - The held word does not change while the transfer is under way. After the reset the core reloads a configuration before ``proj_ready`` rises (with a second apply waiting, see the specification, section Resets).
   * - batches with no pairs at a slice while its earlier result drains
     - Each gets its own empty word, in batch order, after the earlier result's last word. With the four entries of the slice's batch-order queue full, ``proj_ready`` stays low after the next ``proj_last``. Empty words already past the queue are not counted (the slice's output register and its three skid entries, and the top's register slice), so up to six more batches can wait at a port as empty words.
   * - two ring frames back to back without an idle cycle
     - The second frame's header is not taken and the frame is discarded.
   * - core reset with words waiting at tile-engine ports
     - ``te_valid`` falls at once, and the words in the slices and in the
       register slices are lost.
   * - ``te_ready`` low in the cycle a slice offers a word, with a word
       already at the port
     - The offered word goes into the skid entry, the word at the port stays,
       and the slice sees its ready low from the next cycle. The two words
       leave in their order once ``te_ready`` is high.
   * - both lanes of a slice dropped in one cycle
     - One ``stat_drop`` pulse in the next cycle and one owed, which is sent
       in a later cycle without a drop. The debt saturates at 1,023 pulses.
   * - a second apply before the core has taken the first
     - The applied copy takes the newest registers. If the first transfer has
       not started, one transfer carries the newest. Otherwise a second
       transfer follows the first, and a batch that starts between the two
       runs on the older configuration.
   * - read and write of one SRAM in a cycle
     - Can't happen. A pass reads one set and writes the other, and a batch
       is accepted into the set that the drain is not reading.
   * - ``proj_valid`` in the cycle ``rst_n`` falls
     - Not taken, since ``proj_ready`` is already low.
