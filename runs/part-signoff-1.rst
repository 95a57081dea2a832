part-signoff-1: whole sign-off of the routed partition
======================================================

We ran every check of ``signoff/rgr_part.toml`` on the database of
part-route-1 (synthesized netlist, final DEF and the merged GDS, the register
files as black boxes). The run took about 20 minutes with six jobs, and
recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 713 s
   FAIL  gatesim      0 of 24 items passed, 515 s
   SIGNOFF FAIL rgr_part (not signed off): 25 passed; failed: mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier whole run on the same layout flow, with the committed constraints
still giving the lane inputs a minimum of 0 and no port buffers, failed slack
and electrical as well:

.. code-block:: text

   fail hold/func/FF | -0.029325 ns (at least 0), lane_rsp_data[99] to g_lane[0].u_lane.line_data[99]$_DFF_P_/D
   fail hold/shift/SS | -0.040837 ns (at least 0), lane_rsp_data[509] to g_lane[3].u_lane.line_data[125]$_DFF_P_/D
   fail port_buffers 526 ports meet logic with no buffer or pad between: drain, lane_rsp_data[0], ...

The sign-off reads the committed constraints, so the new lane minimum had not
reached it. The shift constraints now carry the same minimum, because the
banks and the group registers run in shift too, and every port gets a buffer
at placement. The second run passed both checks.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func, SS / TT / FF
     - 15.9 / 41.5 / 54.7 ps
   * - hold slack, func, SS / TT / FF
     - 12.7 / 10.9 / 7.2 ps
   * - clock latency, skew, port skew (SS)
     - 153.1 ps, 22.7 ps, 10.5 ps
   * - clock slew
     - 35.4 ps
   * - utilization
     - 63.6%
   * - placed cells, cell area
     - 33,656, 5,167.3 um2
   * - wire length, vias
     - 249,916 um, 347,259
   * - router violations, DRC violations
     - 0, 0
   * - power, static drop
     - 95.2 mW, 0.39%

The two failures depend on the top testbench, which runs the partition in
place, and stand in ``signoff/pending``. Every gate-level test fails at time 0
from the seed 2, seed 3 and all-ones starts, on both netlists, in assertions
of the top's group FIFOs whose ``disable iff`` reads a reset that is itself
unknown before the first clock edges. Seed 1 passes. Mutation testing catches
25 of 30 mutants (83.3% against 85%). The survivors are ``ret_up`` stuck at 1,
the credit loss flag with its pick term stuck at 1, the lane 3 data clock
gate enabled always, the reset term taken out of the CRC output gate's enable
and a reorder register file read enable held at 1.

Not checked here: DRC ran on 36 of the die's 135 windows, with 30,651 markers
in 11 rules that stock blocks break too, and LVS traced metal and vias only,
since the kit has no LVS deck. Power and drop count the register files at
their stated 1.5 mW.
