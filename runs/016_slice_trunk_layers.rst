Slice clock trunks off M5-M6
============================

Run 22 (the slice rebuilt from the run 15 scripts) signs off, but the
project's DFM check finds part of its clock trunk off the slice's trunk
layers, beyond the 2 um that it allows for pin access::

   FAIL tbu_slice clock trunk of clk: 471 trunk nets, 4228.8 um of wire (M1 32.1, M2 412.8, M3 312.8,
   M4 321.9, M5 1935.6, M6 1213.6), 74.5% on M5-M6; pin access 1070.4 um on other layers within 2.0 um
   of 1459 of 1460 trunk pins; 9.25 um elsewhere beyond pin access in 6 nets (first clknet_0_u_scatter.stage_clk)

The ECO stage passed run 22's routed database through unchanged, so every
piece of that wire is the route stage's.

Where the wire lies
-------------------

We read each trunk net's wire in run 22's routed database against its
guides in the global-route database. Distances are from the nearest pin of
the net.

======================================  ===========  ===============================  =====================
net                                     off M5-M6    where                            cause
======================================  ===========  ===============================  =====================
``delaynet_8_clk``                      3.56 um M4   three M4 runs (0.17, 0.65 and    global route: M4-M5
                                                     2.33 um) between the leaf        guides, no M6
                                                     buffers at y 151 to 170 um,
                                                     2.6 to 3.7 um from their pins
``clknet_2_3_0_clk_regs``               4.24 um M3,  x 43.0, y 175.6 to 179.5 um,     router: track change
                                        M4           6.1 um from a pin                on M3 in an M5 guide
``clknet_0_..g_bank[2].g_slot[1]..``    1.14 um M3,  x 32.4, y 84.2 to 86.9 um,       router: two track
                                        M4           2.6 to 3.5 um from a pin         changes below M5
``clknet_0_..g_bank[0].g_slot[2]..``    0.21 um M4   (34.9, 124.8), 3.4 um            router: drop to a pin
``clknet_0_..g_bank[2].g_slot[3]..``    0.05 um M4   (35.1, 81.6), 2.7 um             router: drop to a pin
``clknet_0_u_scatter.stage_clk``        0.05 um M4   (47.9, 94.6), 2.8 um             router: drop to a pin
======================================  ===========  ===============================  =====================

Global route: ``delaynet_8_clk`` on M4-M5
------------------------------------------

``delaynet_8_clk`` is a trunk net that the tree stage added for latency
(``delaybuf_8_clk`` to ten leaf buffers). Its guides in the global-route
database hold 31.9 um of M4 runs and no M6 at all, so the detailed router
was sent down to M4 for every horizontal step. Only one other trunk net
has a guide below M5 that runs past one gcell (2.3 um of M4 on
``u_hist.g_lane[1].g_bucket[26].gated_clk``, which the router kept within
reach of its pins).

A fresh global route of the clock-tree database at the stage's settings
puts the net on M5 (49.6 um of guide) and M6 (30.2 um) as it should, since
it reaches no register and the router then applies the clock layer range.
The net's pins did not move between the two databases, so it was moved to
M4 by one of the incremental global routes that follow the stage's repair
rounds. Which of the two was not isolated.

The route stage now lifts such guides before it widens them
(``lift_trunk_guides`` in ``flow/common/trunk_guides.tcl``). A trunk guide
below the clock layers that runs past one gcell is moved to the clock
layer of its direction (M4 and M2 to M6, M3 to M5), and its two end gcells
keep every layer from the old one up to the new, so that the pin stacks
still meet the run. On run 22's global-route database it lifts 13 guides
on those two nets and nothing else::

   clock tree: 13 trunk guides lifted onto M5-M6 on 2 nets: delaynet_8_clk {u_hist.g_lane\[1\].g_bucket\[26\].gated_clk}

Detailed route: track changes and early drops
---------------------------------------------

The other 5.69 um lies in guides that offer M5 and M6 only. The detailed
router took it there on its own, in the centre column where the scatter's
clock gates and buffers sit under long M5 signal wires:

* ``clknet_2_3_0_clk_regs`` moves from one M5 track to the next
  (x 42.972 to 43.020 um) by a 3.9 um run on M3. Neither track carries any
  other shape there in the final layout, and the M6 above holds a supply
  bundle and a reserved track every 0.32 um.
* ``..g_bank[2].g_slot[1].gated_clk`` changes track twice, by M3 and by
  M4, between the trunks of slots 0 and 2, which carry double spacing.
* The other three leave M6 for a pin 2.7 to 3.4 um away, where the M5
  tracks over the pin are taken, and reach it on M2 and M3.

Guides cannot hold these, since none of them was in the guide.

Re-route of the trunk nets
-----------------------------------

The route stage was not run again from the global-route database. The
detailed router re-routes the whole block whenever it is called: with six
trunk wires removed from run 22's routed database it assigned tracks to
all 216,939 wires again, as the full route does, and run 22's route took
2 hours 23 minutes on eight threads. Within the four threads and the time
available the fix was instead shown on the trunk alone. In a scratch
session on run 22's routed database (not a flow stage), every other signal
net was held as fixed special wiring with exactly its routed shapes, the
471 trunk nets lost their wires, their guides were lifted and widened as
the route stage now does, and the detailed router routed the trunk again
among the held wires. The held nets were then returned to ordinary
wiring.

The held re-route did not finish in the time available. It was ended by
its own time limit of 67 minutes with no database written. Its first pass
took 33 minutes on four threads
and left 532 markers against the held wires (M3 spacing 87, M5 spacing
68, M2 end-of-line keep-out 39), and its second pass stood at 60% with
276 markers after 31 minutes. No DFM figure, marker count or timing of a
routed slice with the lifted guides exists yet, so run 22's figures
stand::

   route markers 0, setup +16.6 ps at SS, hold +2.5 ps at FF (extracted)
   9.25 um of trunk wire off M5-M6 beyond pin access in 6 nets

From the causes above we expect the lifted guides to remove the 3.56 um
of ``delaynet_8_clk`` and leave the 5.69 um of the router's choices,
which would still fail the check.

Routed with the lifted guides (run 26)
--------------------------------------

The slice's route stage (commit ``0dfd96b`` and later, unchanged since)
was run by hand on run 22's global-route database in a scratch folder, at
6 threads against make's pinned 8, since a top route held the other
cores. It ended with no marker after seven passes in 2 hours 38 minutes
(9,111, 1,207, 848, 14, 1, 1 and 0 markers). The project's DFM check on
its database::

   FAIL tbu_slice clock trunk of clk: 471 trunk nets, 4234.6 um of wire (M1 32.1, M2 413.9, M3 313.1,
   M4 307.7, M5 1939.0, M6 1228.7), 74.8% on M5-M6; pin access 1058.8 um on other layers within
   2.0 um of 1459 of 1460 trunk pins; 8.02 um elsewhere beyond pin access in 8 nets

By net (a probe script that reads the routed wire against the
global-route guides, run on the scratch database):

======================================  ========  =========
net                                     run 22    run 26
======================================  ========  =========
``clknet_2_3_0_clk_regs``               4.24 um   4.24 um
``delaynet_8_clk``                      3.56 um   1.62 um
``..g_bank[2].g_slot[1].gated_clk``     1.14 um   1.14 um
``..g_bank[3].g_slot[0].gated_clk``     --        0.50 um
``delaynet_2_clk``                      --        0.21 um
``..g_bank[0].g_slot[2].gated_clk``     0.21 um   0.21 um
``..g_bank[2].g_slot[3].gated_clk``     0.05 um   0.05 um
``clknet_0_u_scatter.stage_clk``        0.05 um   0.05 um
======================================  ========  =========

``delaynet_8_clk`` keeps two M4 runs of 0.74 and 0.65 um, 2.0 to 3.6 um
from its leaves' pins, in the end cells that the lift leaves open on
every layer; the 3.9 um M3 track change of ``clknet_2_3_0_clk_regs`` is
there again, and two nets gained drops to pins beyond 2 um. The lift
alone does not close the check.

Not run or not checked
----------------------

* Run 26 is the route stage alone, at 6 threads; the ECO, final, view and
  sign-off stages were not run on it, and make's own run at 8 threads may
  route differently.
* The held re-route is a demonstration on run 22's other wires, which
  stay as the full route left them, so its router markers and trunk
  lengths say nothing of what the full route will leave.
* The five router choices are not fixed. Guides alone cannot hold them,
  and a second routing pass costs a whole route.
* The step of the global-route stage that moved ``delaynet_8_clk`` to M4
  was not isolated.
