release-1: release 1.0 at commit 1506ad0
========================================

We cloned commit 1506ad0 into an empty folder and ran ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release``, then ``make handoff``. The release
bars applied to each level's whole sign-off, so one run per level served as
both the clean-checkout sign-off and the release run. Make built both levels
from the RTL to GDS, ran the partition's sign-off (part-signoff-5) and the
top's (top-signoff-8), and then the project's checks. It took 3 h 14 min,
beside the CI run ci-4. The final DEFs of both levels are part-route-2's and
top-route-10's byte for byte, so every figure equals that of part-signoff-4
and top-signoff-7, which the release's record check confirmed.

.. code-block:: text

   SIGNOFF PASS rgr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR goals        4 of 5 items passed, 0 s
         error outline_aspect: this run measured no figure width_um; ... [open: the locked goal divides
         width_um by height_um, figures that the sign-off does not measure ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rgr_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The partition passes the release bars. The top passes every check but the
goal ``outline_aspect``, whose locked formula names figures that the
sign-off does not measure. Without ``--release`` the pending row makes that
item open (top-signoff-7), but a release allows nothing open, so the top
fails. The top is not signed off, and release 1.0 is made from these routed
databases with that item open. The die is 633.96 x 316.98 um, a ratio of
2.000 against the goal's 1.98 to 2.02.

Because make now runs the project's checks after a failed top sign-off,
every verdict came from the one run. All checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - rgr_part (part-signoff-5)
     - rgr_top (top-signoff-8)
   * - verdict with the release bars
     - SIGNOFF PASS
     - SIGNOFF FAIL, goal ``outline_aspect`` only
   * - setup, worst mode, SS
     - +9.8 ps
     - +41.9 ps
   * - hold, worst mode, FF
     - +7.8 ps
     - +6.2 ps
   * - static drop (estimates: typical-only memory views)
     - 0.38% VDD, 0.25% VSS
     - 1.74% VDD, 1.66% VDD_SW, 1.59% VSS
   * - power at the workload (estimate)
     - 35.8 mW
     - 339.7 mW
   * - DRC rules beyond a stock block's, LVS
     - 0, pass
     - 0, pass
   * - mutants caught
     - 27 of 30
     - 29 of 30
   * - lines and branches covered
     - 100%, 99.1%
     - 99.7%, 99.2%
   * - die
     - 12,721 um2, 141.91 x 89.64 um
     - 200,953 um2, 633.96 x 316.98 um

.. list-table:: The project's checks in the same run
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass (partition 64.0% utilized, top M7 tracks free 39.4%)
   * - chains, scan shift
     - 8 chains of up to 887 flops, 1,293 bits, and 41 chains of up to 959
       flops, 9,846 bits, shifted through the final netlists
   * - clamps
     - 2,552 cells on 4 partitions, 0 misses
   * - SLVT share
     - 10.9% partition, 19.9% top, 14.6% block
   * - power-off simulation
     - POWER PASS, 48 gets, 2,128 local reads
   * - flat timing, setup / hold
     - +7.1 / +8.2 ps
   * - bump feed list, lane count
     - pass

Hand-off
--------

``make handoff`` in the same folder then wrote the top's views (the
partition's came with the sign-off) and collected and read back every view,
and ``make handoff-selftest`` saw each reader fail on its bad input. The
files, in bytes:

.. list-table::
   :header-rows: 1

   * - view
     - rgr_part
     - rgr_top
   * - GDS (the top's with the partition's merged in)
     - 53,525,586
     - 387,262,350
   * - LEF abstract
     - 208,868
     - 657,265
   * - Liberty, slow / typical / fast
     - 3,414,707 / 3,467,199 / 3,445,024
     - 9,965,401 / 9,384,880 / 9,225,308
   * - netlist
     - 4,155,827
     - 111,877,259
   * - SPEF, each corner
     - 39,306,312 to 39,306,358
     - 200,727,087
   * - SDC
     - 582,658 (func), 583,969 (shift)
     - 1,707,492 (func), 1,910,460 (off), 1,707,981 (shift)
   * - UPF
     - 659
     - 2,212

The readback gave the figures of handoff-1 for the partition. For the top,
with the partition's timing models and flat alike, setup is +10.0 ps in
``func`` at the slow corner and hold +6.4 ps at the fast one. Each abstract
and model have the same 1,310 and 4,102 signal pins. The top's model area is
85,883.2 um2, against 85,919.8 um2 on top-route-9. The GDS holds four placed
partitions and 32 banks, and both UPF files read with every element found.

CI on the release commit itself (ci-3) failed because ``.ci/run`` did not
export ``PATH`` from an empty environment. The fix came in the next commit,
3d44f51, on which ci-4 passed. It changes only the CI entry script.
