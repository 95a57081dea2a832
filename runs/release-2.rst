release-2: release 1.0.1 at commit 4d1589d
==========================================

We cloned commit 4d1589d (tag release-1.0.1) into an empty folder and ran
``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release``, then ``make
handoff`` and ``make handoff-selftest`` in the same folder. Make built both
levels from the RTL to GDS, ran the partition's whole sign-off
(part-signoff-7) and the top's (top-signoff-9) with the release bars, and then
the project's checks. The sign-off and checks took 170 minutes (22:49 to
01:40), beside the CI run ci-6; the hand-off and its self-test two more. The
final DEFs of both levels are part-route-2's and top-route-10's byte for byte
(SHA-256 44699ad6bc9b0a05... and 320d6744ba46c214..., the same as in
release-1 and the working build), so every layout figure equals release-1's,
which the record check confirmed at both levels.

Against release 1.0 the commit changes the top's locked outline goal (now
``die_width_um / die_height_um``), empties signoff/pending, adds the top's
``outline_aspect`` to runs/signoff.csv, and adds the bench checks bound into
the design, which only the project's own bench runs include (bench-checks-1).
An earlier attempt on commit 394adcc, whose sign-off bench still held the
binds, failed the partition's design check (part-signoff-6).

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rgr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s      (outline_aspect 2, 1.98 to 2.02)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rgr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with the release bars.

.. list-table::
   :header-rows: 1

   * - figure
     - rgr_part (part-signoff-7)
     - rgr_top (top-signoff-9)
   * - verdict with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, worst mode, SS
     - +9.8 ps
     - +41.9 ps
   * - hold, worst mode, FF
     - +7.8 ps
     - +6.2 ps
   * - static drop (estimates: typical-only memory views)
     - 0.38% VDD, 0.25% VSS
     - 1.74% VDD, 1.66% VDD_SW, 1.59% VSS
   * - both levels' drop added (estimates)
     -
     - 2.04% VDD_SW, 1.84% VSS
   * - power at the workload (estimate)
     - 35.8 mW
     - 339.7 mW
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - lines and branches covered
     - 100%, 99.1%
     - 99.7%, 99.2%
   * - die
     - 12,721 um2, 141.91 x 89.64 um
     - 200,953 um2, 633.96 x 316.98 um, ratio 2.000

Over its two draws the partition's mutant check lists survivors 8 and 109
(the lane data clock gate), since the sign-off's bench holds no bound check,
and 10, 28 and 111; ``make check-mutants`` answers each (*Dakar-RGR specification*,
Mutant survivors). The top's one survivor is 17, proved by k-induction.

.. list-table:: The project's checks in the same run
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass
   * - chains, scan shift
     - pass: 8 chains of up to 887 flops (7,091 flops) at the partition and
       41 of up to 959 (7,710) at the top, shifted through the final netlists
   * - clamps
     - 2,552 cells on 4 partitions, 0 misses
   * - SLVT share
     - 10.9% partition, 19.9% top, 14.6% block
   * - power-off simulation
     - POWER PASS, 48 gets, 2,128 local reads
   * - flat timing, setup / hold
     - +7.1 / +8.2 ps (func, slow and fast)
   * - bump feed list, lane count
     - pass

Hand-off
--------

``make handoff`` collected and read back every view, and ``make
handoff-selftest`` ended "every reader failed on its bad input". The files
have the sizes of release-1 to the byte:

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

The readback of the top gave setup +10.0 ps in ``func`` at the slow corner and
hold +6.4 ps at the fast one with the partition's timing models, as flat
timing does. The top's model area is 85,883.2 um2 with 4,102 pins. Each of the
partition's timing views is written in a session of its own corner, from the
functional constraints without driving cells.
