top-signoff-1: whole sign-off of the routed top
===============================================

The run judged the final database of top-route-1 (the routed database
unchanged, since it could not be extracted), its GDS merged with the
partition's GDS of its routed database, and the synthesized netlist, with
``signoff run signoff/rgr_top.toml -j 6`` under the lock. It took about 45
minutes. The verdict is FAIL, with 14 checks passed.

.. code-block:: text

   SIGNOFF FAIL rgr_top (not signed off): 14 passed; failed: bench, coverage, mutants, gatesim,
   structure, routing, power, ir, drc, lvs, slack, constrained, exceptions, levels, goals, record
   figures: synth_cells=32572 die_area_um2=2.0095e+05 cell_area_um2=9604.6 wire_length_um=1.623e+06

Passed: lock, size, design, equiv, rtl, placement, crossings, grid,
parasitics, electrical, corners, macros, clocks and sdc. The sign-off's own
extraction ran, so its slack is on extracted wires, where the flow had only
global routes.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold
   * - func
     - -248.8 ps (1105 ends)
     - -38.7 ps (7 ends)
     - met
     - met
   * - off
     - -248.8 ps (1051 ends)
     - -38.7 ps
     - met
     - met
   * - shift
     - -4.92 ns (5 ends)
     - -4.74 ns
     - -4.65 ns
     - -54.1 ps SS, -35.0 ps FF

.. code-block:: text

   fail setup/func/SS: -0.24875 ns, lp_valid[3] to u_local.g_slot[3].write_q$_DFFE_PP_/D
   fail setup/shift/SS: -4.9162 ns, rst_n to u_power.off_req_q$_DFFE_PP_/D; 5 of 17248 endpoints miss
   fail hold/shift/SS: -0.054133 ns, rst_n to u_rst_sync.stage[0]$_DFF_P_/D
   fail lvs/shorts: 188 shorts: VDD to VDD_SW to net110766 to net30039, ...
   fail lvs/wells: 2212 n-wells reach no tap (fill every row): 553.095,284.19 um, ...
   fail rule/M4.S.2: 74 of 'Min. horizontal spacing between M4 : 40nm'

The shift mode's resets now meet their tester budget on every clk flop. The five
misses are the rclk flops that rst_n reaches through the bypass, which the
crossing bound of 833 ps holds from the tester's edge. A false path to rclk
was tried during the run and failed constrained (crossings/shift wants a
bound) and exceptions (the rrst_n one matched no path), so it was taken back.
Those two checks and structure failed on edits made while the run was going:
the constraints now stand as they passed the early check (exceptions 3 of 3,
constrained 26 of 26, sdc 33 of 33), and the register port's unused data bits
are listed under ``[[allow]]`` with their reason. Neither was run again,
because a second open-items list (tb/pending) stops every new run.

The bench, coverage, mutants, gatesim, power, ir and goals did not run, since
the testbench did not build in Verilator at the time of the run
(tb/rgr_top_tb.sv:1098:35). levels fails because the partition's own report
says FAIL. The run was made without ``--record``. Every remaining miss stands
in signoff/pending.
