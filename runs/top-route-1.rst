top-route-1: the routed top and its final database
==================================================

The route stage routes the clock tree of top-cts-3 globally on M2 to M7, with a
third of the M7 tracks blocked by the power grid stage, repairs setup and hold
on the global routes, routes in detail and fills every row. The ECO stage could
not extract the routed database, so the final database is the routed one
unchanged, and no SPEF was written.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - after repair
     - top-route-2 (no new SLVT)
   * - setup slow, WNS / TNS (ps)
     - -361.1 / -250027
     - -280.7 / -149512
     - -415.1 / -315743
   * - setup fast, WNS (ps)
     - +2.3
     - +46.0
     - -15.2
   * - hold slow / fast, WNS (ps)
     - -33.8 / -56.1
     - +21.3 / +6.2
     - +18.2 / +7.1
   * - bank read path (ps)
     - -282.0
     - -273.8
     - -415.1
   * - SLVT share
     - 22.6%
     - 36.4%
     - 2.4%
   * - router faults
     -
     - 2294
     - 2711

Global routing ended with no overflow. The repair on global routes swapped
13,978 cells to another threshold, and the SLVT share rose from 22.6% to 36.4%,
over the 25% limit. Barring SLVT from that repair (top-route-2) took the share
to 2.4% but lost 135 ps at the slow corner and broke fast setup, so it was not
kept. A cap between the two needs a threshold budget that these repairs do not
take.

Detailed routing stopped at 2294 faults when the router made no progress:

.. code-block:: text

   705 Short            most on M6 at the partitions' north and south edges, with the partition itself
   606 Lef58EolKeepOut  M4 to M6, in the north channel and at the partitions' edges
   366 Metal Spacing    M3 to M5, in the north channel
   214 Outside Die      M5 and M9 power straps ending 9 nm past the die edge
   136 Cut Spacing      V4, under the groups

The shorts with the partitions sit at their M6 pins, so the partition's
abstract and the top's M6 wires disagree there. The north channel holds the
link ports and their 590 clamps under 12 um of rows and is crowded on M3 to M5.
Extraction refuses wires that touch, so slack here is that of the global
routes (RCX-0577, 430 faults of the layout). The final database holds 84,233
cells with logic, 73,879 of them after the tree, and 2.58 million fillers.
