top-route-10: hold padded with the fast corner alone
====================================================

top-signoff-6 failed hold by 1.3 ps at scan_in[34] because the ECO stage
timed the port budgets from a register picked on unextracted latencies with
both corners loaded. top-route-10 is top-route-9 with a hold stage after the
ECO stage (``make top-final`` runs ``flow/rgr_top/hold.tcl`` on the ECO's
database). The stage loads the fast corner alone, reads the ECO's parasitics
before the constraints, as the sign-off does, and runs hold repair to 8 ps
with delay cells only and no cell made smaller. Routing is incremental on the
touched nets. Floorplan, grid, placement, tree, routing and the ECO stage are
unchanged, and the ECO's database is the same file as top-route-9's final one.

.. code-block:: text

   fast before: hold wns 2.2 tns 0.0, setup wns 226.1
   fast after: hold wns 8.1 tns 0.0, setup wns 226.1
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0132] Resized 45 instances.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   router violations 0
   nets routed again 104

.. list-table::
   :header-rows: 1

   * - figure, own extraction
     - top-route-9
     - top-route-10
   * - fast hold, parasitics read first
     - +2.2 ps
     - +8.1 ps
   * - slow setup, parasitics read first
     - +12.8 ps
     - +12.8 ps
   * - router violations
     - 0
     - 0

The slow figure comes from a separate session with the slow corner alone on
each database. The ECO stage's own reports give +21.8 ps of slow setup for
top-route-9, timed against the register picked on unextracted latencies. The
stage itself times only the fast corner, so setup at the slow corner is judged
by the sign-off and by ``make check-flat-timing``.
