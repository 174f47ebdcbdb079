Slice trunk re-route on the routed database (run 37)
====================================================

The slice's routed database from run 35's make build (route stage at 8
threads, 0 markers) fails the project's DFM check on its clock trunk::

   FAIL tbu_slice clock trunk of clk: 471 trunk nets, 4234.6 um of wire (M1 32.1, M2 413.9, M3 313.1,
   M4 307.7, M5 1939.0, M6 1228.7), 74.8% on M5-M6; pin access 1058.8 um on other layers within
   2.0 um of 1459 of 1460 trunk pins; 8.02 um elsewhere beyond pin access in 8 nets

Run 37 tried to close this in the repair stage after routing, on a copy
of that database. It did not.

Where the router leaves M5-M6
-----------------------------

The eight nets are trunk nets with the tree's non-default rule
(``CTS_NDR_8``: default width, twice the default spacing on every layer).
A trunk on M5 therefore needs the tracks on both sides of its own free,
and so does a trunk on M6. In the slice M6 loses every fifth track to the
reserved tracks and four more in each supply bundle (one bundle every
2.56 um), so an M6 step is only possible between them. The offending
shapes are all horizontal steps or pin drops where that step falls on a
bundle or the M5 tracks round the pin are held:

* ``..g_bank[2].g_slot[3].gated_clk`` changes M5 track (x 34.14 to
  35.34 um) by a 1.2 um M4 run at y 82.09 um, under the VDD bundle at
  y 81.98 to 82.21 um. The column holds three slots' trunks and some
  fifteen long M5 signal wires, among them the scatter's write buses.
* ``delaynet_8_clk`` steps west by 0.74 um on M4 at y 151.21 um, inside
  the VSS bundle at y 151.10 to 151.33 um, and by 0.65 um at y 160.19 um,
  where a leaf net's M6 runs at y 159.95 um.
* ``clknet_2_3_0_clk_regs`` moves from the M5 track at x 42.972 um to the
  one at 43.020 um over y 175.6 to 179.5 um on M3, between M4 steps at
  the only two free M4 tracks. Both M5 tracks are free over the whole
  span (no other M5 shape within 0.15 um from y 165 to 190 um), so this
  one is the router's own choice, not a blockage.
* The other five drop from M5 to M4 2.6 to 4.3 um from their pins, where
  the M5 tracks over the pin are held by signal wires.

The router's guide cost is soft: a wire outside the guide pays one more
unit per length, less than the spacing cost of an NDR wire beside another
net, so guides that offer only M5-M6 there cannot hold it.

The trunk round
---------------

The step tried (by hand, not landed) measures trunk wire as the check
does, destroys the wire of the eight nets and of every signal net with
wire on M5-M6 within 0.5 um of the box from each offending shape to its
nearest pin (101 nets), and calls the detailed router, which routes
clock and NDR nets ahead of signal nets in each worker. It ran as the
slice's repair stage on a copy of the database, at 3 threads::

   clock tree: 8.02 um of trunk wire off the clock layers beyond pin access in 8 nets
   clock tree: 8 trunk nets and 101 signal nets on M5-M6 beside them to route again

   pass   markers   time
   1st    1,105     26 min 43 s
   2nd      619     30 min 36 s
   3rd      --      stopped at 50% after 9 min

   [ERROR DRT-1231] Pin accept_word\[59\]$_DFF_P_/SI does not have access point

The pin's net (``net4253``) was not among the 109 re-routed nets. Of the
619 markers after the second pass, 586 are M1 and M2 metal spacing (131
and 455), the same class and about the count of the 634 that a fresh
router check of run 31's slice found at clock pins ("Top band grid on the
M3 tracks, crossing rows on the track abstract", section "Slice trunk
wire off its layers"). The route stage
itself ends at zero, so any later call of the detailed router on the
routed slice starts from these markers, and the first call does a whole
pass over the block (track assignment of all 216,939 wires, then a pass
as long as the route stage's first).

No database was written, so the step's DFM figure is not known. A second
try with one router pass was stopped at the time limit: the router went
on into its second pass despite ``-droute_end_iter 1``.

Results
-------

======================================  ===============  ====================
figure                                  route stage      trunk round (run 37)
======================================  ===============  ====================
trunk wire off M5-M6 beyond access      8.02 um, 8 nets  not measured
router markers                          0                619 after 2 passes
stage time (3 threads)                  --               1 h 08 min, stopped
======================================  ===============  ====================

What was not run or checked
---------------------------

* The route stage was not run again with changed guides. It takes about
  43 minutes at 8 threads and was not affordable at 3.
* The top's retry on DRT-1231 (destroy the net's wire and route again) was
  not tried in the slice's round.
* Whether the 586 M1-M2 markers are real was not settled. Sign-off's DRC
  passed on run 31's slice, which carries the same clock pin wiring.
