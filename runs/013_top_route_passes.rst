Top route: second routing pass, hold on global routes and slice clock leaves
===========================================================================

Run 18 is the whole sign-off run of the run 17 layout again, made with
``--record`` on commit ``38565e8`` (the RTL and the flow as in run 17). Its
verdicts are those of run 17 (SIGNOFF FAIL on routing, DRC, LVS, slack,
clocks and electrical), and its figures are now the top's rows in
runs/signoff.csv. Run 19 changes three things in the top's back end and
routes again from the clock tree.

Router markers at the edges of routing windows
----------------------------------------------

On the north-east quarter of the top (slice 3, the channel west of it and
the east end of the band, 9,184 nets, global route made again for them
alone), all but 7 of the first pass's 9,969 markers over slice 3 lie
within half a gcell (0.285 um) of the edges of the router's 3.99 um
windows. A net that crosses a slice runs
on its reserved M6 track inside each window and leaves it at the edge to
meet the next window's boundary pin, which lies on the neighbouring track
inside the slice's obstruction. Each such crossing costs a short to the
slice, a jog through M5 or M7 and two or four cuts:

.. code-block:: text

   M6 3.98 240.256 7.996 240.288      reserved track
   M6 7.964 240.32 8.032 240.352      neighbouring track, inside the obstruction
   M5 7.968 240.26 7.992 240.348      jog down
   M7 8.0 240.256 8.032 240.352       jog up
   M6 8.0 240.256 11.936 240.288      reserved track again

A second pass moves the windows, so the boundary pins then fall where the
first pass already ran on the reserved track. On the quarter:

==============  ==========  =========
pass            markers     time (4 threads)
==============  ==========  =========
first           14,053      20 min
second          821         17 min
third           488         not timed
==============  ==========  =========

Run 17's record said that a second pass had taken away only an eighth of
the markers. That probe was stopped at 40% of its sweep, before the pass
had reached most windows, and the conclusion was wrong. The route stage
now makes two passes.

The global router was also given the true M6 capacity over the slices, one
track in five. With the slice's M6 obstructions in its copy of the
abstract, the router also takes M7 over the slices away (3,028,153 to
639,394 resources). With top-level obstructions that leave exactly the
reserved tracks of each gcell row, M7 stays whole, but on the quarter 7,534
overflows remained after 12 rounds, all over slice 3, and the first pass
left about as many markers as before (9,207 against 9,322 at 90% of the
sweep). That change was not taken.

Hold repair on global routes
----------------------------

Run 17's worst hold (-132.1 ps at FF) was the scan input ``scan_in[54]`` to
the held register ``te_data[287]``, which had +110 ps after the clock tree.
Its hold buffers drive a long net from the south edge to the channel west
of the east column, which the placement estimate took at the lower
layers' resistance. On global routes the data arrived 133 ps sooner and the
clock 66 ps later. The global route stage now repairs hold at both corners
on its own parasitics, with the kit's delay cells freed as at the clock
tree.

Slice clock leaves
------------------

The slice trunk's pair buffers each drove two slice clock pins 53 um apart.
The global router keeps only clock nets that reach no register to the
trunk layers, and it takes a slice's clock pin for a register's, so these
nets ran on M2 to M4. After the hold repair's placement changes one of them
gave ``u_slice_3/clk`` 357 ps of slew and 119 ps of wire delay, and the
slice's model then asked for 77 ps of hold at ``scan_in[5]`` (-82.4 ps at
FF). Each slice pin now has a leaf buffer of its own 3 um above it, and the
pair buffers drive only buffers, on M6 and M7. The trunk has 18 buffers
for 8 pins, and the top's tree was delayed by three buffers to meet the
slices' registers within 1.4 ps at SS and 14.3 ps at FF.

Results
-------

Run 19 (commit ``23fba07``) made the clock tree, global route, two passes
of detailed routing, fill, GDS and views again, and ran sign-off without
DRC, the bench, coverage, mutants, gate-level simulation and the RTL
comparison (``--only``; the timing checks were done after 20 minutes and
the IR check after 36). Run 18 had judged
those on the same RTL and, for DRC, on the run 17 GDS.

==================================  ==============  ==============
figure                              run 17 and 18   run 19
==================================  ==============  ==============
router markers                      75,039          4,449
sign-off routing violations         97,018          22,507
of them over the slices             about 50,000    492
LVS shorts                          1,081           177
setup at SS, worst                  -135.7 ps       -190.2 ps
tile-engine outputs at SS           -175.2 ps       -149.0 ps
hold at FF, worst                   -132.1 ps       -39.1 ps
hold at SS, worst                   -116.0 ps       -39.3 ps
pins over the slew limit at SS      137             147
port registers off the mean, SS     84.9 ps        89.4 ps
signal shapes on reserved M7        186             0
clk trunk wire off M6-M7            850.88 um       730.63 um
flat-timing skew at SS / FF         190.1 / 161.5   149.0 / 129.4
==================================  ==============  ==============

The remaining markers lie mostly outside the slices (3,957), as M2 to M4
spacing in the band and channels, which further passes reach. Sign-off's
routing check counts more, 22,507, because it reads the slice's true
abstract: 18,477 are M6 spacing between a wire on a reserved track and the
slice's M6 obstruction strips, which it takes as wide metal. The router
read the copy with a minimum design rule width, so the slice abstract must
carry that width itself before this check can agree. The goals check
failed only because the subset left out the bench, whose batch-cycle
figure it reads. The worst
setup path is now a slice's ``te_valid`` crossing the next slice on a
reserved track to the register slice's skid enables, 11 loads behind one
AND gate, and the global route stage's hold repair put two buffers on it:

.. code-block:: text

   u_slice_1/te_valid (tbu_slice)          408.9   816.6
   place6698/Y (BUFx3_ASAP7_75t_L)          51.4   868.1
   _59115_/Y (AND3x2_ASAP7_75t_L)          553.5  1421.6
   hold13237/Y (HB4xp67_ASAP7_75t_L)        65.4  1539.0
   hold13206/Y (BUFx2_ASAP7_75t_L)          59.5  1598.5
   slack (VIOLATED)                               -255.2   (global route)

Not run or not met
------------------

* DRC, the bench, coverage, mutants, gate-level simulation and the RTL
  comparison were not run on the run 19 layout.
* Routing, LVS, slack, clocks and electrical fail as listed in the
  pending file. There is no post-route repair stage yet.
* The slice abstract still has no design rule width on its M6
  obstructions, so sign-off's routing check and the router disagree.
* The top's views were written from the run 19 database.
