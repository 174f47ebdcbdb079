Slice clock tree, routing and views
===================================

First pass of the slice from detailed placement to routed GDS, views and a
whole sign-off run, on eight threads (``THREADS=8 CPUS=0-7``). Runs 13, 14
and 15 of the runs table.

SRAM pins off the track grid
----------------------------

The earlier floorplan left SRAMs 0, 2, 4 and 6 24 nm off the M4 track
grid, and their pins, 24 nm squares on M4, had no access point
(DRT-0418, DRT-0255). The floorplan now moves each SRAM origin onto the
grid of its pin layer and fails if any pin is still off a track:

::

   floorplan: u_sram_0 at (1.080, 146.976) MY, moved -0.024 um onto the M4 tracks
   floorplan: u_sram_1 at (1.080, 98.400) MY, moved 0.000 um onto the M4 tracks

The outline stays 95.04 x 190.08 um, placed utilization is 51.9%, and every
target check passes. Pin access then found all 278 macro access points.

Clock tree
----------

The tree is built by the project's own stage with the SRAM clock pins taken
off the clock, then hung on the register tree, each on its own leaf buffer
beside the pin. Trunk guides on M5 or M6 are copied onto the other clock
layer before detailed routing. The routed tree has 965 buffers. Insertion
delay is the mean clock arrival at the registers:

================  =========  =========  =========
view              SS (ps)    TT (ps)    FF (ps)
================  =========  =========  =========
with the port's   245.2      177.6      140.2
BUFx2 driver
views, without    195.2      148.1      121.5
the driver
================  =========  =========  =========

Sign-off reads 54 ps of skew among the registers, 22 ps at the port
registers and 23 ps of clock slew.

First route: one net over the slew limit (run 13)
--------------------------------------------------

Detailed routing converged in five iterations (8,623, 1,324, 896, 10 and 0
markers) in 62 minutes. With extracted parasitics, setup was met by 34.4 ps
at SS and hold by 2.4 ps at FF, but 40 loads of one net were over the slew
limit:

::

   _28120_/A2                            320.00  391.09  -71.09 (VIOLATED)
    place2738/Y output (BUFx10_ASAP7_75t_L) (48, 92)
    Number of loads: 62

The net came from buffering at placement and spread over 30 um. On the
global routes its worst load read 160 ps, so no margin on the estimate
would have caught it. The next worst net read 245 ps after extraction.

An ECO stage split the 40 loads onto a buffer of their own and repaired 11
hold endpoints below 6 ps. The detailed router then revisited the whole
block: 704 markers after the first pass and 610 after the second (481 M2
and 127 M1 spacing), with a pin that had not been touched losing its
access (DRT-1231). The run was stopped after 45 minutes.

The cause was fixed instead: nets are split at 32 loads from placement on
(263 nets, 399 buffers), and global-route repair keeps 14 ps of hold
margin. The ECO stage stays in the flow and passes a clean routed database
through unchanged.

Second route and sign-off (run 14)
----------------------------------

Detailed routing converged in five iterations (9,267, 1,324, 896, 10 and 0
markers) in 61 minutes. No pin was over the slew or capacitance limit after
extraction. The first whole sign-off run on this layout (commit
``cc8a79f`` less the V5 fix) failed three checks that were the flow's:

* structure listed ``key_data[62]``, ``[63]``, ``[126]`` and ``[127]`` as
  unread. They are zero by the pair format, and signoff/tbu_slice.toml now
  allows them with that reason.
* drc found 1,554 markers of V5.S.1-2-3 (33 nm between V5 cuts). The four
  wires of an M6 supply bundle sit on neighbouring tracks, and their cuts
  over an M5 strap stood 32 nm apart. Each wire now gets one cut, on
  alternating sides of the strap's centre, and the flow was run again from
  the power grid.
* record had no runs/signoff.csv yet, and the run wrote it.

Rerun with spaced supply cuts (run 15)
--------------------------------------

The flow was run again from the power grid at commit ``cc8a79f``.
Placement, the clock tree and the global route came out as in run 14, and
detailed routing converged in five iterations (9,265, 1,328, 900, 10 and 0
markers) in 69 minutes. Timing after extraction is the same to 0.01 ps.
The whole sign-off run passed every check it judged, DRC included:

::

   PASS  drc          3 of 4 items passed, 2732 s
           note: 15062 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL tbu_slice (not signed off): 26 passed; failed: drc; not applicable: ...

The one failing item was the pending row ``tbu_slice:drc``, under which
nothing failed any more, and the row is removed. The run recorded
runs/signoff.csv. Sign-off also reads 53.7 mW at the workload, 0.41% of
static drop against 1.5%, and 3 surviving mutants within the bars.

=================================  ============  ============  ============
item                               run 13        run 14        run 15
=================================  ============  ============  ============
setup slack at SS, extracted       +34.4 ps      +16.1 ps      +16.1 ps
hold slack at FF, extracted        +2.4 ps       +2.1 ps       +2.1 ps
pins over the slew limit           40 (one net)  0             0
global-route overflow              0             0             0
router markers                     0             0             0
V5.S.1-2-3 markers                 not run       1,554         0
cell area                          3,956 um2     4,015 um2     4,015 um2
utilization (cells and SRAMs)      54.9%         55.5%         55.5%
=================================  ============  ============  ============

Sign-off after the pending row's removal (run 16)
-------------------------------------------------

The whole sign-off run was repeated on the run 15 layout at commit
``4be2de4``, whose slice stages are unchanged since ``cc8a79f``, with the
stale row gone. Every check passed and the slice is signed off:

::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.016146 hold_slack_ns=0.002096 power_mw=53.706
   SIGNOFF PASS tbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run took 65 minutes on eight threads, most of it in the routing and
DRC decks and the mutants.

Not met or not run
------------------

* The project's DFM check, on the run 14 and run 15 databases, finds
  12.97 um of clock trunk wire on M3 and M4 (73.0% of 4,224 um is on
  M5-M6) beyond the 2 um that it allows for pin access: short jogs of the
  trunks under the clock gates and the delay buffers, which the router
  takes on M4 outside their guides although each trunk guide offers both
  clock layers. Reserved M6 tracks are free of wire and every padded cell
  keeps its padding.
* The project's scan shift check passed on the run 15 database: all six
  chains (733 to 734 flops) shift a pattern through intact, and all 4,401
  scan flops are on them.
* Flat timing across both levels was not run, since the top is not routed.
  Hold at FF is +2.1 ps inside the slice alone, against the 4 to 6 ps
  that flat timing is known to lose inside a block.
* The abstract's M6 obstruction covers the tile-engine pins. Whether the
  top's router reaches them was not checked here.
* Figures rest on the SRAM's typical-only view, so paths through the SRAMs
  and the IR drop are estimates.
