top-route-6 and top-route-7: the top on its new power grid
==========================================================

Both runs lay out the same netlist as top-route-5 (RTL at commit 4fb9bad)
from the power grid stage on, with the grid of commit 7191fc6 (see
top-grid-1). top-route-7 adds the ground via clean-up of commit c9506b6 and
the ECO stage's 10 ps setup margin of commit 7b933f1. Each ran from the power
grid stage to the merged GDS in about ten minutes with six threads.

The new grid moves the M7 bands kept for the tile network and fills M7 over
the partitions with supply pairs, but few of the top's own M7 wires pass over
the partitions (3.6 mm of the 121 mm of M7 in top-route-5 lay in the
partitions' rows), so placement and the clock tree came out much as in
top-route-5. The router's
first global route left an overflow of 623 on the incremental pass, which
its rerouting passes cleared.

top-route-6 ended with one router fault, an M8 spacing fault on ``VSS`` in
the channel between partitions 1 and 2 (x 321.5 um, y 216.5 um). The partition
grids have no ground strap on their lowest M8 line, so the core grid's piece
on that line was taken out with nothing joined in its place, and its V7 and V8
vias stayed behind 0.23 um apart. The grid stage now removes such vias with
their piece. top-route-7 routed with no fault.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5
     - top-route-6
     - top-route-7
   * - placement, worst setup (ideal clocks)
     - +43.7 ps
     - +37.6 ps
     - +37.6 ps
   * - clock tree, slow setup / hold, fast hold
     - +17.1 / +16.5 / +5.7 ps
     - +24.6 / +12.4 / +6.1 ps
     - +24.6 / +12.4 / +6.1 ps
   * - after repair on global routes, slow setup
     - -1.9 ps
     - not kept
     - -8.3 ps
   * - final database, own extraction: slow setup, fast hold
     - +3.0 / +5.1 ps
     - -2.1 / +6.5 ps
     - +11.5 / +6.5 ps
   * - router faults
     - 0
     - 1
     - 0
   * - SLVT share of the top's cells
     - 18.2%
     - not kept
     - 18.1%

The worst setup path of top-route-6 was the bank read path of DR-9, group 1
into partition 3's lane register (-2.1 ps), which the ECO stage of
top-route-7 repaired with its 10 ps margin.
