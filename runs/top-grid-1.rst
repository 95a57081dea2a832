top-grid-1: the cause of the top's static drop, and the new grid
================================================================

top-signoff-2 failed its static drop on all three nets: 6.15% on ``VDD``,
32.5% (228 mV) on ``VDD_SW`` and 29.6% on ``VSS``, against 1.8%.

.. code-block:: text

   Net              : VDD_SW
   Total power      : 3.80e-01 W
   Worstcase IR drop: 2.28e-01 V
   Percentage drop  : 32.55 %
   Number of resistors: 4574

Reading the run's ``ir/VDD_SW.voltage.csv`` and ``ir/VDD_SW.current.csv``
showed three causes and no break in the grid.

- Each partition counted 95.1 mW. Of that, 59 mW came from the kit's register
  file view, whose internal power tables give 6.6 mW a macro at this clock; the
  sign-off adds the specification's 1.5 mW to that. The banks likewise counted
  3.4 mW of tables plus 4.0 mW.
- The analysis draws a partition's whole current at one node, joined to the
  middle of each of its 17 M6 supply pins (the voltage file lists
  ``u_part1,VDD,M1,239.9640,260.5170``, and the current file has partition
  current only at x = 239.964 on each pin). The current then flows along the
  0.288 um pins (1.3 ohm/um) to the nearest M7 strap. The middles of
  partitions 1 and 2 lay inside 16 um M7 bands kept for the tile network,
  15 um from a strap.
- The bump mesh was one 1.6 um strap of each net every 48 um on M8 and M9,
  about 12 ohm a square at the kit's 0.4 ohm a square. The largest currents
  (38 mA) ran along M8 from the bumps. Spreading 49 mA from a bump into such a
  mesh costs about (I R / 2 pi) ln(r / a) = 100 mV by itself.

We worked the grid out at the power grid stage with OpenROAD's
``analyze_power_grid``, the kit's sheet and cut resistances, the bump feed
points and the partitions' power, in a scratch session a step. The first
step reproduced the sign-off's 32.55% exactly. Each step below keeps the ones
before it; the drop is at the worst partition.

.. list-table::
   :header-rows: 1

   * - step
     - ``VDD_SW``
   * - top-signoff-2's grid, partitions at 95.1 mW
     - 228 mV
   * - M9 and M8: nine pairs of 1 um straps every 48 um
     - 128 mV
   * - M7: 8 um bands every 24 um, pairs from each partition's middle
     - 67 mV
   * - full V8 arrays at every crossing
     - 58 mV
   * - M8: 2 um straps every 3 um
     - 42 mV
   * - partitions at 35.8 mW (macros at the specification's figures)
     - 16 mV
   * - bumps fed over every strap of their net under the pad
     - 12.3 mV
   * - M7 pairs 0.8 um apart every 1.6 um, two M9 pairs in nine for VDD
     - 11.5 mV (1.64%)

At the last step ``VSS`` read 11.1 mV (1.59%) at the grid stage, and with
top-route-5's placed cells at their top-signoff-2 power, ``VDD`` read 10.7 mV
(1.53%) and ``VSS`` 11.4 mV (1.62%). Before the ``VDD`` straps over the
partitions, the north clamp channel read 14.7 mV (2.09%) on ``VDD``. These are
our own analyses and only the sign-off's run judges the drop.

The expected drop follows from the straps. A partition now draws 51 mA from
two or three bumps, about 20 mA a bump, into M8 and M9 straps that cover a
third and a fifth of the area for its net (1.2 and 2.1 ohm a square). That
gives 5 to 6 mV of spreading, and the M6 and M7 path into the partition's
middle 2 to 3 mV, about the 11.5 mV seen.

The bank count of 4.0 mW, the register file count of 1.5 mW and the views
without power groups are in the specification's IR section. Figures that rest
on the memories' typical-only views are estimates.

The sign-off's own analysis judged the grid on top-route-9's final database
in a partial run (top-ir-3, ``--only power,ir,crossings``). Every net passed.
The run failed only on the three rows of the pending list, which nothing
failed under any more and which were then taken out.

.. code-block:: text

   PASS  power        4 of 4 items passed, 942 s
   FAIL  ir           3 of 6 items passed, 2003 s
           fail pending/drop/VDD: nothing fails under the pending row rgr_top:ir:drop/VDD: remove the row

.. list-table::
   :header-rows: 1

   * - net
     - top-signoff-2
     - top-ir-3
     - worst place in top-ir-3
   * - ``VDD``
     - 6.15%, 43.0 mV
     - 1.74%, 12.2 mV
     - a buffer in group 1 (228.7, 108.3 um)
   * - ``VDD_SW``
     - 32.5%, 228 mV
     - 1.66%, 11.6 mV
     - ``u_part1`` and ``u_part2``
   * - ``VSS``
     - 29.6%, 207 mV
     - 1.59%, 11.1 mV
     - ``u_part2``
   * - total power at the workload
     - 683.4 mW
     - 339.7 mW
     -

The partition's own drop of part-signoff-3 (0.38% on ``VDD``, 0.25% on
``VSS``, at the same 35.8 mW a partition) adds to the top's: 2.04% on the
switched rail and 1.84% on ground, against the specification's 2.4% at the
workload. All of these rest on the memories' typical-only views and are
estimates.

Drop maps of the top's cells (``scripts/drop_map.py``, worst node in each
2 um square, blue at 0 and red at 45 mV; the partitions are single nodes and
show white), top-signoff-2 above and top-ir-3 below:

.. image:: ../doc/images/drop_vdd_top-signoff-2.png
.. image:: ../doc/images/drop_vdd_top-ir-3.png
.. image:: ../doc/images/drop_vss_top-signoff-2.png
.. image:: ../doc/images/drop_vss_top-ir-3.png
