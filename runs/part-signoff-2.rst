part-signoff-2: whole sign-off of the partition with its wider pin pitch
=======================================================================

We ran every check of ``signoff/rgr_part.toml`` on the database of
part-route-2 (the same netlist, pins four M5 tracks apart and 0.288 um deep,
the final DEF and the merged GDS, the register files as black boxes). The
bench, gatesim and mutation checks ran the top testbench and the top RTL of
the checkout. Each whole run took about 20 minutes with six jobs.

The first run passed every check but left two rows of ``signoff/pending``
with nothing failing under them, which the sign-off counts as a failure:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 934 s
           fail pending/*: nothing fails under the pending row rgr_part:gatesim:*: remove the row
   FAIL  mutants      2 of 3 items passed, 1086 s
           fail pending/all: nothing fails under the pending row rgr_part:mutants:all: remove the row

Every gate-level test now passes from the seed 1, seed 2, seed 3 and all-ones
starts on both netlists, and mutation testing catches 26 of 30 mutants
(86.7% against 85%). We took both rows out of the pending list and ran the
whole sign-off again, which recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 947 s
   SIGNOFF PASS rgr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-1
     - part-signoff-2
   * - setup slack, func, SS / TT / FF
     - 15.9 / 41.5 / 54.7 ps
     - 9.8 / 36.8 / 47.1 ps
   * - hold slack, func, SS / TT / FF
     - 12.7 / 10.9 / 7.2 ps
     - 19.7 / 14.6 / 7.8 ps
   * - clock latency, skew, port skew (SS)
     - 153.1 ps, 22.7 ps, 10.5 ps
     - 146.1 ps, 12.5 ps, 5.3 ps
   * - clock slew
     - 35.4 ps
     - 33.8 ps
   * - utilization
     - 63.6%
     - 64.0%
   * - placed cells, cell area
     - 33,656, 5,167.3 um2
     - 34,578, 5,220.2 um2
   * - wire length, vias
     - 249,916 um, 347,259
     - 239,288 um, 342,416
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - power, static drop
     - 95.2 mW, 0.39%
     - 95.1 mW, 0.38%
   * - mutants caught
     - 25 of 30 (83.3%)
     - 27 of 30 (90.0%)
   * - gate-level tests passed
     - 0 of 24
     - 24 of 24

The worst setup path at SS is ``lane_rsp_valid[2]`` into its lane's
``line_valid`` register and the worst hold path at FF is ``u_req_in.spare[28]``
into the scan input of ``u_tx.ret_up``, both as in part-signoff-1.

Three mutants survive: the lane 3 data clock gate enabled always, a reorder
register file read enable held at 1, and the credit loss flag with its pick
term stuck at 1. The control set loses two of 20: the reset term of lane 2's
data clock gate inverted and the picker's take condition stuck at 1. The
testbench changed while the second run was under way (four commits to the
bench and the pending list), so the first run's 26 of 30 and the second's 27
of 30 may come from different versions of it.

Not checked here: DRC ran on 36 of the die's 135 windows, with 29,855
markers in 11 rules that stock blocks break too, and LVS traced metal and vias
only, since the kit has no LVS deck. Power and drop count the register files
at their stated 1.5 mW. Equivalence leaves 307 of 23,316 compare points (the
CRC's partial sums) to 20,000 random cycles. Whether the top's router now
reaches the pins cleanly is for the top's next routing run to show.
