release-6: release 1.2 at commit 754341d
========================================

Release 1.2's first layout (release-5, commit 8fbe61a) signed off the
partition and missed the top's static drop on ``VDD``: 1.893% against 1.8% at
one row end in the 12 um channel between banks 0 and 1 of group 2, where M7
carried a ``VSS`` strap and no ``VDD`` strap. Commit 754341d adds a third
``VDD`` strap on M7 every 48 um, 33 um past each bump column, so that each such
channel has one (``flow/rgr_top/pdn.tcl``; tried first on a copy in ir-fix-1),
and empties signoff/pending. RTL, constraints, the partition's flow and the
rest of the top's flow are 8fbe61a's.

We cloned commit 754341d into an empty folder beside the locked limits, with
an empty build folder, and ran ``make signoff SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--release LAYOUT_THREADS=8 SYNTH_THREADS=8``. Make built both
levels from the RTL to GDS, ran the whole sign-off of the partition
(part-signoff-12) and of the top (top-signoff-11) with the release bars, and
then the project's checks. The run started at 09:58; the partition's report
was written at 10:16 and the top's at 13:35. CI (ci-11) ran beside it for the
first 149 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 1000 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rgr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 5521 s
   PASS  ir           3 of 3 items passed, 10836 s
   PASS  routing      5 of 5 items passed, 11420 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rgr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off with the release bars. The record check compared
every main figure with runs/signoff.csv as release-5 wrote it, and all lie
within 2% (a slack within 2% of the period), so no figure was recorded again.

The partition's final DEF equals release-5's byte for byte (SHA-256
004a39471ace212c...), and its figures are part-signoff-10's. The top's final
DEF (9e25cf3073d09997...) equals the one laid out for ir-fix-1 and CI's
(ci-11).

Static drop
-----------

.. list-table:: Static drop, estimates (typical-only memory views)
   :header-rows: 1

   * - net
     - top, top-signoff-11
     - top, top-signoff-10
     - worst spot, top-signoff-11
   * - ``VDD``
     - 1.496% (10.5 mV)
     - 1.893% (13.3 mV), failed
     - ``clkbuf_11_18__f_clk`` (393.66, 170.37 um), a channel between banks
   * - ``VDD_SW``
     - 1.662% (11.6 mV)
     - 1.662%
     - ``u_part1``, where the analysis draws the partition's current
   * - ``VSS``
     - 1.605% (11.2 mV)
     - 1.749%
     - ``u_part2`` (393.879, 260.133 um)

With the partition's 0.36% and 0.24%, both levels add to 2.02% on
``VDD_SW`` and 1.85% on ``VSS``, against 2.4%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rgr_top (top-signoff-11)
     - rgr_top (top-signoff-10)
   * - setup, worst mode, SS
     - +17.1 ps (``lp_valid[2]`` into slot 2's row register)
     - +18.0 ps
   * - hold, worst mode, FF
     - +7.9 ps (a scan input of group 1's response registers)
     - +8.2 ps
   * - power at the workload (estimate)
     - 341.6 mW
     - 340.7 mW
   * - cells placed, cell area
     - 94,252, 11,097 um2
     - 93,467, 11,022 um2
   * - wire length, vias
     - 1,694,174 um, 1,030,105
     - 1,692,707 um, 1,051,821
   * - router violations, DRC beyond a stock block's
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - the same

The top's worst setup end is again a local port input into a slot's row
register. The layout's own reports read +16.9 ps of setup at SS after the ECO
stage and +8.0 ps of fast hold after the hold stage (top-route-12).

Project's checks and hand-off
-----------------------------

``make checks`` ran after the sign-off in the same folder, and ``make
signoff`` ended with status 0 after 235 minutes (09:58 to 13:53), the checks
included. Floorplans, chains, clamps, SLVT (10.9%
partition, 19.0% top, 14.2% block), scan shift (8 chains in the partition, 41
at the top), power-off simulation (``POWER PASS: 48 gets, 2128 local reads``),
flat timing, bump feed list and lane count all pass. Flat timing:

.. code-block:: text

   mode   corner  flat setup       tns  flat hold       tns  top setup  top hold
   func   slow          16.5       0.0       11.6       0.0       11.3      11.6
   func   fast         205.9       0.0        8.0       0.0      207.3       8.0
   off    slow          -3.4      -6.9       11.6       0.0       11.3      11.6
   PASS flat timing

Off mode is judged on the top with the partitions' views, since their rail
is down in that mode (the README's Open list).

``make handoff`` and ``make handoff-selftest`` then ran in the same folder in
169 s. Every view read back; the top timed with the partition's models reads
+8.0 ps of fast hold, as flat does, and:

.. code-block:: text

   rgr_top M7: 216.000 of 633.960 um free over the full height (34.1%), 27 of 27 reserved bands free
   handoff self-test: every reader failed on its bad input

The new strap lies outside the bands, so the abstract's free M7 share is
unchanged.
