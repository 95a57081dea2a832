Dakar-RGR integration notes
===========================

These notes are for the tile owner who places ``rgr_top`` in the compute tile.
The ports and their behaviour are specified in *Dakar-RGR interface*, and the
plan with its budgets in *Dakar-RGR specification*.

Hand-off views
--------------

``make views`` builds every view from the committed sources. Nothing below is
committed, because netlists, layouts and parasitics are build products.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/``
   * - top GDS, with the partitions merged
     - ``rgr_top/final/rgr_top.gds``
   * - partition GDS
     - ``rgr_part/final/rgr_part.gds``
   * - abstracts
     - ``rgr_top/views/rgr_top.lef``, ``rgr_part/views/rgr_part.lef``
   * - timing models, one a corner
     - ``rgr_top/views/rgr_top_{slow,typical,fast}.lib``,
       ``rgr_part/views/rgr_part_{slow,typical,fast}.lib``
   * - netlists
     - ``rgr_top/final/rgr_top.v``, ``rgr_part/final/rgr_part.v``
   * - parasitics
     - ``rgr_top/final/rgr_top.spef``, ``rgr_part/final/rgr_part.spef``
   * - constraints by mode
     - ``constraints/rgr_top.{func,off,shift}.sdc`` (committed)
   * - power intent
     - ``upf/rgr_top.upf``, ``upf/rgr_part.upf`` (committed)

The memories are the kit's ``fakeram_256x128`` and ``fakeregfile_128x64``,
which have only typical timing views and no GDS. Every timing figure that rests
on them is an estimate with a 10% derate on the macros, and the GDS holds their
abstracts only.

The UPF is written to IEEE 1801-2013 (UPF 2.1). The layout does not read it: the
grid script builds the two supplies, and the clamps are instantiated in the RTL.
No tool on the build machine reads the whole file, so it has been checked only
by reading.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - reaches
     - notes
   * - ``VDD``
     - the top's cells, the banks and the clamps
     - always on
   * - ``VDD_SW``
     - the four partitions
     - switched outside the die; bumps only over the partitions
   * - ``VSS``
     - everything
     - common ground, joined in metal

Bumps stand on a 48 um grid centred on the die (13 columns from x = 28.98 um,
6 rows from y = 38.49 um), supply and ground in a checkerboard. A supply bump
whose pad centre lies over a partition is ``VDD_SW``, every other supply bump
``VDD``. Each bump lands on the M9 straps of its net under its 16 um pad; the
bump pins of the LEF and DEF are those strap pieces. The top's grid carries
the bumps' current on M8 and M9 and reaches the partitions' M6 supply pins
through M7 straps.

One third of the M7 tracks over the whole outline is left free for the tile
network's wires: an 8 um band every 24 um, centred on each bump column and
halfway between (the first centred at x = 4.98 um). The tile network may cross
the block on M7 in those bands. The layout uses nothing above M7 for signals,
and M8 and M9 carry only the grid.

What the chip must do
---------------------

- The chip's power controller keeps the four-phase handshake of the interface
  specification: it switches ``VDD_SW`` off only after ``pwr_off_req`` rises,
  lowers ``pwr_rail_good`` before the rail leaves its range, and raises it again
  only once the rail is good. It must be reset together with the block when both
  ``rst_n`` and ``rrst_n`` are asserted.
- The network sends no credits while ``ret<p>_up`` is 0. After ``ret<p>_up``
  rises it grants one credit for each free slot of a source's return buffer,
  counting flits still in flight as occupied. A source must be able to grant at
  least 32 credits.
- Each reset is held for at least its minimum length (48 cycles of ``clk`` and
  10 of ``rclk`` for ``rst_n``, 8 cycles of ``rclk`` for ``rrst_n``).
- ``scan_mode`` and ``scan_en`` are 0 in operation.

Pins
----

The link pairs of partitions 0 to 3 lie on the north edge from west to east,
each partition's request link before its return link. The local pipeline lies
on the south edge, slot 0 at the west. The register port, the power handshake,
the clocks, the resets and the scan ports lie on the west edge. The pin
positions are in the abstract.

Test
----

Every flip-flop is a scan flip-flop. The chains are listed in the interface
specification: eight a partition, eight on ``clk`` in the top and one on
``rclk``. ASAP7's scan flip-flops have only an inverted output, so a chain may
invert its data. ``pwr_off_req`` stays 0 while ``scan_mode`` is 1, so a shift
never asks for power-off.
