release-5: release 1.2 at commit 8fbe61a
========================================

Release 1.2 mends four faults of release 1.1 and one eased constraint, and
lays out both levels anew from the RTL, which now holds release 1.1's reset
and credit gates as well (*Dakar-RGR specification*, RTL freeze):

- the pick holds a grant to the bypass register's source in a cycle in which a
  queue-read get enters the splitter, instead of masking that source and
  moving the pointer past it (bench case ``credits/fairness``, run record
  repair-bench-1);
- the register port's read data on the ``clk`` side has no reset, so an answer
  taken in the first two ``rclk`` cycles of ``rst_n`` holds the value read
  (case ``reset_clk/read_answer``);
- the banks' and register files' setup and hold checks carry the 10% derate
  (``set_timing_derate -cell_check``, late 1.10 and early 1.10) at both levels
  in every mode;
- the top's abstract leaves the 27 reserved M7 bands open, and the read-back
  checks the free M7 share;
- the UPF names ``north_iso[p]`` and ``south_iso[p]``, the registers behind the
  clamps' enables, and the read-back traces each clamp's enable to them.

We cloned commit 8fbe61a into an empty folder beside the locked limits, with
an empty build folder, and ran ``make signoff SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SYNTH_THREADS=8``. Make built both
levels from the RTL to GDS, ran the whole sign-off of the partition
(part-signoff-10) and of the top (top-signoff-10), and then the project's
checks. Both levels changed their figures (the partition's wire length by
4.3%), so the run recorded them with ``--record``, which the sign-off refuses
together with ``--release``. The release bars were therefore not applied in
this run. signoff/pending is empty, so no check was left open in it.

A first attempt on commit eae7b81 stopped in the partition's sign-off, whose
design check allows twelve bench runs and found thirteen (``fail bench/runs:
13 runs (at most 12)``), since the pick's fairness check was then a run of its
own. It became the last case of ``credits`` (commit cb0cf39), and the run was
started again from an empty folder.

The sign-off and checks took 211 minutes (03:31 to 07:02), beside CI (ci-10)
for the first 130. The final DEFs equal
the working build's byte for byte (partition SHA-256 004a39471ace212c...,
top a39006757e28a1de...).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 141 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 868 s
   SIGNOFF PASS rgr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed, 5598 s
   FAIL  ir           2 of 3 items passed, 9445 s
           fail drop/VDD: 1.893 % (at most 1.8), 13.3 mV at load_slew92508 (392.985, 112.05)
   PASS  routing      5 of 5 items passed, 10117 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL rgr_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The partition is signed off. The top is not: its static drop on ``VDD`` is over
the limit at one spot, and every other check passes. ``record`` is not
applicable in a run that records.

Static drop on the top
----------------------

The eight cells that read more than 1.8% all stand at one row end in the
12 um channel between banks 0 and 1 of group 2 (x 390.7 to 402.7 um), just
above the south edge of those banks: the clock leaf buffer
``clkbuf_leaf_5_clk`` (BUFx16f) and the repair buffers ``load_slew92508``,
``load_slew93009``, ``load_slew93095``, ``load_slew61424`` and
``max_length100765``, from x 392.85 to 394.4 um at y 111.78 and 112.05 um, with
two end cells. ``VSS`` reads its worst, 1.75%, at the same clock buffer. In
that channel the M5 straps of ``VDD`` stand at 391.5 and 396.9 um, but M7
carries only a ``VSS`` strap (394.0 um). ``VDD``'s nearest M7 straps are at 384.0
and 408.0 um, over the banks, so the channel's current reaches them through M5
and M6. Release 1.1's top, with the same grid, read 1.74% (top-eco-signoff-2);
the new placement put these cells together there. No change was laid out in
this run.

.. list-table:: Static drop, estimates (typical-only memory views)
   :header-rows: 1

   * - net
     - top (top-signoff-10)
     - partition (part-signoff-10)
     - both levels added
     - limit
   * - ``VDD``
     - 1.893% (13.3 mV), fails
     - 0.36%
     -
     - 1.8% top, 0.6% partition
   * - ``VDD_SW``
     - 1.66% (11.6 mV)
     -
     - 2.02%
     - 1.8% top, 2.4% added
   * - ``VSS``
     - 1.75% (12.2 mV)
     - 0.24%
     - 1.99%
     - 1.8% top, 2.4% added

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rgr_part (part-signoff-10)
     - rgr_top (top-signoff-10)
     - release 1.1 (part-signoff-9, top-eco-signoff-2)
   * - setup, worst mode, SS
     - +8.8 ps
     - +18.0 ps
     - +9.8 ps, +40.3 ps
   * - hold, worst mode, FF
     - +7.5 ps
     - +8.2 ps
     - +7.8 ps, +6.2 ps
   * - power at the workload (estimate)
     - 36.1 mW
     - 340.7 mW
     - 35.8 mW, 339.7 mW
   * - die
     - 12,726 um2, 141.966 x 89.64 um
     - 200,953 um2, 633.96 x 316.98 um
     - 12,721 um2, the same top
   * - cells placed
     - 34,230
     - 93,467
     - 34,578, 94,917
   * - wire length
     - 249,490 um
     - 1,692,707 um
     - 239,288 um, 1,682,030 um
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - the same
   * - lines and branches covered
     - 100%, 99.1%
     - 99.7%, 99.2%
     - the same

The partition's worst setup end is ``lane_rsp_valid[3]`` into its lane's line
valid register, and its worst hold end a scan input in lane 3. The top's
worst setup end, at +18.0 ps in func and off mode at SS, is a local port input
(``lp_valid[3]`` into slot 3's row register, +11.2 ps in the layout's own
report). Its worst hold end, +8.2 ps at FF, is a scan input of group 0's
response registers. The partition came out one site wider than in
release 1.1 at its 64% utilization, within the outline goal of 12,800 um2.

Project's checks and hand-off
-----------------------------

``make checks`` ran after the sign-off in the same folder: floorplans, chains,
clamps, SLVT (10.9% partition, 17.5% top, 13.6% block), scan shift (41 chains
at the top, 8 in the partition), power-off simulation (``POWER PASS: 48
gets``), flat timing (+9.0 / +6.5 ps flat in func mode; off mode judged on the
partitions' views at +20.5 ps, -3.4 ps flat), bump feed list and lane count
all pass. ``make signoff`` then ends with an error, because the top's sign-off
failed.

``make handoff`` and ``make handoff-selftest`` then ran in the same folder in
156 s. Every view read back, the top timed with the partition's models at
+8.4 ps fast hold against +8.1 ps flat, and the new checks read:

.. code-block:: text

   rgr_top M7: 216.000 of 633.960 um free over the full height (34.1%), 27 of 27 reserved bands free
   isolation: ISO_NORTH0 on north_iso[0] (high, clamp 0, 579 clamps), ... ISO_SOUTH3 on south_iso[3] (high, clamp 0, 59 clamps)
   handoff self-test: every reader failed on its bad input

The self-test now also feeds the read-back the abstract that closes all of M7
and the UPF that names ``iso_en``, and each fails as it should.

Release bars on the partition
-----------------------------

With the recorded figures in place (commit 2674357, whose RTL, constraints
and flow are 8fbe61a's), ``make signoff-part
SIGNOFF_FLAGS=--release`` ran in the same folder in 741 s (part-signoff-11).
The layout stages found their inputs unchanged and did not run again.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rgr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition is signed off with the release bars. The top's run with the
release bars was not made, since it cannot pass while its drop misses.
