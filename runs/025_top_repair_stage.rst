Top repair stage after the clean route (run 38)
==============================================

Run 38 is ``make signoff`` at commit ``5d2bebb``, on run 36's build
folder: the slice and the top up to its route stage were unchanged and
kept. It takes run 36's routed top through the repair stage after
routing.

Repair stage: GRT-0116
----------------------

Run 36's own repair stage (commit ``982a524``) made its edits on the
extracted wires::

   eco before: setup 16.4 ps, hold -36.5 ps, 63 slew or capacitance violations
   [INFO RSZ-0046] Found 774 endpoints with hold violations.
       final |      17 |       0 |            0 |    +0.0% | -16.246 | -38.257 | te_data[239]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and then stopped in its incremental global route::

   [ERROR GRT-0116] Global routing finished with congestion.

The global router takes the slices' reserved M6 tracks as blocked (the
global-route stage swaps in a copy of the slice abstract without its M6
obstructions for that reason), and the nets that the edits touched
include nets that cross a slice: the slew buffer on ``net9199``, a
47-load net in the register column, and resized gates behind the
``te_ready`` repeaters. The stage's incremental route now allows
congestion, and its guides lead the detailed router, which sees the
reserved tracks. Nothing else changed in the stage. The slice's repair
stage shares the procedure; its database comes out byte for byte the
same.

Run 38's repair stage, with that change::

   eco: 270 new, resized or moved cells, 516 nets to route again
   [WARNING GRT-0115] Global routing finished with congestion.

The router's first pass revisited the whole top (39 min, 1,305 markers)
and its second pass took them to 384 (38 min). At the start of the third
pass it stopped again::

   [ERROR DRT-1231] Pin u_pair_pack.g_bank\[3\].g_entry\[4\].stored\[13\]$_DFF_P_/SE does not have access point
   eco: DRT-1231 on u_pair_pack.g_bank\[3\].g_entry\[4\].stored\[13\]$_DFF_P_/SE, wire of net5234 destroyed, routing again (attempt 1)

a scan flop's ``SE`` pin in the band, as in run 33. The stage's retry
destroyed that net's wire and called the router again, which starts over
with its pass over the whole top; the run was stopped there at the
session's landing time (1 h 26 min into the stage). Nothing after the
repair stage (fill, GDS, views, the top's sign-off) was reached. Here the
router met the pin in its first rip-up pass, after two passes that leave
routed nets alone; why the pin has no access point then was not traced.

Hold misses that the resizer leaves
-----------------------------------

The worst hold miss left, ``te_data[239]``, is a held ``te_data``
register of the register column behind ``te_ready[4]``. Its fast path
(FF) and its slow path (SS) share the AND-OR gate in front of the
register::

   min, ff:  te_ready[4] -> cross_403 -> OR2 (10 loads) -> OA211 -> AOI21 -> D   arrival 411.0
             register clock 413.8 (the column's leaf), hold -16.2 ps
   max, ss:  te_ready[4] -> cross_403 -> NOR2 -> place3911 -> HB4 (149.6 ps) -> AOI21 -> D
             setup +46.8 ps

At FF the capturing register's clock arrives 76.6 ps after the reference
that the port budget counts from (413.8 against 337.2 ps, derates
included), so the paths from ``te_ready``, whose budget has no minimum
delay, are short there. An earlier record put the column's lag at FF
down to its long clock wires, which scale less than cells between
corners; that was not measured again here. The
resizer's hold round sizes the shared gates and stops. The stage now
puts a delay cell (``HB1xp67`` to ``HB4xp67``) on each endpoint that is
left below 5 ps of hold, on the input pin nearest the endpoint along its
fast path that has 60 ps of setup slack, sized up while hold is short
and setup keeps 20 ps, up to three cells an endpoint (commit
``3bea777``). On run 36's routed top, by hand without the resizer's
round before it (so on all 774 misses), the step alone took hold from
-36.5 ps to 0.0 ps with 645 cells, and setup stayed at +16.4 ps, on the
extracted wires with placement estimates for the new nets. It was not
yet run in the stage or routed.
