top-signoff-6: whole sign-off of top-route-9, one hold miss at a scan input
==========================================================================

We ran every check of ``signoff/rgr_top.toml`` on top-route-9 (the database,
merged GDS and partition views of commit 9217d7f) with ten jobs. Every check
that reported passed but ``slack``. The run was ended after 1 h 41 min, during
``ir``, once the cause of the miss was mended and a new whole run was due;
``ir``, ``routing``, ``clocks``, ``goals`` and the other late checks did not
report. top-ir-3 had judged the static drop of the same layout.

.. code-block:: text

   FAIL  slack        51 of 54 items passed, 3728 s
         fail hold/func/FF: -0.001252 ns (at least 0), scan_in[34] to g_group[0].u_group.rsp_data[65]$_DFF_P_/SI; 1 of 22149 endpoints miss
         fail hold/off/FF: -0.001252 ns ... fail hold/shift/FF: -0.001252 ns ...
   PASS  lvs          7 of 7 items passed, 4712 s
   PASS  power        4 of 4 items passed, 5072 s
   PASS  drc          3 of 3 items passed, 5672 s
         note: 334409 markers lie in 15 rules that stock blocks break too, and are not judged

Lock, size, structure, design, equiv, bench, rtl, coverage, gatesim,
mutants, placement, crossings, parasitics, electrical, corners, grid, macros,
LVS, power and DRC passed. This is the first top DRC and LVS on the new grid.

Cause
-----

The port budgets count from the register at the clock's mean arrival, which
the constraints pick when they are read. The sign-off reads the parasitics
first and then the constraints, one corner a session, and took a register at
270.9 ps of fast-corner latency. The ECO stage read the constraints before the
parasitics and with both corners loaded, so its register was picked on
unextracted latencies and stood at 280.6 ps. scan_in[34] therefore met hold by
14.9 ps in the ECO stage and missed by 1.3 ps at sign-off. With the
parasitics read first and the fast corner alone, our own timing gives +2.2 ps
on that path and picks a register at 267.9 ps; the remaining 3.5 ps is the
difference between the two extractions.

.. list-table::
   :header-rows: 1

   * - fast hold, ps
     - ECO stage (both corners, constraints first)
     - fast corner alone, parasitics first
     - sign-off
   * - scan_in[34] to rsp_data[65]/SI
     - +14.9
     - +2.2
     - -1.3
   * - lp_wdata[245] to wdata_q[117]/D
     - +18.1
     - +5.4
     - +2.4

Fix
---

A hold stage follows the ECO stage (flow/rgr_top/hold.tcl, top-route-10). It
loads the fast corner alone, reads the parasitics before the constraints, and
pads every end under 8 ps to 8 ps with delay cells only. The setup repair of
the ECO stage is unchanged. The new layout needs a whole sign-off of its own.
