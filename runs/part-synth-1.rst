part-synth-1: first synthesis of the partition
==============================================

The partition RTL of commit 2068125 was synthesized at full size, with four
lanes, at the slow corner with the functional constraints. It has half the
cells that the plan estimated, so the outline is rederived from this netlist
and not from the planned 150 x 95 um.

Synthesis's own estimate of the layout missed the clock by 28 ps, on the
path from ``lane_rsp_valid[0]`` to ``g_lane[0].u_lane.u_data_icg.u_cell/ENA``.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesis
   * - cells
     - 60,000 (estimate)
     - 28,885
   * - registers
     - 7,000 to 8,000 (estimate)
     - 6,760
   * - cell area without macros
     - 6,000 um²
     - 4,143 um²
   * - threshold mix (LVT, RVT, SLVT)
     -
     - 38.2%, 58.2%, 3.6%

The late path is the lane data register's clock gate, whose enable is
``rsp_valid || !rst_n`` straight from the ``lane_rsp_valid`` pin, which arrives
705 ps after the clock. The gate's setup of about 60 ps and the earlier clock at
the gate leave no room for it. The same input also feeds ``tag_head`` through
an incrementer. Both are reported for the RTL; the layout goes on with this
netlist.

Not checked here: equivalence of the netlist (the stages are kept for it).
