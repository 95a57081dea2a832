reset-eco-3: the reset and credit ECO on top-route-10
=====================================================

``make top-reset-eco`` runs ``flow/rgr_top/reset_eco.tcl`` on the final
database of release 1.0.1 (top-route-10, whose DEF make rebuilt byte for byte,
SHA-256 320d6744ba46c214...). The stage reads the extracted parasitics before
the constraints, reports the touched paths, reads the ``rst_clk_n`` tree,
locks every placed cell, adds the ECO's cells, legalizes them, routes the
touched nets incrementally, puts back the fill, extracts and reports the new
paths at both corners. Each of the three runs took about two minutes on eight
threads.

reset-eco-1 copied the synchronizer's bypass multiplexer (NOR2 and AO21) as the
branch's source and drove the ports through RVT BUFx6f repeaters every 50 um.
The router left no violation, but every north port missed setup at the slow
corner, and the copy's ``scan_mode`` input, tapped far from the port's buffer,
broke the slew limit:

.. code-block:: text

   req0_ready  -212.7   req1_ready  -135.6   req2_ready  -107.4
   req3_ready  -174.0   lp_ready      17.7
   eco_rst_clk_select/A   320.00  350.92  -30.92 (VIOLATED)
   u_rst_sync.stage[1] -> ... eco_rst_north_repeater0..5, eco_rst_west_repeater0..3
   each RVT repeater 34 to 61 ps, 10 of them on the way to req0_ready

reset-eco-2 took the branch from the tree's own root, the OR2 behind the
synchronizer, with SLVT BUFx12f repeaters every 100 to 130 um on M5 to M7 and
SLVT port gates. The ports met, but the first repeater stood 125 um from the
root, and its wire on the OR2x2 made the whole ``rst_clk_n`` tree 58 ps later
(root 547.6 ps before, 606.0 ps after):

.. code-block:: text

   _043652_/Y (OR2x2_ASAP7_75t_SL)  cap 32.7 fF  slew 136.8 ps  arrival 606.0 ps
   u_rst_sync.stage[1] -> u_local.g_slot[2].wdata_q[78]   slack -30.7 ps
   slow  setup wns   -30.7 tns   -1489.1

reset-eco-3 puts one more repeater beside the root, which then sees only a
short wire and one input. Every touched path meets at both corners:

.. code-block:: text

   reset_eco: 23 cells added, 1 removed, 0 moved
   router violations 0
   antenna violations 0
   nets routed again 42
   slow  setup wns     9.5 tns       0.0  hold wns    20.4 tns       0.0
   fast  setup wns   205.1 tns       0.0  hold wns     7.4 tns       0.0

.. list-table:: Slack of the touched ends, ps, own extraction
   :header-rows: 1

   * - end
     - slow setup, before
     - slow setup, reset-eco-3
     - fast hold, before
     - fast hold, reset-eco-3
   * - ``req0_ready``
     - 73.0
     - 61.2
     - 72.1
     - 79.5
   * - ``req1_ready``
     - 101.5
     - 83.1
     - 63.8
     - 72.8
   * - ``req2_ready``
     - 31.6
     - 9.5
     - 88.7
     - 98.6
   * - ``req3_ready``
     - 97.1
     - 75.9
     - 76.7
     - 84.9
   * - ``lp_ready``
     - 249.7
     - 163.1
     - 35.2
     - 43.5
   * - ``u_part<p>/ret_credit_valid``
     - 182.5 to 194.7
     - 153.6 to 166.2
     - 15.6 to 28.2
     - 28.6 to 41.3

The worst end, ``req2_ready`` at 9.5 ps, is its release 1.0.1 path from
``north_iso[2]`` through the clamp and three hold cells, which the new gate
lengthens by 22 ps. The reset branch's own path to it has 65.5 ps. The
worst fast hold, 7.4 ps, is at ``req0_flit[11]`` into partition 0, an end that
the ECO does not touch. No slew, capacitance or fanout
limit is broken (``reports/electrical.txt`` lists no pin). The threshold mix
of the top is 13.1% LVT, 67.0% RVT and 19.9% SLVT.

The stage took 141 of about 2.5 million fill cells out for the new cells and
put the rest back under their own names, then filled the last gaps afresh.
The ECO's cells are shown in ``doc/images/rgr_top_eco.png``.
