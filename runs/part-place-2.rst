part-place-2: placement at the planned utilization
==================================================

Same netlist as part-place-1, with the growth allowance taken from that run
and the signal layers held to M2 to M6.

.. code-block:: text

   core 135.810 x 85.860 um (318 rows of 2515 sites), die 137.970 x 88.020 um
   worst slack max 11.8
   tns max 0.0
   worst slack min -9.4
   Design area 7440 um^2 64% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-1
     - part-place-2
   * - core (um)
     - 139.1 x 86.9
     - 135.8 x 85.9
   * - utilization
     - 61.5%
     - 63.8%
   * - worst setup slack, ideal clocks
     - 18.2 ps
     - 11.8 ps
   * - worst hold slack, no hold repair
     - -8.2 ps
     - -9.4 ps
   * - tracks over 115% of easy fill
     - 0 (all layers)
     - 62 (M2 to M6)
   * - SLVT share
     - 3.6%
     - 3.5%

The worst placed path runs from ``lane_rsp_valid[1]`` through five gates
(62 ps) into ``g_lane[1].u_lane.tag_head[0]``. ``lane_rsp_data`` reaches its
registers 6 ps after the pins, well within the 60 ps that the plan allows. The
worst register-to-register path, from ``u_queue.rd_valid`` to
``u_pick.above[31]``, has 21 gates and meets by 36 ps. The routability check
found its tightest spot, at 122% of what detailed routing fills with ease, at
the pins of ``u_reorder.g_line[1].g_half[1]``, where the lanes' writes enter
the pair's channel; 62 tracks passed 115%.

The placement repair, which aims past its 10 ps margin and allows for the
wires and the tree to come, ended 38.5 ps short of its aim at the lane clock
gate enables. A trial clock tree in a scratch
session (not a flow stage) confirms it: with the tree built and the ports
referred to the mean register arrival, the worst slack is -70.7 ps at
``g_lane[0].u_lane.u_data_icg.u_cell/ENA``, whose clock arrives about 100 ps
before the lane registers'. Behind it come ``u_align.u_previous_icg`` (-15.4
ps), ``u_reorder.g_line[3].u_through_icg`` (-8.9 ps) and ``tag_head``
(-10.3 ps). The lane gate needs an RTL change: its enable must come from a
register, for example the lane's count of outstanding reads, while
``line_valid`` keeps taking ``rsp_valid``.

Hold is not repaired before the clock tree. Its worst ends are the scan
inputs of the stitched chains (-9.4 ps at ``g_lane[3].u_lane.line_data[110]``,
SI), where one flop's QN drives the next one's SI directly.

The early sign-off check passed lock, placement taps, constraints, exceptions
and SDC (SIGNOFF PARTIAL). Hold repair, the fast corner, the clock tree and
routing were not run.
