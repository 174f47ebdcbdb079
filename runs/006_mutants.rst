Mutants and the CI run
======================

The first run of ``tests/ci.sh`` on a fresh clone of commit ``2983adf``
took about 21 minutes, with the bench and mutants of both levels beside the
slice flow, and closed with ``11 passed, 0 failed``.

=================================  =======  ==================
step                               seconds  result
=================================  =======  ==================
model unit tests                   9        pass
case files current                 4        pass
lock                               1        pass
latency                            29       pass, 13 cycles
slice flow to global placement     148      pass
slice early sign-off               34       PARTIAL, no failure
slice target checks                3        pass
target checks on a bad input       4        pass (fails as meant)
top early sign-off                 92       PARTIAL, no failure
slice bench and mutants            810      pass
top bench and mutants              1,237    pass
=================================  =======  ==================

Both mutant checks met their bars, with these survivors:

* top: ``tbu_xbar.sv:119`` (``advance && beat_end`` stuck at 0, so the top
  stops waiting after the batch-end token), ``tbu_slice_scatter.sv:221`` (a
  constant bit of the conflict-FIFO fill test), ``tbu_slice_scatter.sv:120``
  (``hold`` stuck at 0) and ``tbu_slice_drain.sv:162`` (``hold_last`` stuck
  at 1);
* slice: ``tbu_slice_scatter.sv:221`` (twice), ``tbu_slice_drain.sv:208``
  (``out_load`` stuck at 1), ``tbu_slice_scatter.sv:279`` (writes seen idle
  too early), ``tbu_slice_hist.sv:41`` (bit 8 of one bucket's count),
  ``tbu_slice.sv:264`` (a read-port select) and ``tbu_slice_ctrl.sv:106``
  (the controller's reset).

The causes are in the bench, not the design: no case fills a conflict FIFO,
stalls the drain around a tile boundary, puts 256 keys of one lane into
every bucket, or resets the core in mid-sort, and the workload run reports
batch cycles without failing on them. Each gets a better test.

Second run, after the better tests
----------------------------------

The bench gained a failing bound on batch cycles, a ``proj_ready`` check
after ``proj_last``, a bank-conflict batch, a heavy-bucket batch, a reset in
mid-sort and boundary-aligned back-pressure (commit ``b8ab57c``). CI on a
fresh clone of commit ``511c2ce`` took about 27 minutes and closed with
``11 passed, 0 failed``. Both mutant checks met their bars again:

* top, 3 survivors (from 4): ``tbu_slice_scatter.sv:221`` (a constant bit of
  the conflict-FIFO fill test), ``tbu_slice_scatter.sv:120`` (``hold`` stuck
  at 0) and ``tbu_slice_drain.sv:162`` (``hold_last`` stuck at 1);
* slice, 4 survivors (from 7): ``tbu_slice_scatter.sv:221`` (``fill ==
  3'd3`` inverted), ``tbu_slice_drain.sv:208`` (``out_load`` stuck at 1),
  ``tbu_slice_scatter.sv:279`` (writes seen idle too early) and
  ``tbu_slice.sv:264`` (a read-port select stuck at 1).

The bank-conflict batch drives both lanes into one bank for 64 cycles of
the first pass, yet the scatter's fill and stall mutants survive it, so a
FIFO is still never held full long enough to show a wrong stall. Longer
conflicts in later passes, and ready patterns keyed to the word after a
boundary, are the next tests.

Third run, on the slice's last survivors
----------------------------------------

The mutant check of the slice on commit ``4be2de4`` met its bars with three
survivors, none of which changes a word at the ports:

* ``tbu_slice.sv:264``, ``pass_bank == BANK`` stuck at 1 in
  ``g_port[2].pass_hit``. SRAM 2 is also read on every pass read of set A,
  and its macro register then holds a word that nothing selects.
* ``tbu_slice_scatter.sv:221``, ``fill == 3'd3`` inverted in one bank's
  ``filling``. The pass holds for a cycle on every beat whose two writes
  meet in that bank, not only when its FIFO is full. The workload still
  finished within 8,500 cycles.
* ``tbu_slice_scatter.sv:279``, ``|stage_valid`` stuck at 0 in
  ``writes_idle``.

The specification now says that every stored pair is read once by each pass
and by the drain, and that a pass stalls only on a full conflict FIFO, so
that ``proj_ready`` returns within 2,810 cycles of each workload batch's
``proj_last`` handshake. The macro model fails a second read of a word with
no write between, and the workload run fails on the sort bound (commit
``0de6ecd``). Neither adds a run.

Each mutation was applied to a scratch copy of the RTL. The extra SRAM 2 read
stops the empty run with:

.. code-block:: text

   %Error: fakeram_model.sv:38: Assertion failed in tbu_tb.dut.u_slice_0.u_sram_2.u_ram:
   tbu_tb.dut.u_slice_0.u_sram_2.u_ram: word 00 read again with no write since its last read

The inverted fill test fails the workload run on whichever bank it is
placed:

==========================  ===================  ======
copy                        slowest sort cycles  result
==========================  ===================  ======
design                      2,789                pass
mutant on bank 0            2,948                fail
mutant on bank 1            2,957                fail
mutant on bank 2            2,950                fail
mutant on bank 3            2,950                fail
mutant on all four banks    3,439                fail
==========================  ===================  ======

The design leaves 21 cycles of the bound. Over the six workload batches,
slice 0 meets 3,141 beats with both writes in one bank and holds on none of
them, and the eight slices hold for 13 cycles in all. The all-bank copy was
measured with a scratch probe and failed the 8,500-cycle bound as well.

No test can catch the ``writes_idle`` mutant, by the argument that
follows, which is now proved (below). The sequencer reads
``writes_idle`` only in its START and FLUSH phases. FLUSH begins the cycle
after ``lookup_done``, when the digit stage is empty, so the write stage
still holds a beat only if the pass held in the cycle before. A hold always
follows a FIFO reaching four entries, so that FIFO is still queued then and
``writes_idle`` is low with or without the stage term. START follows the
prefix sum, which takes at least 33 cycles, and the write stage is empty
long before. On a scratch copy with the mutant, eight bench runs gave the
same batch cycles and sort times as the design.

``make formal`` proves the argument by k-induction with SymbiYosys on the
sequencer and the scatter as written, with a latch model of the kit's
clock gate. Every other input of the pair is free, with no
assumption, so the slice input, the offset table, the drain, the SRAM
registers and ``scan_en`` may present anything. After any reset,
``writes_idle`` equals the mutant's ``!(|queued)`` in every START and FLUSH
cycle, and since the sequencer reads it nowhere else, the design and the
mutant step alike. Induction needs four more invariants, proved with it:

* the read pipeline is empty outside PASS;
* the write stage is empty in ACCEPT and START;
* in PREFIX the write stage is never loaded and held at once;
* a hold always has a FIFO with four entries.

On the RTL of commit ``38565e8`` the proof closes at depth 4 in about 1 s, and the
whole target, covers and bad input included, takes under 10 s, so it runs
in CI. The covers, on a one-pass sequencer to keep them short, reach a held
write stage in FLUSH at step 25. For the bad input, a scratch copy of the
scatter with ``fill == 3'd3`` inverted in ``filling`` (the second survivor
above) is checked instead. Its first hold meets a FIFO with one entry:

.. code-block:: text

   summary:   failed assertion slice_writes_idle.hold_on_full_fifo at slice_writes_idle.sv:171.13-171.73 step 17
   DONE (FAIL, rc=2)

With only the main assertion kept, bounded model checking of the same copy
(``abc bmc3``, 4 minutes, not part of the target) finds a batch of three
pairs whose last pass holds on its first beat. The second beat waits in the
write stage while every FIFO is empty, so at step 83 the mutant would leave
FLUSH before that beat is written. A clock cycle takes at least two steps,
because the clock gates keep their latches. The proof was also run once at
32 and 128 buckets and passed. The slice's reset register and offset table
are left out, and their outputs are free inputs, which can only widen what
is checked.

The mutant check of the slice on commit ``0de6ecd`` then left only the
``writes_idle`` mutant, and the bench of both levels passed (43 s of runs
at the slice, 46 s at the top, against the 40 s guideline as before):

=======================  ==============================  ==============
draw                     ``4be2de4``                     ``0de6ecd``
=======================  ==============================  ==============
all 30                   29 caught (8 set aside first)   30 caught
control logic 20         18 caught                       19 caught
=======================  ==============================  ==============

The eight mutants that the first check set aside as changing only unused
reads or idle RAM pins were drawn again and caught, since the macro model
now sees extra reads. Neither check was run with gate-level simulation, and
the top's own mutant check was not repeated.
