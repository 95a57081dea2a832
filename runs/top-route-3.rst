top-route-3: the top with the group read register, routed on the renewed partition
===================================================================================

This run takes the top RTL of commit 4fb9bad through placement, the clock tree
and routing, with the constraints and flow of commit 5d10553 and the
partition's views of part-route-2 (pins four tracks apart). Against
top-route-1 the RTL registers every line at its group before it crosses to a
partition (DR-9), keeps the entry behind each lane FIFO's head in a register,
registers the sequencer's outputs again beside each partition and the
partitions' flags once after their clamps. The placement also bounds fanout
to 24, so the clamp enables get trees.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-3
   * - placement, worst setup (ideal clocks)
     - -47.7 ps (top-place-5)
     - +42.7 ps
   * - clock tree, slow setup / hold
     - -211.9 / +6.4 ps (top-cts-3)
     - +10.2 / +17.8 ps
   * - global route, slow setup before repair
     - -361.1 ps
     - -79.0 ps
   * - after repair on global routes, slow setup / slow hold / fast hold
     - -280.7 / +21.3 / +6.2 ps
     - -7.5 / +14.1 / +6.6 ps
   * - SLVT share after repair
     - 36.4%
     - 19.2%
   * - router faults left
     - 2294
     - 2582

The one failing end after repair is ``err_seen[6]``, partition 3's error
flag, whose register the placer put 525 um from the partition, near the
register port that reads it.

The router's faults moved. Those at the partitions' pins fell to a few
dozen per partition, and the router reported its densest spots where a bank
pair's pin channel crosses the 12 um gap between the two bank rows in groups
1 and 2, around (238, 105) um and (394, 106) um, "an obstruction takes the
tracks". A 20 x 18 um window there held about 1,300 cells, most of them
wire-length and slew buffers. M6 shorts against the partitions remain near
their north edges (about 280).

.. code-block:: text

   Violations left: 392 Short on M6, 251 Lef58EolKeepOut on M4, 238 Lef58EolKeepOut on M2,
   133 Metal Spacing on M5, 130 Short on M3, 126 Lef58EolKeepOut on M3, ...
     45 at ( 237.85 105.14 ) - ( 239.02 106.51 ): an obstruction takes the tracks
     34 at ( 393.06 106.80 ) - ( 394.49 107.91 ): an obstruction takes the tracks

The next run (top-route-4) keeps cells out of those crossings, taps the top
with the partition's tap cell, and takes the power grid fixes for the M8
short between VDD and VDD_SW and the straps outside the die. This run was
not extracted, since the router left faults, and had no sign-off.
