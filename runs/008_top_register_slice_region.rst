Top placement with a region for the register slices (failed)
============================================================

The next fix named in the previous record was tried on the flow of commit
``f2b5a46``: the 392 flops of the four tile-engine register slices were put
in an inclusive region over the channel west of the east column, where the
partial channel blockage was dropped.

* Added to the region alone, the flops were ignored by global placement:
  the placed database came out identical (WNS -37.4 ps) with the flops
  between x = 187 and 319 um, mostly outside the region's 311.6 to 323.1 um.
* Added through a group of the region, as the placer needs, global
  placement stopped at once:

::

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The region is 11.5 um wide over 395 um and holds 392 flops plus whatever
logic the placer pulls towards them, while the whole-core target density
stays at 0.62. The change was withdrawn, and the top stays at the
placement of the previous record. The next step is to place the register slices
by script (fixed locations in that channel before global placement), or
give the region its own density, and check that the ring node's region in
the band, written the same way, holds its flops.
