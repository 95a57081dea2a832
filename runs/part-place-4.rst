part-place-4: placement on plain OpenROAD commands
==================================================

The placement stage of part-place-3 leaned on three commands and options that
only the router's own tool has: a routability check, a report of failing
paths, and an option of ``repair_design`` that buffers nets of ports under case
analysis. The layout scripts must keep to OpenROAD's commands, so the stage now
lifts the case analysis on ``scan_en`` while ``repair_design`` runs and sets it
again before the timing repair, and it judges congestion by a global route on
M2 to M6 after the database is saved. The netlist is that of part-synth-2.

.. code-block:: text

   worst slack max 44.5
   tns max 0.0
   worst slack min -9.9
   Design area 7439 um^2 64% utilization.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              289539         41404           14.30%             0 /  0 /  0
   M3              447397        113226           25.31%             0 /  0 /  0
   M4              338288         92639           27.38%             0 /  0 /  0
   M5              403669         74788           18.53%             0 /  0 /  0
   M6              281870         75334           26.73%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-3
     - part-place-4
   * - worst setup slack, ideal clocks
     - 48.4 ps
     - 44.5 ps
   * - worst hold slack, no hold repair
     - -9.9 ps
     - -9.9 ps
   * - utilization
     - 63.4%
     - 63.5%
   * - global route overflow (M2 to M6)
     - 0, in a scratch session
     - 0
   * - SLVT share
     - 2.1%
     - 1.0%
   * - ``scan_en`` buffer tree
     - not counted
     - 405 cells, fanout 47 at most

The worst path is still ``u_pick.above[0]`` to ``u_split.count[1]``, now at
44.5 ps, then ``u_reorder.take_line[2]`` into ``u_align.out_flit`` (50.4 ps).
The global route ends with no overflow on any layer, with 297 mm of wire.

The floorplan check, the chain check (eight chains of 873 and 874 flops), the
scan shift simulation, the SLVT check and the equivalence check of the
database's netlist against the RTL (``scan_en`` at 0, scan outputs removed)
pass, and the early sign-off check gives SIGNOFF PARTIAL with lock, taps,
constraints, exceptions and SDC passed. Hold repair, the fast corner, the
clock tree and routing were not run.
