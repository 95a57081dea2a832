top-eco-signoff-1: the ECO'd top's whole sign-off, with its record
=================================================================

In the working build at commit f12a61a, whose layouts make had built from an
empty build/ (release 1.0.1's databases byte for byte, then reset-eco-3's stage,
whose DEF the 6- and 8-thread runs wrote alike), we ran the partition's whole
sign-off with ``--record`` (SIGNOFF PASS, 28 checks, its rows of
runs/signoff.csv unchanged) and then ``signoff run signoff/rgr_top_eco.toml -j 8
--record``, without the release bars, from 07:49 to 10:09. It wrote the ECO
configuration's 19 figures into runs/signoff.csv, where eco-record-1 had
left 18 without the wire length and with a power that counted no partition.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 543 s
   PASS  drc          3 of 3 items passed, 2842 s
   PASS  lvs          7 of 7 items passed, 3248 s
   PASS  slack        54 of 54 items passed, 4706 s
   PASS  ir           3 of 3 items passed, 7908 s
   figures: ... wire_length_um=1.682e+06 power_mw=339.7 setup_slack_ns=0.040293 hold_slack_ns=0.006244 ...
   SIGNOFF PASS rgr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (top-signoff-9)
     - release 1.1 (top-eco-signoff-1)
   * - setup, worst mode and corner
     - +41.9 ps
     - +40.3 ps (func and off, SS: ``u_rst_sync.stage[1]`` to
       ``u_local.g_slot[2].wdata_q[78]``)
   * - setup at the ports, worst
     -
     - +50.6 ps (func, SS: ``north_iso[2]`` to ``req2_ready``)
   * - hold, worst mode and corner
     - +6.2 ps
     - +6.2 ps (func, FF: ``scan_in[35]``)
   * - static drop VDD, VDD_SW, VSS (estimates)
     - 1.74%, 1.66%, 1.59%
     - 1.74%, 1.66%, 1.59%
   * - power at the workload (estimate)
     - 339.7 mW
     - 339.7 mW
   * - cells added, removed, resized, moved
     -
     - 23, 1, 0, 0 (goals: at most 60, recorded, -, 0)
   * - nets routed again
     -
     - 50 (goal at most 300)
   * - wire length, vias
     - 1,680,720 um
     - 1,682,027 um, 1,095,740 vias
   * - mutants caught
     - 29 of 30, survivor 17
     - the same draw and survivor

The frozen check finds no change of ports, pins, pin order, outline, clock
tree or placement beyond the removed take gate. It counts 50 nets whose wires
differ from the start, where the stage took up the wires of 42; we did not
trace the other 8. A per-mode table of release 1.0.1's slack was not made in
this build; its worst figures are top-signoff-9's.

The same build then passed ``make checks`` (flat timing func +4.1 / +8.2 ps,
off judged on the partitions' views at +30.2 ps; SLVT 19.9% of the top and
14.6% of the block; clamps; scan shift through 41 chains; POWER PASS with 48
gets), ``make handoff`` with its read-back and ``make handoff-selftest``. The
release run with the release bars from a clean checkout has not been made.
