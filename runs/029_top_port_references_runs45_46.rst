Sign-off's port references and the grid's via ends (runs 45 and 46)
===================================================================

Both runs start from run 44's top, built up to its route stage at
``9ebb80d`` (``runs/028_top_ring_crossing_run44.rst``), and redo the
repair stage, fill, GDS, views and sign-off at 8 threads.

* Run 45 is ``make signoff`` at ``e4448ee`` on run 44's build folder: the
  slice's stages were current, so it ran the slice's sign-off again, the
  top from its repair stage on, the hand-off and the project's own checks.
* Run 46 is the same repair stage with two more steps (``3fe55a0``), run
  in a second build folder that held a copy of run 44's stages up to the
  route stage, by ``make THREADS=8 gds-top abstract-top`` and ``make
  THREADS=8 signoff-top``. That folder held no sign-off run of the slice,
  so its top run reads ``levels`` as failed and counts no slice power
  (21.96 mW); both come from the folder, not the layout. Its first repair
  stage was stopped by the kernel's out-of-memory kill while run 45's
  repair stage and the slice's sign-off ran beside it (about 20 GB each),
  and ran again from the start. The project's own checks were not run on
  it.

Cause 1: the port budgets' reference registers
----------------------------------------------

The functional constraints count every port budget from the register
nearest the clock's mean arrival (``at_mean_arrival``). A flow session
picks that register when it reads the constraints: before any parasitics
are read, and against both of its corners at once. Sign-off picks it on
extracted wires, one corner at a time. On run 44's final database the
session's reference for ``clk`` was ``u_ring_cdc.busy`` (both corners),
and sign-off's were ``g_test[3].u_tile_test.out_tile_y[1]`` at FF and
``column_data[444]`` at SS. A probe that set the budgets again from the
per-corner registers after reading the SPEF read::

   before   te_data[55] hold (FF)   +1.3 ps    te_data[343] setup (SS)  -39.4 ps   proj_ready -> +3.8 ps
   after    te_data[55] hold (FF)  -13.2 ps    te_data[343] setup (SS)  -18.0 ps   proj_ready   -17.6 ps
   sign-off te_data[55] hold (FF)  -13.7 ps    te_data[343] setup (SS)  -18.0 ps   proj_ready   -17.6 ps

The ring chain's scan input (``scan_in[56]``) reaches a ring_clk register,
but the functional constraints time it against ``clk``, whose crossing has
no hold check; sign-off's shift mode counts it from ring_clk's mean. With
that budget added, the probe read -37.9 ps at SS (sign-off -36.9).

``flow/top/port_references.tcl`` now does both in the repair stage, after
the SPEF is read, and in the final stage's report.

Cause 2: grid vias past the M7 wires' ends
------------------------------------------

``flow/top/grid_ends.tcl`` lists every supply via with a V7 cut that lacks
11 nm of M7 above and below it. On run 44's final database it found 519:
490 single VIA78 cuts that the grid stage puts along the whole height of an
M8 strap where the slice-middle M7 wires end at a slice edge (336 on VDD
at y 204, 154 on VSS at y 395), and 29 via arrays whose top cut stands 7 nm
below the end of a VSS M7 wire at y 408.7. The first give M7.S.2 (pads 24
nm apart), the second V7.M7.EN.1. The repair stage now takes these vias
out before its edits and puts single cuts back where a cut was enclosed::

   grid ends: 519 vias with a V7 cut short of M7 taken out, 116 single cuts put back, 519 cuts beyond the wires dropped, 0 faulty vias left

The grid stage itself still builds them; moving the mend there reruns the
top from its grid stage.

Run 46's two extra steps
------------------------

* Wires of over 35 ps on a failing setup path get a buffer halfway (was
  100 ps). In run 46 it added one on ``proj_ready``'s path (51.3 ps of wire
  into the reset gate's ``NOR2``).
* A failing endpoint whose data pin slews at over 60 ps, alone on its net,
  gets a buffer beside the net's driver. In run 46 it buffered 11 held
  ``te_data`` registers of slice 7, each driven by an ``AOI21x1`` over
  about 13 fF of column wire (slews 118 to 186 ps).

Results
-------

Repair stage (its own estimate on extracted parasitics, with the new
references)::

   run 45  eco before: setup -88.6 ps, hold -35.9 ps, 12 slew or capacitance violations
   run 45  eco after: setup -20.4 ps, hold 1.5 ps, 1 slew or capacitance violations   (34 markers)
   run 46  eco after: setup -5.2 ps, hold 1.5 ps, 1 slew or capacitance violations    (34 markers)

Sign-off of the top (``signoff run``):

============================  ==============================  ==============================
check                         run 45 (``e4448ee``)            run 46 (``3fe55a0``)
============================  ==============================  ==============================
setup at SS                   -19.1 ps, ``te_ready[1]`` to    -1.0 ps, ``proj_data[19]`` to
                              ``te_data[81]``, 32 endpoints   ``port_data[19]``, 2 endpoints
output setup at SS            -15.0 ps, ``proj_ready``        -6.5 ps, ``proj_ready``
hold at FF (func and shift)   +1.5 ps                         +1.5 ps
hold at SS, shift mode        met                             +22.1 ps
DRC                           pass (only the stale pending    pass (only the stale pending
                              row failed)                     row failed)
electrical                    1 pin, ``eco_slew_310633/A``    1 pin, ``eco_slew_310645/A``
                              366 ps at SS                    372 ps at SS
netlist and layout checks     pass (see below)                pass (see below)
power                         451.58 mW                       not counted (see above)
verdict                       SIGNOFF FAIL                    SIGNOFF FAIL
============================  ==============================  ==============================

The netlist and layout checks that pass in both runs are routing, LVS,
clocks, equivalence, structure, rtl, the gate-level bench, crossings and
IR. The slice passed its sign-off again in run 45 (29 checks).

The slew pin is the same in both runs: a ``BUFx3`` at (93.4, 436.9) drives
``net3938`` to one load 124 um east; the repair stage's slew step puts its
buffer among the loads, at (216.8, 436.3), so the whole wire (118 ps) is
still in front of the new buffer's input. ``proj_ready``'s path still
starts at the merged reset synchronizer in the east channel (launch
681.8 ps at SS against the 650 ps reference) and crosses the top to the
west edge.

Run 45's own checks (after the sign-off command): scan shift 68 passed,
four-state 14 passed, SLVT share and IR sum pass; flat timing fails on
setup -20.9 ps at SS and hold -1.6 ps at FF, clock skew 113.9 ps at SS
(93.7 ps at FF, within 100); DFM fails on trunk wire off the trunk layers
(slice 9.20 um in its clock; top 1,496.22 um of ``clk`` in 121 nets and
1.15 um of ``ring_clk``); the slice's target check fails on utilization
(55.5%).
