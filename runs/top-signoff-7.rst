top-signoff-7: make signoff from a clean checkout
=================================================

We cloned commit 8d2e98e into an empty folder, pointed its ``build/`` at an
empty folder, and ran ``make signoff SIGNOFF_THREADS=10
SIGNOFF_FLAGS=--record``. Make built both levels from the RTL to GDS, the
partition's views, and ran the partition's whole sign-off (part-signoff-4) and
then the top's (top-signoff-7), in 2 h 44 min. The layouts are the same files
as those built in the working folder: the partition's final DEF is
part-route-2's byte for byte, and the top's is top-route-10's.

.. code-block:: text

   SIGNOFF PASS rgr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ERROR goals        4 of 5 items passed, 0 s
         error outline_aspect: this run measured no figure width_um; it has all_levels_cells, ...
   SIGNOFF FAIL rgr_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passed but one goal. The locked goal
``outline_aspect`` is the formula ``width_um / height_um``, and the sign-off
measures no figures of those names: its placement check reports
``die_width_um`` and ``die_height_um``, 633.96 and 316.98 um in this run, a
ratio of 2.000 against the goal's 1.98 to 2.02. The requirements' 2:1 outline
is met, and the limit's formula misstates it. The item stands in
signoff/pending with that reason, which the sign-off reads as open
(``[open: ...]`` in a partial run); with it the whole run's verdict would be
OPEN, not PASS. ``make signoff`` stopped at the top's failure, so ``make
checks`` was run by hand in the same folder afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - rgr_part (part-signoff-4)
     - rgr_top (top-signoff-7)
   * - setup, worst mode, SS
     - +9.8 ps
     - +41.9 ps
   * - hold, worst mode, FF
     - +7.8 ps
     - +6.2 ps (-1.3 ps in top-signoff-6)
   * - static drop (estimates: typical-only memory views)
     - 0.38% VDD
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
   * - die
     - 12,721 um2
     - 200,953 um2, 633.96 x 316.98 um

The partition's figures are those of part-signoff-3, since its layout and
views did not change.

With the pending row in place, a partial run of placement, bench and goals on
the same layout (goals-check) gave:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF PARTIAL rgr_top (not signed off): 2 passed; open: goals; ...

``make checks``, run by hand in the clean checkout after the sign-off, passed
every target in 7 min 44 s: floorplan of both levels, chains, clamps, SLVT
(10.9% partition, 19.9% top, 14.6% of the 233,207 cells of the block), scan
shift through all 8 and 41 chains, the power-off simulation on the final
netlists (5 gets in flight on each partition at the power-down write, 4
offered while off, 48 in all, ``POWER PASS``), flat timing across both levels
(slow setup +7.1 ps, fast hold +8.2 ps), the bump feed list and the lane
count.
