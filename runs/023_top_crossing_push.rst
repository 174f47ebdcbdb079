Top crossing rows pushed apart, route stage clean (runs 35 and 36)
==================================================================

Both runs are ``make signoff`` on a build folder that started empty on a
new machine. The slice was built first by make at 8 threads (the same
targets and thread count that ``make signoff`` uses) and was not changed
after that. Run 35, at commit ``d07ceaa``, was stopped early in the top's
route stage once a probe of its crossing rows showed the change would not
help (below). Run 36, at commit ``982a524``, carries the crossing rows
that push the bundles apart.

Slice
-----

The slice took 56 minutes from synthesis to its views (route stage 43
minutes, seven passes, no marker), and ``signoff run`` gave SIGNOFF PASS
in both runs (29 passed, 5 not applicable)::

   figures: setup_slack_ns=0.016407 hold_slack_ns=0.00251 cell_area_um2=4015.2
   SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are run 29's figures (+16.4 ps and +2.5 ps). The project's DFM
check still reads 8.02 um of trunk wire off M5-M6 in 8 nets, as in run
29; run 37 looks at why.

Where the crossing runs crowd
-----------------------------

Run 33's last 28 router markers were M6 shorts in tile rows that the
crossing-rows step had filled exactly to their reserved tracks over
slices 2 and 6. A count by slice of the rows on run 35's global routes
(the crossing-rows step with its report, run alone on the stage's
database) shows why::

   slice 2, 12 rows at a time   reserved tracks   runs before spreading
   rows 504 to 515              22                15 (9 of them end over the slice)
   rows 516 to 635              21 or 22 each     19 to 22
   rows 636 to 659              21 or 22 each     4 to 9
   rows 360 to 503              21 or 22 each     0 to 2

The tile-engine nets of slices 0 and 1 and their repeaters cross slice
2 in one bundle about 130 rows (74 um) high that asks for about 90% of
the reserved tracks there, while the lower 140 rows of the slice are
empty. Slice 6 is the same. The step kept each run in its row where a
track was left and moved the rest to the nearest row with one, so the
bundle stayed where it was, at its tracks.

Run 35's form of the step (a row that holds two tracks takes one run
first, within 16 rows) moved 357 runs and still left 111 of slice 2's
full rows between two full rows, so the router would again find no free
track beside a run in most of the bundle. Reaches of 32 and 48 rows left
91 and 62. Run 35 was stopped in its route stage's first pass.

Fix
---

``flow/top/crossing_rows.tcl`` now pushes the runs apart. Each row of
slices has its bundle's middle row (the median of its runs); runs are
taken from the middle outward, and each goes to the first row at or
beyond its own, away from the middle, that leaves a free track in every
window of three rows round it (at most 80 rows away; a row with a free
track at all if none does). Runs keep their order and move the least
that this takes. A moved run's jog joins its old and new rows anywhere
within 8 um of its end in the channel, so that a bundle's jogs stand side
by side instead of in one tile column: the deepest stack of jogs that
overlap in y is 25 over 1.64 um of the register column, where a single
tile had taken 14. The step now opens the route stage, so that a change
to it restarts from the global-route database. On run 36::

   crossing rows: 928 of 1206 crossing runs moved, 220 over before, 25 fixed over after,
   670 rows full (43 between full rows), 0 without a row
     shift of a moved run, rows             mean 11.55, most 36
     u_slice_2   245 of  593 (41%)   111     8
     u_slice_6   238 of  591 (40%)   109     9

(by slice: tracks taken, rows full, full rows between two full rows).

Route stage
-----------

The same global route as run 35 (8 threads). The router reached zero
after eight passes::

   pass  kind              markers   time      run 33
     0   optimization       31,524   36 min    23,720
     1   optimization        2,949   40 min     2,897
     2   optimization        1,726   14 min     1,599
     3   optimization           97    8 min       137
     4   guides tiles           11    8 min        87
     5   guides tiles            7    0 min        81
     6   guides tiles            7    0 min        78
     7   stubborn tiles          0    7 min        47
         in all                  0   1 h 53 min    28 after 20 passes, 3 h 02 min

   route: 0 routing violations left

The first pass leaves more markers on M5 to M7 than run 33's (M6 shorts
2,159 against 1,445), from the jogs in the channels, and they are gone by
the fourth. The seven left after the sixth pass were M2 and M3 spacing
and end-of-line markers, cleared in the seventh.

On the stage's own estimate on extracted parasitics, before any repair
after routing: setup +16.4 ps at SS (pair-pack entry gate enables), hold
-36.5 ps at FF on the held ``te_data`` registers of the register column
(``te_data[18]`` and its neighbours), and 63 pins over the 320 ps slew
limit at SS (worst 431.6 ps, at the input of ``place4299``). Skew across the hierarchy +21.1 ps at SS and
+33.1 ps at FF.

Not yet known when this was written
-----------------------------------

The repair stage after routing, fill, GDS, views and the top's sign-off
of run 36 were still running. Timing of the te nets with the longer jogs
was judged only by the route stage's estimate above.
