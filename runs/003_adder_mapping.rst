Adder mapping in synthesis
==========================

The top's unplaced timing at the slow corner (LVT only, ideal wires, the
functional SDC) missed by 415 ps after the first synthesis. The worst paths
were in the tile tests: an array multiplier feeding a carry chain of 8 to 12
``MAJx2`` cells, which ABC kept as a ripple.

Three synthesis scripts were compared on the same RTL (commit ``6d8adee``)
with OpenSTA on the netlist:

==============================  =========  ==========  ======
script                          WNS (ps)   TNS (ns)    cells
==============================  =========  ==========  ======
default adder map               -415       -44.0       40,397
``booth`` pass                  -257       -29.6       42,873
``booth`` and Han-Carlson       -267       -27.9       42,966
Han-Carlson adders              -198       -20.3       about 43,000
==============================  =========  ==========  ======

The Booth pass shortens the partial-product tree, but its final adder and
the ellipse setup came out slower. Han-Carlson prefix adders alone gave the
best slack, so ``flow/synth.tcl`` maps every adder that way from commit
``3941f95`` on. The remaining paths need pipelining in the RTL, which is
the next step.
