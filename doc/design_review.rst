Design review
=============

The architecture plan was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards. Only faults shown with a failing case were kept. The plan carries
every fix below, and the specification states them bit for bit.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` falls 0.3 ns into a cycle with ``proj_valid`` and
       ``proj_ready`` high. The source retires the Gaussian while the port
       register clears, and the slices keep sending words of a batch that
       never ends.
     - high
     - ``proj_ready`` and every ``te_valid`` are ANDed with the
       asynchronously asserted output of the core reset synchronizer.
     - bench run ``test=reset`` (handshake offered in the reset cycle and in
       the first cycle after release)
   * - R2
     - With a two-flop synchronizer on the ring reset, the first byte after
       release is lost and the next one is parsed as a header. A mid-frame
       reset splits a frame between nodes.
     - high
     - ``ring_rst_n`` is synchronous and chain-wide. Frames carry a start
       marker, a node takes a header only after an idle or reset cycle,
       fragments are discarded, and a node in reset drives no output.
     - bench run ``test=ring``
   * - R3
     - Extents saturate at 1,020 pixels, so a sigma-600 Gaussian on a
       4,096-pixel screen loses tile 63.
     - high
     - Extent code 255 means the whole screen on that axis.
     - model unit test for the R3 Gaussian, bench run ``test=empty``
   * - R4
     - A row-by-row walk gives two cycles for a 1x2 rectangle, so a batch of
       mixed 1x2 and 2x1 Gaussians takes about 9,990 cycles.
     - high
     - Four candidates a cycle in raster order across row ends and into the
       next Gaussian.
     - bench run ``test=workload`` (1x2, 2x1, 2x2 and mixed batches,
       ``FIGURE batch_cycles``)
   * - R5
     - With ``bank = p[1:0]``, one depth for every Gaussian makes passes 4
       and 5 write runs of 32 keys into one bank, about 8,710 cycles.
     - high
     - The bank is the XOR fold of the position's bit pairs, and accept
       writes also go through the conflict FIFOs.
     - bench run ``test=workload`` (one-depth batch)
   * - R6
     - Batch 2 waits 2,810 cycles at the crossbar for batch 1's sort, and
       takes about 10,750 cycles from its first handshake.
     - medium
     - ``proj_ready`` is held low after ``proj_last`` until every slice has
       sorted, so a batch runs from its first handshake to its last word.
     - bench run ``test=workload`` (back-to-back batches, each timed)
   * - R7
     - A thin 45-degree Gaussian whose first hit lies in the last group of
       its top row writes its first pair 17 to 18 cycles after acceptance.
     - medium
     - The mean tile is tested first and always kept, and the bound holds
       for Gaussians whose mean is on screen. R13 extends this to means off
       screen.
     - the project's latency test (``tests/latency``), R7 Gaussian included
   * - R8
     - About 4,260 flops a slice do not fit four chains of 1,000.
     - medium
     - Six chains a slice, recounted after the first synthesis.
     - target-check script (chain lengths) and the scan shift simulation
   * - R9
     - ``E = 95`` keeps its fraction and sorts above ``E = 96``, and negative
       infinity and negative NaN each matched two rules.
     - low
     - The whole key is clamped in a stated order: NaN, then sign, zero,
       denormal and small exponents, then overflow.
     - model unit tests at every boundary, bench run ``test=depth``
   * - R10
     - The locked cell counts are twice the estimates.
     - medium
     - None. Each level's ceiling is twice its estimate because synthesis
       settings alone move a count by half. ``BUCKETS`` is set from the first
       synthesis, and the counts are reported against the estimates.
     - cell counts at first synthesis in the runs table

Second review
-------------

A second review of the plan, made once the RTL existed, worked four more
cases through it. The specification now carries their fixes, and R13 and R14
changed the RTL. Each case is covered by a directed test, which was run on
the RTL before those changes (commit ``6f14642``) and after them (commit
``d31ac82``). At ``6f14642`` every bench run also fails the power-up checks
of R14.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Batch 1 puts 1,024 pairs in slice 0, which then drains for at least
       1,024 cycles. Batches 2 and 3 each have one Gaussian that reaches
       slice 1 alone, so slice 0 owes an empty word for each while batch 1
       still drains, and more batches pile up when ``te_ready[0]`` stalls.
       Those empty words can be lost or sent out of order.
     - high
     - Every batch gives exactly one ``batch_end`` word at each slice, in
       batch order. A four-entry batch-order queue in the slice holds the
       finished batches, and a full queue holds ``key_ready`` low, so the
       top stops at the next ``proj_last``.
     - bench run ``test=backlog`` at both levels: ``te_ready[0]`` held low
       through batch 1 (the top must stop after four or five batches), then
       low for 600 to 1,111 cycles at a time, with nine small batches behind
       the drain. Its checks pass at both commits, and the top stopped after
       batch 4 in both.
   * - R12
     - A core reset lands while the ring still sees a configuration transfer
       under way, or while it reads status. The core could take a word that
       changes under it, and a read could return status bits that the core
       never held.
     - medium
     - The word that crosses to the core is held in registers without reset,
       which change only when a transfer starts. Status crosses as single-bit
       flags, each through its own two-flop synchronizer, so a ``DROP`` bit
       reads its value before the reset or 0.
     - bench run ``test=handoff``: 20 core resets, each 0 to 9 ring cycles
       after an apply frame and at phases 0.5 ns apart across one ring
       period, while a ``DROP`` read (one slice's bit set) and a ``STATUS``
       read follow the apply. Each reset is followed by a batch that tells
       the applied grid from the others. ``tests/handoff/run.sh`` repeats the run with a check bound
       into the crossing that the held word changes only when a transfer
       starts (it fails when the crossing reloads the word every cycle). Their
       checks pass at both commits.
   * - R13
     - A circular Gaussian at (1900, 800) with a 1/255 radius of 400 px, on a
       screen 1,600 pixels wide (``tiles_x = 100``). Its mean tile is off
       screen, so the walk starts at the rectangle's first row and reaches
       its first kept tile 62 candidates (16 walk cycles) later, so the first
       pair misses the bound of 16 cycles.
     - medium
     - The anchor tile (the mean tile clamped to the rectangle) is issued in
       the walk's first group and always kept, wherever the mean lies.
     - the latency test with the example, means beyond each edge and corner,
       a tilted ellipse that misses its anchor and a 400 px radius beyond a
       corner, and off-screen Gaussians in ``test=workload`` and
       ``test=random``. At ``6f14642`` six latency cases failed (three over
       the bound, three with no anchor pair within 64 cycles) and
       ``test=workload`` and both ``test=random`` runs sent wrong words. At
       ``d31ac82`` all 22 latency cases take 15 cycles and the runs pass.
   * - R14
     - The core runs an applied grid of 100 x 100. Software writes
       ``tiles_x = 120`` but neither ``tiles_y`` nor ``CTRL.apply``, and then
       the core is reset. The reload reads the ring registers, so the core
       runs 120 x 100. After a ring reset, a core reset likewise loads the
       default grid, which was never applied.
     - high
     - The ring node keeps an applied copy of the configuration with a valid
       bit, and a core reset reloads only that copy. A ring reset clears the
       valid bit, and with no valid copy (also after power-up)
       ``proj_ready`` stays low until the next apply.
     - bench run ``test=reload``, and every run, which applies its grid after
       power-up and fails if ``proj_ready`` rises before. At ``6f14642``
       every run failed at power-up and ``test=reload`` sent batch 2 on the
       120 x 100 grid. At ``d31ac82`` all pass.

Tile-engine register slices
---------------------------

Commit ``4798ec5`` puts a register slice with one skid entry
(``tbu_te_skid``) on the tile-engine port of every slice, where before only
slices 0, 1, 4 and 5 had one. The register slices sit in the vertical
channel west of the east slice column and are reset by ``core_rst_n``. The
ready that a register slice gives its slice is the inverse of the skid
entry's valid, so it comes from a flop, and ``te_valid`` at the port is
ANDed with ``te_rst_sync_n`` after it. We worked three cases through
the RTL and the testbench. The testbench changes were run at ``4798ec5``, at
the commit before it (``a414d6a``) and on copies of the RTL with one fault
each, and R15 to R17 give what they showed. R18 needs a routed top with the
eight register slices.

The bench takes twelve runs at most, and its list is full, so the cases of
R15 to R17 were added to ``test=reset``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - ``te_ready`` is low for 32 to 60 cycles and then high for one
       cycle, toggled every cycle, and low for two cycles in three, on every
       slice while a result of 1,024 words drains. In the first cycle of a
       stall the register slice takes the slice's next word into its skid
       entry, and from the next cycle the slice's own output stage holds.
     - none shown
     - None. No word was lost, repeated or reordered, ``te_valid`` stayed
       high with its word unchanged while it waited, and a word was taken in
       every cycle with ``te_ready`` high, as the interface notes state.
     - bench run ``test=reset``: batch 4 drains under the four patterns, and
       the words taken under each are counted on every slice (6, 48, 32 and
       96). Every run also checks that a result leaves at one word a cycle
       while ``te_ready`` stays high. A register slice that drops its skid
       entry fails ``test=reset`` with wrong words, one that lowers
       ``te_valid`` while a word waits fails it on the hold rule, and one
       that takes a word only into an empty output register fails it with
       a gap (and the pattern counts, with the gap check removed).
   * - R16
     - ``rst_n`` falls 0.3 ns into a cycle in which the output register and
       the skid entry of every port hold words: with ``te_ready`` low, with
       ``te_ready`` rising in that cycle, and with words moving at one a
       cycle. The register slice clears at the second edge after the fall
       and the slice's output register at the fourth, so the slices go on offering words
       into the register slice meanwhile, and with ``te_ready`` high the
       register slice drops a word that the engine never saw.
     - none shown
     - None. ``te_valid`` falls with ``rst_n``, the words held and offered
       are lost as the interface notes state, and after the release the
       engine sees nothing until the first word of the next batch.
     - bench run ``test=reset``, one round for each case on batch 2. After
       each reset ``te_ready`` stays low until 64 cycles after ``proj_ready``
       rises and is then high for 64, with no word allowed, and batch 2,
       offered again, must begin with its first word. A register slice that
       ignores the reset fails the first round, and a port without the
       ``te_rst_sync_n`` gate fails as ``rst_n`` falls.
   * - R17
     - ``rst_n`` is low for 0.3 ns between two ``clk`` edges, with words
       waiting at every port. The synchronizer holds ``core_rst_n`` low for
       two edges, so the register slice leaves reset at the fourth edge,
       before the slice's output register has cleared (the slice registers
       its reset). The register slice takes the slice's next word of the cut
       batch and shows it once ``te_rst_sync_n`` has risen, and every engine
       can take one word from before the reset.
     - medium
     - Fixed in the RTL. Each register slice is also held in reset by its
       slice's ``slice_rst_n`` registered once more, so that it leaves
       reset no earlier than the slice's output register clears.
     - bench run ``test=reset``, which now ends with two pulse rounds (a
       reset across one ``clk`` edge and one between two edges) and passes
       with the fix (16 of 16 bench items). ``test=pulse`` runs the two
       rounds alone. The round between two edges fails on all eight ports
       at ``4798ec5``, and at ``a414d6a`` the four ports without a register
       slice already failed the first round, showing a word for one cycle
       and then dropping ``te_valid`` while it waited.
   * - R18
     - The crossing of a first-column port at SS and FF. The word leaves
       its slice's output register and must reach its register slice in the
       channel west of the east column within a period, about 215 um over
       two slices on the reserved M6 tracks with repeaters only in the
       channels between, and the ready must come back the same way into the
       slice's ``te_ready``, which steers its output stage. In the next
       cycle the register slice's word crosses the east column (about
       100 um) to the east pins, where no repeater can stand.
     - open
     - To be measured on the first routed top with the eight register
       slices (figures below).
     - not yet run

The measurements for R18 are to be taken on the routed top with the
signed-off slice, from the sign-off timing at SS (setup, and hold) and FF
(hold) and from the project's flat-timing script. The slice keeps 432 ps of
each tile-engine path inside its edge, because its SDC takes 450 ps of
input and output delay on ``te_*``.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 10 10

   * - path or net
     - what is measured
     - limit
     - SS
     - FF
   * - longest repeated net from a first-column slice's ``te_data`` or
       ``te_valid`` pin to its register slice
     - wire length, repeaters and their channel, worst segment over one
       slice (length and slew at its far end), net delay
     - 0.32 ns slew
     - open
     - open
   * - net from an east-column slice's ``te_data`` or ``te_valid`` pin
       back over its own slice (about 95 um) to its register slice
     - wire length and slew at the register slice, with no repeater over
       the slice
     - 0.32 ns slew
     - open
     - open
   * - slice output register to ``skid_data``, ``out_data`` and
       ``out_valid`` of its register slice, flat
     - setup slack, hold slack, and clock skew between the slice's clock
       pin and the register slice
     - 0 ps slack
     - open
     - open
   * - ``skid_valid`` of the register slice to the slice's ``te_ready`` pin,
       then into the slice's output stage, flat
     - net length and delay, setup slack, hold slack
     - 450 ps to the pin, 0 ps slack
     - open
     - open
   * - ``te_ready`` east pins to the 98 loads of each register slice (the
       two valids and both data registers)
     - setup slack with 450 ps input delay, hold slack, net length
     - 0 ps slack
     - open
     - open
   * - register slice ``out_data`` and ``out_valid``, and ``te_rst_sync_n``,
       to the ``te_data`` and ``te_valid`` east pins, across the east column
     - setup slack with 450 ps output delay, net length and slew at the pin
     - 0 ps slack
     - open
     - open

Lower-priority points
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - point
     - answer
     - covered by
   * - After a ring reset alone the ring registers show defaults while the
       core runs an older configuration.
     - ``STATUS.stale`` reads 1 until the next apply. A later core reset
       finds no valid applied configuration (R14).
     - bench runs ``test=ring`` and ``test=reload``
   * - Any linear interleave maps a streak along one direction to one slice,
       here the anti-diagonal.
     - Kept. A streak of a few dozen tiles is far below a slice's 1,024
       pairs, and overflow is dropped and counted.
     - bench run ``test=overflow``
   * - The tile-engine output of the west column has about 90 ps of margin
       in the estimate.
     - Placed timing of the top showed -123 ps on the west columns' paths,
       so the top has a register slice with a skid entry beside the east
       pins on the ports of slices 0, 1, 4 and 5, and on every port since
       ``4798ec5`` (R15 to R18).
     - placed timing of the top, bench runs ``test=random`` (back-pressure
       on every ``te_ready``) and ``test=reset``
   * - ``tiles_x`` or ``tiles_y`` of 0.
     - The registers hold the count minus one, so an empty grid can't be
       set.
     - bench run ``test=config``
   * - The same-bucket bypass, the conflict-FIFO stall of keys already read,
       and the handshake after a one-sided reset.
     - Handled as ordinary cases of the specification.
     - bench runs ``test=workload``, ``test=random``, ``test=reset`` and
       ``test=ring``
