Dakar-RGR integration notes
===========================

These notes cover placing ``rgr_top`` in the compute tile. The ports and their
behaviour are specified in *Dakar-RGR interface*, and the design and its
budgets in *Dakar-RGR specification*.

Hand-off views
--------------

``make handoff`` builds the final layouts of both levels if they are not
current, collects the views below in ``build/handoff/rgr_part`` and
``build/handoff/rgr_top`` with a SHA-256 manifest, and reads each one back in a
fresh session. Nothing here is committed, because netlists, layouts and
parasitics are build products. The run record of each release names its
hand-off and readback.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
     - leaves out
   * - GDS
     - ``rgr_part.gds``, ``rgr_top.gds``
     - streamed from the final database with KLayout, the top's with the
       partition's GDS merged in
     - the memories' layouts (the PDK's memories ship none, so their cells are
       empty)
   * - abstract
     - ``rgr_part.lef``, ``rgr_top.lef``
     - written from the final database with each layer that holds shapes
       blocked over the outline, the top's M7 only outside the reserved bands
       (see Supplies)
     - everything inside the outline but pins and blockages
   * - timing model
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - written from the final database and its extraction, one corner a
       session, from the functional constraints without driving cells
     - internal paths of the level, which are signed off with the level (the
       area is the cell area, not the outline)
   * - netlist
     - ``rgr_part.v``, ``rgr_top.v``
     - the final database's, with scan chains, clock trees and fill
     - supply connections
   * - parasitics
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted from the final database with the PDK's rules
     - corner spread (the PDK has one set of extraction rules, so the three
       files are the same extraction)
   * - constraints
     - ``rgr_part.{func,shift}.sdc``, ``rgr_top.{func,off,shift}.sdc``
     - each mode's constraints as the timer resolves them on the final
       netlist, with propagated clocks
     - nothing, but the port budgets are tied to the register clock pins that
       the resolution picked at the slow corner (see below)
   * - power intent
     - ``rgr_part.upf``, ``rgr_top.upf``
     - copied from ``upf/``
     - nothing

The memories are the PDK's ``fakeram_256x128`` and ``fakeregfile_128x64``,
which have only typical timing views and no layout. Every timing figure that
rests on them is an estimate with a 10% derate on the macros.

The readback runs these sessions:

- Each abstract is read by the router's LEF reader and each timing model by
  the timer, and their signal pins are compared (1,310 for the partition and
  4,102 for the top, none missing on either side).
- The top's abstract is read by the router's LEF reader, and its M7 must be
  free of obstructions and pins over the full height in every reserved band
  and in at least a third of the outline's width.
- The partition is timed alone from its netlist, parasitics and constraints at
  the slow and fast corners in ``func`` and ``shift``.
- The top is timed in each mode at the slow and fast corners twice, once with
  the partition's timing models and once flat with both netlists and their
  parasitics.
- Each GDS is read by KLayout, its outline compared with the abstract, and the
  placements of the partitions and memories counted.
- Each power intent file is read by the layout tool onto its level's netlist,
  and every domain element is looked up in the design. In the top, the signal
  of each isolation strategy is traced back from the enable of every clamp
  that the strategy covers, through buffers, inverters and gates that the
  ``func`` mode's case analysis reduces to one input. The clamp must close
  while the signal is at the strategy's sense.

The constraints as resolved tie each port budget to one register's clock pin,
the one with the mean clock arrival at the slow corner in the top-level view.
At the fast corner the project's constraint files choose again. On
top-route-9 the readback's fast-corner hold at ``scan_in`` was 0.4 ps against
5.4 ps from the project's files, and on top-route-10 it is 6.4 ps (handoff-1).

The clamps in the top are the isolation. Each partition's outputs pass two
rows of clamps, and each row has an isolation strategy of its own, with the
row's enable register as its signal, active high:

.. list-table::
   :header-rows: 1

   * - row
     - partition outputs
     - signal
   * - north
     - ``req_ready``, ``ret_flit``, ``ret_hdr``, ``ret_valid``, ``ret_up``
     - ``north_iso[p]``
   * - south
     - ``lane_req_valid``, ``lane_req_addr``, ``idle``, ``err``, ``scan_out``
     - ``south_iso[p]``

Both registers follow the power sequencer's ``iso_en`` one ``clk`` cycle
later. While ``scan_mode`` is 1 every clamp is open whatever they hold, so the
strategies describe the block with ``scan_mode`` at 0.

The layout tool runs the UPF as a script and keeps the domains and isolation
strategies. It does not check supply sets or power states, and no tool on the
build machine does. Those parts of the UPF have been checked only by reading.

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
     - switched outside the die, with bumps only over the partitions
   * - ``VSS``
     - everything
     - common ground, joined in metal

Bumps stand on a 48 um grid centred on the die (13 columns from x = 28.98 um,
6 rows from y = 38.49 um), supply and ground in a checkerboard. A supply bump
whose pad centre lies over a partition is ``VDD_SW``, every other supply bump
``VDD``. Each bump lands on the M9 straps of its net under its 16 um pad, and
the bump pins of the LEF and DEF are those strap pieces. The top's grid carries
the bumps' current on M8 and M9 and reaches the partitions' M6 supply pins
through M7 straps.

One third of the M7 tracks over the whole outline is left free for the tile
network's wires. It is an 8 um band every 24 um, centred on each bump column
and halfway between (the first centred at x = 4.98 um). The tile network may
cross the block on M7 in those bands. The layout uses nothing above M7 for
signals, and M8 and M9 carry only the grid. The abstract leaves M7 open over
the full height in the 27 bands, 216 um of the 633.96 um width, and blocks it
everywhere else. It blocks M8 and M9 over the whole outline, because the grid
fills them and the chip reaches them only through the bumps.

What the chip must do
---------------------

- The chip's power controller keeps the four-phase handshake of *Dakar-RGR
  interface*, Power sequence. It switches ``VDD_SW`` off only after
  ``pwr_off_req`` rises, lowers ``pwr_rail_good`` before the rail leaves its
  range, and raises it again only once the rail is good. It must be reset
  together with the block when both ``rst_n`` and ``rrst_n`` are asserted.
- The network sends no credits while ``ret<p>_up`` is 0. After ``ret<p>_up``
  rises it grants one credit for each free slot of a source's return buffer,
  counting flits still in flight as occupied. A source must be able to grant at
  least 32 credits.
- Each reset is held for at least its minimum length (48 cycles of ``clk`` and
  10 of ``rclk`` for ``rst_n``, 8 cycles of ``rclk`` for ``rrst_n``).
- ``scan_mode`` and ``scan_en`` are 0 in operation. ``VDD_SW`` is on while
  ``scan_mode`` is 1, because the clamps are then open.

Pins
----

The link pairs of partitions 0 to 3 lie on the north edge from west to east,
each partition's request link before its return link. The local pipeline lies
on the south edge, slot 0 at the west. The register port, the power handshake,
the clocks, the resets and the scan ports lie on the west edge. The pin
positions are in the abstract.

Test
----

Every flip-flop is a scan flip-flop. There are eight chains a partition, eight
on ``clk`` in the top and one on ``rclk``, as listed in *Dakar-RGR interface*,
Top ports. ASAP7's scan flip-flops have only an inverted output, so a chain may
invert its data. ``pwr_off_req`` stays 0 while ``scan_mode`` is 1, so a shift
never asks for power-off.
