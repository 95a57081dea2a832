part-route-1: the partition routed to M6 and repaired after routing
===================================================================

The netlist and floorplan are those of part-cts-1. Global routing on M2 to M6
(the clock on M4 to M6) ends with no overflow. The repairs on global routes
take the slow corner from -32.4 ps back to 16.0 ps. Detailed routing then
closes with no violation in its first pass. The ECO stage reads the routed
database with its own extraction and adds 14 hold buffers on 28 nets, which
route clean again. Fill goes into every row, and the netlist is written
without fill and taps.

.. code-block:: text

   router violations 0
   nets routed again 28
   slow  setup wns    17.9 tns       0.0  hold wns    12.3 tns       0.0
   fast  setup wns    55.9 tns       0.0  hold wns     7.8 tns       0.0
   Design area 7777 um^2 64% utilization.
   lane data pin to register, slow corner: worst 27.6 ps (lane_rsp_data[408]) over 512 pins, budget 60 ps

.. list-table::
   :header-rows: 1

   * - figure, final database
     - before
     - part-route-1
   * - worst setup slack, slow corner (extracted)
     - -6.2 ps
     - 17.9 ps
   * - worst hold slack, fast corner (extracted)
     - -11.4 ps
     - 7.8 ps
   * - router violations
     - 2
     - 0
   * - utilization
     - 66.3%
     - 63.6%
   * - lane data pin to register, slow corner
     - about 54 ps
     - 27.6 ps
   * - SLVT share
     - 14.4%
     - 8.1%
   * - cells without fill
     - 36,721
     - 36,465

The "before" column is the database that was left uncommitted, with a minimum
of 0 on the lane inputs. Its two router violations were end-of-line keep-outs
on M5 (nets ``_07390_`` and ``_07391_``), which one detailed route call left
open. The route and ECO stages now call the router up to four times until no
violation is left. Wire length is 249,896 um with 347,182 vias. The final
netlist is equivalent to the RTL (scan_en 0, scan outputs removed), and the
views and the GDS come from this database.
