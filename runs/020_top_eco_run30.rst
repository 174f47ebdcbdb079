Top repair stage after routing on run 28 (run 30)
=================================================

Run 30 takes run 28's routed top (runs 27-28, the slice abstract
obstructed track by track, commit ``8c7d91f`` and after) through the top's
repair stage after routing, ``flow/top/eco.tcl`` at commit ``8a46e2d``, by
hand in a scratch folder with the stage's own command at the pinned 8
threads. Nothing else ran beside it for most of its time. It was not
taken on to fill, GDS or sign-off: the session's landing time came first.
No figure below is a sign-off figure.

What the stage did
------------------

From the stage's log (its own estimate on the routed top's extracted
parasitics, SS for setup, worst of SS and FF for hold)::

   eco before: setup -8.7 ps, hold -70.1 ps, 70 slew or capacitance violations
   [INFO RSZ-0046] Found 538 endpoints with hold violations.
       0 | ... | -70.094 | -3280.229 | u_pair_pack.g_bank[3].g_entry[7].stored[24]$_DFF_P_/SI
   final | 12 resized, 0 buffers | -3.033 | -4.998 | te_data[336]$_DFFE_PP_/D
   eco: 834 new, resized or moved cells, 1454 nets to route again
   0th optimization iteration  01:19:01   6,260 markers at 100%
   1st optimization iteration  01:30:38   4,036
   2nd optimization iteration  00:23:53   3,927
   detailed route in all       03:13:34
   eco after: setup -9.8 ps, hold -6.1 ps, 11 slew or capacitance violations

Markers by area (``reports/8_1_eco_markers.rpt``), run 28 -> run 30:

============  ======  ======
area          run 28  run 30
============  ======  ======
band          2,598   2,511
channel       1,344   1,184
over a slice  219     220
slice edge    2       8
margin        3       4
total         4,166   3,927
============  ======  ======

By type, M2 end-of-line keep-out 1,059 -> 1,014 and M3 spacing 982 ->
960. Three more passes of the router took 239 markers off: the band's
and channels' markers do not burn down with more passes at this rate.

What this shows
---------------

- The repair stage's first pass revisits the whole top (1 h 19 min),
  though only 1,454 nets were unrouted; with 4,000 markers left by the
  route stage the second pass is no shorter. The 3 h 14 min of routing
  here and run 28's 2 h 41 min put the top's route and repair at about
  6 h, before fill, GDS and sign-off: item 6's six hours for the whole
  make signoff cannot hold while the band's markers are there.
- Hold after the repair: -6.1 ps at the end (te_data[336], an edge
  register's D input), against -70.1 ps before; the scan shift hold was
  mended by sizing alone. Setup -9.8 ps (-8.7 ps before).

Band M3 spacing to the supply, located
--------------------------------------

One marker of each kind near the band's west end was read against the
supply shapes around it (a probe script on run 28's routed database).
Every M5 strap (0.12 um wide, VDD and VSS each every 1.35 um) has a via
stack to each M2 rail it crosses (every 0.54 um per net), and the stack's
M3 piece is 0.090 x 0.034 um across the vertical M3 tracks::

   VDD M5     2.322 0.787 2.442 438.233
   VDD M3     2.337 398.773 2.427 398.807   (VIA34_1_2_58_52 on VIA23_1_3_36_36)
   marker     M3 spacing, net _26568_ to VDD, (2.3220, 398.7730) - (2.3370, 398.7740)

The signal wire on the next M3 track ends 15 nm from the piece. Each
such piece takes about four M3 tracks over its height, and there are two
straps each 1.35 um (37.5 M3 tracks): about a fifth of the band's
vertical M3 is broken every 0.54 um. This fits the 960 M3 spacing
markers (about 920 of them against VDD/VSS in the band and channel
under it). Not yet changed: a probe that removes every other strap's
stacks in one band window was started and stopped unfinished at the end
of the session, and the IR cost of a wider stack pitch is not measured.
