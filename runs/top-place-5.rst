top-place-5: crossing wires on M4 to M7, second repair
======================================================

This run keeps the flow of top-place-4 and changes two things. The crossing
nets (lane data, lane requests, partition status) are held to M4 to M7 in place
of M6 and M7, and the worst paths are repaired once more after legalization.
The partition's views were renewed between the two runs, so the slacks into the
partitions are read against a new clock pin latency.

.. list-table::
   :header-rows: 1

   * - crossing layers
     - worst slack (ps)
     - bank read path (ps)
     - router forecast
   * - M6-M7 (top-place-4)
     - -13.0
     - +64.4
     - will not route, 364,517 faults
   * - none
     - -87.5
     - -30.8
     - will route, 14,627 faults
   * - M5-M7
     - -219.3
     - +60.0
     - will not route, 374,174 faults
   * - M4-M7 (this run)
     - -47.7
     - -27.5
     - will route, 29,477 faults (4.1 a net)

Only the last two lines were placed against the new partition views. M5 to M7
fails the forecast just as M6 and M7 do, so the faults come from keeping these
nets off M4, where the banks' pins are, and not from the M7 reservation alone.
Global routing on this placement ends with no overflow, at 19.9% of M6 and
8.7% of M7 (3.9% of the die above what detailed routing fills with ease, the
tightest spot in group 2's pin channel).

.. code-block:: text

   worst slack max -47.66
   tns max -2703.51
   std cells 49765 (R 29948, SL 10744, L 9073: SLVT 21.6%), taps 22389
   Design area 100070 um^2 50% utilization.

The bank read path from group 0 to partition 3 reaches the partition pin at
764.1 ps (bank 239.8, mux 200, wire and repeaters 324). The new view puts
-124.7 ps of latency at the partition's clock pin and 52.9 ps of setup, which
leaves -27.5 ps with ideal clocks; the old view's 40 ps of setup would leave
+4.2 ps. The clock tree has to launch the banks that much before the partition
pins, or the partition's latency has to be matched, for this path to close.

The other failing ends are in the RTL's structure:

- the head order register ``g_order_row[p].g_order_col[q].g_pair.first`` of
  each group's lane queues, about 590 ps of logic from ``follow_select``
  (-47.7 ps at worst);
- the sequencer's clamp enables ``u_power.iso_en[*]``, whose next state reads
  the four partitions' clamped ``idle`` in the same cycle across the die
  (-35.5 ps).

The early sign-off check on this placement (lock, placement, sdc, constrained,
exceptions) passed, and the crossings check on it passed 9 of 9 items. Hold,
the clock tree and routing are not judged at this stage.
