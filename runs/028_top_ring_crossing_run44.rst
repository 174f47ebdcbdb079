Ring crossing change and the top built again (run 44)
=====================================================

Run 44 is ``make signoff`` from an empty build folder on a new machine.
The slice was built at ``ff5c394`` (its inputs are the same at every later commit) and signed off at ``9ebb80d``; the top's stages from the tree stage on ran
at ``9ebb80d`` and its repair stage at ``dc773ec``, with the fixes below,
each made after the stage before had finished. The top's RTL
changed after run 43 (specification, section RTL freeze, "Core reset in
the ring crossing"), so the whole top was built again. The slice's RTL did
not change.

Slice
-----

SIGNOFF PASS, 29 checks, setup +19.3 ps and hold +3.1 ps at FF, about 50 minutes
from synthesis to its views on 8 threads.

Tree stage: two resizer faults
------------------------------

The tree stage's setup repair stopped twice on the same crossing segment,
``cross_404_net``, whose last repeater drives a ``NOR2`` and an ``OR2``
directly::

   [ERROR ODB-0372] Attempt to disconnect iterm _58063_/B of dont_touch net cross_404_net
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net cross_404_net

The first is the pin swap, the second the gate clone (a clone's inputs
join the input nets of the gate it copies). Neither move checks the net's
``dont_touch``. The top's setup repairs now run without them (placement
stage without pin swaps, tree stage without pin swaps and clones), and the
repair stage's sizing runs without pin swaps and the last gasp, which hit
the same fault on ``cross_407_net`` in a probe on the global-route
database.

Global route: a reset wire into the band
----------------------------------------

At the end of the global-route stage the worst setup path is new::

   u_ring_cdc.drop_seen[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1445.6 1541.0  -95.5 (VIOLATED)

It starts at the core's reset synchronizer and runs through ``proj_ready``,
the port handshake and ``config_take`` into the crossing's registers.
Synthesis merges the tile-engine ports' synchronizer into the core's, so
the placement stage holds the merged pair in the east channel, and
``rst_sync_n`` runs from there into the band. One of its wires, from a
buffer in the channel to one in the band, has 129 ps at SS on global
routes (80 ps on the placement estimate). The launching flop sits on the
register column's tree, 82 ps later than the band's capture flops.

The repair stage now puts a buffer halfway along each wire of over 100 ps
on a failing setup path, off the slices. A probe of the stage's edits on
this database (sizing, the new step, incremental global route, global-route
estimates) gave::

   grt before: worst -95.5 drop_seen -95.5
   grt after sizeup: worst -67.0 drop_seen -66.4
   eco: rebuffer6078/A, 129.3 ps of wire from place4730/Y, behind a BUFx12f_ASAP7_75t_L at (283.77, 397.71)
   grt after wires: worst -67.0 drop_seen 9.7

The worst path is then a register slice's data (``u_te_skid_4``), which
has in earlier runs gained 40 ps or more from global route to the
extracted routes.

Route and repair stages
-----------------------

The route stage took 1 h 49 min and left 35 markers after twenty passes
(26,718, 3,198, 1,838, 81, then 49 to 26). On its extracted estimate the
``drop_seen`` path was still the worst, -88.6 ps. The repair stage then
ran its new step on the extracted wire::

   eco before: setup -88.6 ps, hold -3.8 ps, 12 slew or capacitance violations
       final |       0 |      59 |        0 |      0 |     0 |    +0.0% |  -62.543 |    -6278.3 |    -1677.1 |     92 | proj_ready
   eco: rebuffer6078/A, 108.2 ps of wire from place4730/Y, behind a BUFx12f_ASAP7_75t_L at (283.77, 397.71)
   eco: 89 new, resized or moved cells, 179 nets to route again
   eco after: setup -39.4 ps, hold 1.3 ps, 1 slew or capacitance violations
   eco: 34 routing violations left, see build/tbu_top/reports/8_1_eco_drc.rpt

The router's ten passes went 1,097, 311, 285, 37, 35 and then 34, all
metal spacing, and it met no DRT-1231 this time. The stage took 1 h 28 min
(run 43: 2 h 34 min, with one DRT-1231 retry). The worst setup path is
now ``te_ready[7]`` into ``te_data[343]``, -39.4 ps at SS: the input is
timed from the mean clock arrival (671.4 ps) and the held ``te_data``
register in the column is clocked at 591.8 ps, so the column's early clock
takes most of it. This is the register column's balance that run 43's
record describes, the other way round.

The merge of the synchronizers is listed as open (``reset_copies``).

Sign-off
--------

The top went on through fill, GDS, views and the sign-off command. The
port nets now carry their ports' names (416 renamed in the final stage),
so the netlist checks that failed on run 43 pass: structure,
equivalence, rtl, the gate-level bench, power and IR, and crossings with
chain 56's entry naming the whole ``ring_out_data`` bus. Their pending
rows are closed. The verdict of the run itself reads them as failures
("nothing fails under the pending row"), since the rows were still
listed when it ran::

   SIGNOFF FAIL tbu_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir; open: drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_batch_cycles=7902 synth_cells=43626 die_area_um2=1.8499e+05 core_area_um2=1.8406e+05 cell_area_um2=7555 wire_length_um=7.2302e+05 power_mw=451.58 period_ns=0.909 setup_slack_ns=-0.018048 hold_slack_ns=-0.036926 timed_endpoints=35466 exceptions=16 excepted_endpoints=238 max_delays_ns=0.909

The DRC markers sit where run 43's did (M7.S.2 from (157.01, 395.23),
V7.M7.EN.1 at y 408.69 um), so a fixed structure makes them, not the
routes. Power is 451.6 mW.

=====================  ==========================  ==========================
check                  run 43                      run 44
=====================  ==========================  ==========================
structure, equiv, rtl  fail (416 port net loops)   pass
gatesim, power, IR     fail (netlist not built)    pass, IR 0.94% VDD, 0.86% VSS
crossings              fail (chain 56 entry)       pass
routing, LVS, clocks   pass                        pass
setup at SS            -9.2 ps                     -18.0 ps (te_ready[7])
output setup at SS     met                         -17.6 ps (proj_ready)
hold at FF             met                         -13.7 ps (te_ready[1])
hold in shift mode     -31.5 ps                    -36.9 ps (scan_in[56])
electrical             2 pins                      1 pin (368 ps)
DRC                    318 M7.S.2, 9 V7.M7.EN.1    318 M7.S.2, 9 V7.M7.EN.1
=====================  ==========================  ==========================

What was not done: the flat-timing, scan and four-state checks and the
hand-off views ran after the sign-off command in the same ``make
signoff`` and are not recorded here; ``runs/signoff.csv`` was not taken
again with ``--record``.
