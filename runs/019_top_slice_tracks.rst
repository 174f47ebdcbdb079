Top routes over the slices: crossing rows and one obstruction per track
=======================================================================

Runs 27 and 28 take run 25's global-route database (the top with its
clock tree in two parts, commit ``79b09c5``) through the route stage
again, by hand in scratch folders with the stage's own commands at the
pinned 8 threads, to find why the detailed router's first pass leaves
about 220,000 markers and takes two hours (run 24: 221,876 markers after
2 h 6 min, 9,262 after the second pass, 3 h 42 min in all). The slice's
route stage ran beside them at 8 threads, so their times are upper
bounds.

What the first pass did over the slices
---------------------------------------

Run 24's routed top was read around its M6 shorts over the slices (a probe
script, not part of the flow). Two crossing nets of slice 5's row, in one
global-route tile row with two reserved tracks, swapped tracks in every
routing window (about 4 um), each swap a jog through M7 with two vias,
and a third net stepped up to M7 and back at every window edge::

   M6 net4573  111.696-115.280 on 145.552, 115.280-119.376 on 145.232, ...
   M6 net4571  115.408-119.248 on 145.552, 119.248-123.088 on 145.232, ...
   M6 net4577  on 145.872, with M7 stubs at 115.664/115.792, 119.632/119.760, ...

Two causes were tested, each on a probe database that keeps only the nets
over one slice (the other nets removed, the slices and the supply grid
kept), routed by the first pass alone at 3 threads:

=====================================================  ===========  =========  =========
probe                                                  nets kept    markers    time
=====================================================  ===========  =========  =========
nets over slice 5, run 25's guides                     311          16,935     49 min
the same with the crossing rows below                  311          15,813     49 min
nets within 95-115 um over slices 5 and 6 (rows)       35           1,555      13 min
the same, strips shrunk 1 nm a side                    35           1,555      13 min
the same, strips also as top routing blockages         35           more       stopped
the same, strips also as wires of a dummy net          35           1,849      6 min
the same, every run moved to another row               35           1,919      --
the same, one obstruction per obstructed track         35           34         4 min
=====================================================  ===========  =========  =========

In the 35-net probe the net ``u_te_skid_5.in_data[34]`` has guides in the
tile row 106.02-106.59 um over slice 6, whose reserved tracks are 106.192
and 106.512. The router's track assignment put it on 106.448, an
obstructed track; in every routing window the router then ran it on a
reserved track and stepped up to 106.448 at each window edge, where the
window's boundary pin is. That pattern gives the markers (a short with the
slice at each step, end-of-line and V6 spacing beside it), and the
rip-up and reroute of every window that holds one gives the time.

Cause: the router's track assignment puts a via cost along the border of
a block's obstruction wider than two tracks, out to the via's spacing
(0.059 um on M6). The abstract's strips, four tracks high and 0.032 um
from each reserved wire, reach over every reserved track with that cost,
for the whole width of the slice, while an obstructed track costs only
the short. Shrinking the strips by 1 nm, adding routing blockages or
dummy wires over them changed nothing, since the strips' border stayed;
one obstruction per track (0.032 um high, not wider than two tracks)
carries no border cost and covers the same tracks.

Changes
-------

* The slice's abstract stage (``flow/slice/abstract_lef.tcl``) writes M6
  as one minimum-width obstruction on the centre line of each track
  between two reserved ones (2,376), in place of 594 strips four tracks
  high, with the same design rule width. A wire or via of the top on M6
  is on a track and 32 nm high, so it can't stand between two
  obstructions either; sign-off's DRC reads the slice's own layout.
  The stage was run by hand on the current slice database: its M6
  obstructions equal the probe's, and the rest of the LEF is unchanged.
* The global-route stage spreads the guides of the nets that cross whole
  slices over the tile rows by the reserved tracks each row holds
  (``flow/top/crossing_rows.tcl``, run after the global route). The
  router sees the slices without their M6 obstructions (the global-route
  stage's copy of the abstract), so it took each row at the capacity of
  open metal. On run 25's routes 234 crossing runs were over their row's
  reserved tracks; 206 of 1,199 runs moved, 9.3 rows on average and 38 at
  most, none was left without a row; 28 rows stay one over from runs that
  end over a slice or belong to a clock net, which are not moved.

Run 27: the crossing rows alone
-------------------------------

The route stage on run 25's guides after the crossing rows: the first
pass left 217,199 markers (run 24: 221,876) in about the same time. The
second pass was stopped, since the first showed that the rows are not
the main cause.

Run 28: one obstruction per track
---------------------------------

Run 27's global-route database (with the crossing rows), routed by the
route stage with the slices' master taken from the track-by-track
abstract (read as a library and swapped in before the router, since the
database was built on the strip abstract; the obstructions are those the
abstract stage now writes). First pass, against run 24's::

   Viol/Layer      M2     M3     V3     M5     V5     M6      V6      M7
   run 24
     Short         1537   648      9   9117   1091   33768    1724   16636
     eolKeepOut    5559   577      0   1014      0   34590       0   19032
     CutSpcTbl        0     0    150      0   9993       0   42405       0
     all classes  221,876 markers, 2 h 6 min (16 h CPU)
   run 28
     Short         1591   616     10    231    116    1465      26     187
     eolKeepOut    5361   569      0    440      0     310       0      72
     CutSpcTbl        0     0    156      0    483       0     345       0
     all classes   25,136 markers, 1 h 23 min (9 h 50 min CPU), beside the
                   slice's route stage on 8 more threads

Over the slices the markers fell by two orders of magnitude; what is left
is mostly the band's M2 and M3 classes (M2 end-of-line keep-out 5,361,
M2 recheck 2,847, M3 spacing 2,432, M2 shorts 1,591), which are about as
many as in run 24's first pass and are the next cause to take up
(specification's floorplan section, band power grid; not changed here).

The second pass took 1 h 18 min and left 4,166 markers (run 24: 9,262),
2 h 41 min of routing in all (run 24: 3 h 42 min), located by the stage's
own marker report::

   area            run 24   run 28
   over a slice     5,190      219
   band             2,620    2,598
   channel          1,390    1,344
   margin, edges       60        5

   run 28 by layer and type: M2 end-of-line keep-out 1,059, M3 spacing 982
   (966 of them to VDD/VSS shapes), M4 end-of-line keep-out 370, M2
   end-of-line spacing 236, M2 recheck 236, M3 recheck 180, M6 shorts 178,
   M3 shorts 142, M2 shorts 107

The markers over the slices are gone as a class; the band's and the
channels' classes are as before, and M3 spacing to the supply grid's
shapes is the largest of them (the M5 straps' via stacks every 1.35 um,
finding 4 of the closure issue; not changed here).

On its own extracted parasitics, before any repair after routing, the
route stage reads setup -8.7 ps at SS (one endpoint, a ``port_data``
register; run 24: -15.5 ps, TNS -73.6 ps), hold -70.1 ps at SS and -56.7
ps at FF on scan shift inputs (run 24: -73.3 and -52.7 ps), which the
repair stage after routing mends, and skew across the hierarchy of -13.6
ps at SS and +25.2 ps at FF (run 24: -18.8 and +19.7 ps). These are the
stage's estimate, not sign-off. The repair stage, GDS and sign-off were
not run on run 28.

Run 29: the slice by make
-------------------------

``make gds-slice abstract-slice THREADS=8`` rebuilt the slice from its
route stage, whose inputs had changed since run 22 (the lifted trunk
guides of run 26), to GDS and views, on 8 threads beside runs 27 and 28.
The route stage ends with no marker, as in run 26. The abstract stage
wrote the track-by-track M6 obstructions (594 reserved tracks open, 2,376
obstructed), and the abstract check passes it against the final database
(6 of 6). The DFM check on the final database reads the clock trunks as
run 26 did: 8.02 um of trunk wire in 8 nets off M5-M6 beyond pin access
(74.8% of 4,234.6 um on M5-M6), so that check still fails at the slice.

``make signoff-slice-built SIGNOFF_JOBS=4`` on this build (the sign-off
command at 4 jobs, about 32 min, beside run 28): SIGNOFF PASS, 29 checks passed
and 5 not applicable; setup +16.4 ps at SS, hold +2.5 ps at FF (run 22:
+16.6 and +2.5 ps), batch 7,902 cycles, power 53.7 mW.
