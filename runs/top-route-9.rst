top-route-6 to top-route-9: the top on its new power grid
=========================================================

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

top-route-7's whole sign-off (top-signoff-3, stopped after 50 minutes) and a
partial run of its static drop (top-ir-2) found two faults:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
           fail reset/rst_n: rrst_n to u_rrst_sync.stage[0]: stage 1 of 2 (u_rrst_sync.stage[0])
           must feed one flip-flop of its own clock and nothing else, and feeds scan_out[40], ...
   FAIL  ir           1 of 4 items passed
           fail drop/VDD: 10.841 % (at most 1.8), 75.9 mV at hold93608 (416.529, 316.71)
           fail drop/VSS: 6.89 % (at most 1.8), 48.2 mV at hold93630 (416.772, 316.98)

``VDD_SW`` passed at 1.66%. The rclk chain now ended on a synchronizer's first
stage: the stitching moved such a last member back by one place only, and the
member before it was another. It now ends on the last member that is no first
stage. The drop sat only on the rails of the two rows at the north edge (2,252
cells under 0.68 V, all at y = 316.7 um): the grid builder ends every M5 strap
at its last via, 0.47 um inside the die, and had placed no via on the outer
two rails of either edge. top-grid-1's analysis with top-route-5's cells
did not show it.

top-route-8 copied the via stacks onto the outer rails. Those vias crowded the
north and south edge ports, and the router ended with 1,120 faults. The next
attempt kept cells out with placement blockages, which failed placement since
fixed taps stood under them, and the one after took out the unplaced netlist
with the outer rows' taps. top-route-9 takes the two outer rows at each edge
out, with their taps and end cells, before the grid is built, so every rail
left has its vias. It routed with no fault.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-7
     - top-route-9
   * - clock tree, slow setup / hold, fast hold
     - +24.6 / +12.4 / +6.1 ps
     - -30.5 / +13.5 / +5.0 ps
   * - after repair on global routes, slow setup
     - -8.3 ps
     - -4.4 ps
   * - final database, own extraction: slow setup, fast hold
     - +11.5 / +6.5 ps
     - +21.8 / +5.4 ps
   * - router faults
     - 0
     - 0
   * - SLVT share of the top's cells
     - 18.1%
     - 19.9%
