Dakar-RGR specification
=======================

Dakar-RGR is the remote-get responder of the compute tile. Remote tiles read the
tile's 128 KB local memory with gets of up to 2 KB, each starting at any word,
and the block returns the data as 512-bit flits with a 64-bit header that carries
a CRC-32. The same memory serves the core's local pipeline, which reads or
writes four lines a cycle and always has the first grant at a bank. The block is
built in ASAP7 and runs at 1.2 GHz.

There are two levels. Four copies of the hardened partition ``rgr_part``
(``u_part0`` to ``u_part3``) each serve 32 of the chip's 128 tiles and have a
separate request link and credit-based return link. The top level
``rgr_top`` holds the memory as 32 single-port banks of 256 x 128 bits in four
line-interleaved groups, the grants and read muxes of every bank, the
local-pipeline port, the register port, the power sequencer and the clamps. The
partitions sit on the switched rail ``VDD_SW``, which an off-die switch turns
off when the tile has no remote traffic. The top sits on the always-on rail
``VDD``, and both share ``VSS``.

The ports, the registers, the sequencer states, the reset lengths and the
outcome wherever requests meet are specified in *Dakar-RGR interface* and are
not repeated here.

Data flow
---------

A get enters its partition on the request link and waits in a queue of its
source until the source holds return credits for every flit of it. The
partition then splits the get into line reads and hands them to its read lanes.
Each lane has a request FIFO in the top, whose head competes for the bank that
its address names. Lines come back to a lane in the order it asked for them.
The partition collects them by quad in a reorder buffer, shifts the words so
that the first flit starts at the get's first word, adds the header and CRC and
sends one flit a cycle.

Partition pipeline
~~~~~~~~~~~~~~~~~~

A partition takes one request a cycle and keeps up to four gets per source.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``rgr_req_in``
     - Two-entry skid buffer on the request link, so that ``ready`` comes from
       a register. ``ready`` is 0 while ``drain`` is 1 or the partition is in
       reset.
   * - ``rgr_desc_queue``
     - Four descriptor slots per source in one 128x64 1R1W macro, at entry
       source x 4 + slot. Head, tail and count of each source, and the flit
       count of each entry, are flip-flops. A slot is freed when the last flit
       of its get leaves. The count is therefore the number of outstanding
       gets, and a get that finds four is dropped and flagged.
   * - ``rgr_credit``
     - One 6-bit credit counter per source. A credit that would pass 63 and a
       dropped fifth get set the sticky flags ``credit_overflow`` and
       ``fifth_get``, which leave on ``err``.
   * - ``rgr_pick``
     - Round-robin over the 32 sources. A source is eligible when its queue is
       not empty and its credits cover every flit of its oldest get, and all of
       those credits are taken at the pick. When the source's queue was empty
       the descriptor also loads a bypass register, which the pick uses
       without waiting for a macro read. A grant to the bypass register's
       source in a cycle in which a get read from the queue enters the
       splitter is held: nothing is picked and the pointer stays, so the
       source keeps its turn.
   * - ``rgr_split``
     - Turns a get into quads. It allocates one reorder entry per quad with a
       four-bit mask of the lines that the get needs from it, and gives each
       lane a separate sequence of line reads. A lane that finishes one get goes
       on to the next, and the lanes run independently.
   * - ``rgr_lane``
     - One per lane. Lane ``k`` reads the lines of the groups ``g`` with
       ``g mod LANES = k`` and keeps at most eight reads outstanding. It
       registers ``lane_rsp_data`` within 60 ps of its pins.
   * - ``rgr_reorder``
     - 128 entries of 512 bits on eight 128x64 1R1W macros, with line ``g`` of
       a quad in macro pair ``g``. An entry is complete when its valid bits
       equal its mask, and complete entries are read in order. Lines for the
       entry at the read pointer also go straight to the aligner.
   * - ``rgr_align``
     - Shifts words across two consecutive quads so that a flit starts at the
       get's first word. It keeps the previous quad, rotated, and takes the
       next from the macro read port or the write-through path. The rotation
       and merge take one pipeline stage, which ends in the flit register.
   * - ``rgr_crc``
     - CRC-32 over the 544 bits of payload and header in two stages. The
       second stage is the return flit register.
   * - ``rgr_tx``
     - Header fields, ``ret_valid`` and ``ret_up``, which is 1 while the
       partition is out of reset.

The memory models return X on read data after a cycle without a read, and on a
read of a register-file row that is written in the same cycle. The partition
relies on neither. Read data is taken only in the cycle after a read, and the
entry at the read pointer takes the lines that arrive for it from the
write-through path, not from a read of the row being written.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``rgr_group`` (x4)
     - Eight banks of one group, one arbiter per bank and one eight-way read mux
       per requester. The arbiter grants the local slot first and then the
       oldest remote head. At four lanes the group also holds the request
       FIFOs of the four partition lanes that read it.
   * - lane FIFOs
     - One eight-entry FIFO per partition lane. Each entry holds a line
       address and the 10-bit cycle stamp at which it entered. Only the head
       is offered, to the group that its address names. At two lanes the
       FIFOs sit in the top outside the groups, because each serves two
       groups.
   * - ``rgr_local``
     - The local-pipeline port. Slot ``g`` reads or writes one line of group
       ``g`` a cycle, and ``lp_ready`` is 0 only while the port is in reset.
   * - ``rgr_regs``
     - The register port on ``rclk``, with a four-phase crossing to the
       registers on the ``clk`` side.
   * - ``rgr_power``
     - The power sequencer on ``clk``, which owns ``drain``, the clamp enable
       and the partitions' reset, and the ``pwr_off_req`` flip-flop on
       ``rclk``.
   * - clamps
     - One ``rgr_clamp`` per partition output, on the always-on rail.

The shared wrappers are ``rgr_sram_sp`` (bank, ``fakeram_256x128``),
``rgr_sram_1r1w`` (``fakeregfile_128x64``), ``rgr_clamp`` (``AND2x2``),
``rgr_icg`` (``ICGx1`` with test enable), ``rgr_sync`` and
``rgr_reset_sync``.

Lanes and bank grants
~~~~~~~~~~~~~~~~~~~~~

A lane sends at most one read a cycle, and the top returns its lines in request
order, at most one a cycle. This holds because a lane has a single FIFO and
only its head is offered. A later read of the same lane cannot pass an earlier
one that waits for a busy bank, even when the two read different groups.

Each bank arbiter sees the local slot and the heads of four FIFOs. The local
slot always wins. Among remote heads the one with the oldest stamp wins, with
stamps compared modulo 1024 and ties going to the lower partition. The order
is decided when a head loads, by comparing its stamp with those of the other
heads, and is held in a register beside the head. The head's bank is also kept
one-hot in a register, and so is the local slot's. The arbiters therefore start
from flops, and the grant path carries no stamp arithmetic. After a long local
run on one bank the modulo comparison can order three heads in a circle, and
the lowest partition is then granted so that the bank keeps working. The grant
is registered at the bank's clock edge and is the select of the read muxes in
the next cycle.

The local-first rule puts no bound on the wait of a remote read. A slot that
accesses one bank every cycle holds back all remote reads of that bank for as
long as it does so, and a drain waits with them.

Read lanes
~~~~~~~~~~

``LANES`` is the sizing parameter, set by the define ``RGR_LANES``. It is 4 as
planned and may be 2. Three lanes are not allowed, because the four groups
would split unevenly and one lane would carry half of every get, which limits
the link to two thirds of its peak. At four lanes a 2 KB get leaves in 32
cycles, and at two lanes in 64.

Data formats
------------

A word is 32 bits, a line is four words (one bank row) and a quad is four lines
(one return flit, one reorder entry). The bit layouts of the line address, the
request flit, the return flit and its header, and the CRC are given in
*Dakar-RGR interface*, Data formats.

Inside the partition a reorder entry is one row of all eight 1R1W macros, and
line ``g`` of the entry is stored in macro pair ``g``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - clock
     - period
     - use
   * - ``clk``
     - 833.3 ps (1.2 GHz)
     - everything but the register port, at the slow corner SS, 0.63 V, 100 C
   * - ``rclk``
     - 4 ns (250 MHz)
     - the register port and the ``pwr_off_req`` flip-flop, asynchronous to
       ``clk``

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks, with 5%
on-chip variation on cells and nets. The SRAM views are typical-only, and every
macro arc carries a 10% derate instead, on its delays and on its setup and hold
checks.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - setting
   * - ``func``
     - ``clk`` at 833.3 ps and ``rclk`` at 4 ns, ``scan_mode`` and ``scan_en``
       at 0, clamps open.
   * - ``off``
     - As ``func``, with the clamps closed by case analysis. The clamp outputs
       are then constant, and no path from a partition reaches the top.
   * - ``shift``
     - Every clock at 10 ns (100 MHz), ``scan_mode`` and ``scan_en`` at 1, clamps
       open.

The top's ``clk`` tree starts at the west edge and feeds the banks, the group
logic, the local band, the sequencer and the clock pins of the partitions.
Each partition builds its own tree from its pin. The top tree balances the
partitions' insertion delay against the banks' clock pins, because the bank
read path and the lane request path cross the boundary in one cycle. The
``rclk`` tree is small and stays at the west edge.

Wide registers that load on a common enable (data, FIFO and pipeline entries
of 32 bits or more) sit behind an ``rgr_icg``. Its enable is the load enable
OR the reset of its domain, which gives every flip-flop clock edges while its
reset is asserted. Its test enable is ``scan_mode``.

A lane's line data register takes the bank's read data straight from the pins,
with no load enable, because the data arrives late in the cycle. Its gate is
open in exactly the cycles in which a read of the lane is in flight, and in
every cycle of the partition's reset; with no read in flight and out of reset
it is closed, so an idle lane's data register takes no clock edge.

Every path between ``clk`` and ``rclk`` goes through a two-flop synchronizer
or is held stable by a four-phase handshake whose request and acknowledge are
synchronized. These paths are bounded by a maximum delay of one ``clk``
period, with the hold check removed, and none is cut by a clock group. The
crossings are:

- the register request and acknowledge, with address and data held by the
  handshake
- the sequencer's power-off request, to ``rclk``
- ``pwr_off_req`` and ``pwr_rail_good``, back to ``clk``

Every flip-flop is a scan flop with a synchronous reset, because ASAP7's scan
flops have no asynchronous reset. The reset domains are:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - reset
     - enters through
     - resets
   * - ``rst_n``
     - ``rgr_reset_sync`` on ``clk``
     - the top's ``clk`` side: the local port, the groups and lane FIFOs, the
       sequencer and the ``clk`` side of the register crossing
   * - partition reset
     - a sequencer flip-flop
     - one partition, through its ``rst_n`` port
   * - ``rrst_n``
     - ``rgr_reset_sync`` on ``rclk``
     - the register port
   * - ``rst_n`` and ``rrst_n`` together
     - a second ``rgr_reset_sync`` of ``rst_n`` on ``rclk``
     - the ``pwr_off_req`` flip-flop and the synchronizers on its side

The sequencer holds the partitions in reset while ``rst_n`` is asserted and
while their clamps are closed, except in ``UP_RELEASE``, which releases them
four cycles before the clamps open. A reset of one side alone leaves
``pwr_off_req`` as it is. A request withdrawn by a reset could move the rail
while the sequencer starts again from reset and cannot know the rail's state.
The minimum lengths are given in *Dakar-RGR interface*, Resets.

Power domains and sequence
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - domain
     - supply
     - contents
   * - top
     - ``VDD``, ``VSS``
     - ``rgr_top`` with the banks, the clamps and the sequencer
   * - partitions
     - ``VDD_SW``, ``VSS``
     - ``u_part0`` to ``u_part3``

The switch is off-die, and the design has no switch cells. The clamps are
``AND2x2`` instances in the top, one per partition output, and they hold 0
while ``iso_en`` is 1. A closed clamp makes the request link read
not-ready. The partitions' inputs need no isolation, because they are driven
from the always-on side. The UPF describes both domains, their supplies and the
off state of ``VDD_SW``. The isolation is the clamp instances of the RTL, not
cells inferred from the UPF.

.. list-table:: Clamps per partition
   :header-rows: 1
   :widths: 14 58 14 14

   * - edge
     - outputs
     - four lanes
     - two lanes
   * - north
     - ``req_ready``, ``ret_flit``, ``ret_hdr``, ``ret_valid``, ``ret_up``
     - 579
     - 579
   * - south
     - ``lane_req_valid``, ``lane_req_addr``, ``idle``, ``err``,
       ``scan_out``
     - 67
     - 39

The scan outputs are clamped like every other output, to keep an off
partition from putting unknown values on the top's scan ports. ``scan_mode``
opens all clamps.

Power-down starts with a register write. The sequencer raises ``drain``, and
each partition stops taking requests, finishes every queued get and answers
with ``idle``. When all four are idle the clamps close, the partitions are
held in reset and ``pwr_off_req`` rises. The sequencer counts the partitions
as off once ``pwr_rail_good`` has fallen. Power-up also starts with a register
write, which is held until the down phase has ended. ``pwr_off_req`` then
falls, and once ``pwr_rail_good`` has risen the partitions are held in reset
for 16 cycles, released, and the clamps open four cycles later. ``drain`` is 1
in every state but ``ON``, so it is still 1 when the clamps open and falls one
cycle after. A request that waited at the closed clamp therefore transfers
exactly once. The states and their exits are listed in *Dakar-RGR interface*,
Power sequence.

``idle`` is a register that answers ``drain``. It is 1 only after ``drain``
has been seen, ``ready`` is already 0 and every stage of the partition is
empty. A level left over from before the drain cannot close the clamps on a
get that transferred in the cycle ``drain`` arrived.

``pwr_off_req`` rises when the sequencer asks for power-off and falls only
after ``pwr_rail_good`` has fallen and the sequencer asks for power-on.
``scan_mode`` forces it to 0 after its flip-flop, and scan shifting never asks
for power-off.

Floorplan
---------

The die is a 2:1 rectangle laid out in four columns that follow the data flow.
Column ``p`` holds, from north to south:

- the clamp channel under the link pins of partition ``p``
- partition ``p``
- a strip with the partition's lane clamp row and the request FIFOs of group
  ``p``
- bank group ``p`` and its placement region
- local slot ``p`` in the local band, over its pins on the south edge

.. list-table:: Outline, width x height in um
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - plan (estimate)
     - from the first synthesis
   * - die
     - 650 x 325
     - 630 x 315
   * - column pitch
     - 162
     - 150
   * - partition
     - 150 x 95
     - 138 x 88
   * - gap between partitions
     - 12
     - 12
   * - clamp channel, along the north edge
     - 12 high
     - 12 high
   * - lane clamp row and FIFO strip
     - 23 high
     - 20 high
   * - bank group block
     - 91 x 180
     - 91 x 180
   * - group placement region
     - 71 x 180
     - 59 x 180
   * - local band, along the south edge
     - 15 high
     - 15 high

Both columns are derived in Sizes and margins below. The top's outline is
frozen with the RTL. The partition's outline follows its cell area at 64%
utilization, so a change of the RTL can move its width by a site.

Clamp channel
~~~~~~~~~~~~~

A 12 um channel runs along the north edge. Each partition's north clamp row
sits in it under the partition's link pins, and the partitions abut its south
side, 12 um apart from each other. The link wires run straight down through
the clamps to the partition's north pins.

Bank groups
~~~~~~~~~~~

A group block holds its eight banks in two rows of two facing pairs. In each
pair the left bank is placed ``MY`` and the right bank ``R0``, so that both
pin edges face a 12 um channel between them. The channel holds the two banks'
arbiter logic and the first level of every requester's read mux. A bank is
16.72 x 84.0 um. A row is then 91 um wide, and two rows with a 12 um gap are
180 um high.

The rest of the column, about 71 um wide, is the group's placement region. It
holds the group's FIFO heads and stamp comparisons, the last two levels of the
read muxes, the repeaters of the crossing and the hold buffers of the bank
inputs. In columns 0 and 1 the region lies east of the bank block and in
columns 2 and 3 west of it, so that every region faces the middle of the die
where most of its requesters are. Each requester's last mux level is placed at
the edge of the region nearest that requester's partition. The 12 um channel
rule holds for every gap between hard blocks that has no such region.

Local band
~~~~~~~~~~

A band of about 15 um along the south edge holds the local port's request and
read-data registers. Slot ``g`` lies under column ``g``. The register port, the
sequencer and the ``rclk`` logic sit near the west edge, in the strip under
partition 0 and the west end of the local band.

Partition interior
~~~~~~~~~~~~~~~~~~

The descriptor queue macro sits at the north-west corner. The eight reorder
macros form a row of four facing pairs across the middle, pair ``g`` over the
``g``-th quarter of the south edge, each pair with its pins toward a 12 um
channel. The lanes sit along the south edge and the align, CRC and send path
along the north edge, so that data moves from south to north.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - top pins
   * - north
     - the link pairs (``req<p>`` and ``ret<p>``) of partitions 0 to 3 from
       west to east, each over its column
   * - south
     - the local pipeline, slot ``g``'s pins under column ``g``
   * - west
     - the register port, ``pwr_off_req`` and ``pwr_rail_good``, the clocks and
       resets, and the scan ports
   * - east
     - none

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - partition pins
   * - north
     - the request and return link
   * - south
     - lane ``k``'s request and response pins in the ``k``-th quarter (the
       ``k``-th half at two lanes), then ``drain``, ``idle``, ``err``,
       ``clk``, ``rst_n`` and the scan ports

Sizes and margins
-----------------

Figures that rest on planned cell counts or on the typical-only SRAM views are
estimates and are marked as such. Figures taken from a run name it, and the run
records hold the measurements.

Partition area and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

We planned 60,000 cells per partition at about 0.1 um² each, or 6,000 um²
(estimate). The nine 1R1W macros are 8.36 x 33.6 um each, or 2,528 um². At 64%
utilization, counting macros, the partition needs

    (6,000 + 2,528) / 0.64 = 13,300 um²

and the plan took 150 x 95 um (14,250 um²). The extra 7% was for the macros'
halos, the reorder row's pin channels and the buffers that placement adds.

The column pitch is the partition width and one 12 um gap, 162 um in the plan.
Four columns give a die 650 um wide, and the 2:1 outline makes it 325 um high.
The column height then splits as 12 um of clamp channel, 95 um of partition,
23 um of lane clamps and FIFOs, 180 um of bank group and 15 um of local band.
The die is about 211,000 um², of which 44,900 um² are banks and 57,000 um²
partitions.

The first synthesis gave under half the planned cells (run part-synth-1), and
the layout scripts now size the partition from the synthesized area. They count
the extra area of the scan flops in full and allow 3% for repair and 2% for
taps, as measured in the first placement, at 64% with macros. This gives a
partition of about 138 x 88 um (run part-place-2 and later). The pitch is then
150 um, and 2:1 would make the die 600 x 300 um. The column no longer fits in
300 um, because the bank group fixes 180 um of it:

    12 + 88 + 20 + 180 + 15 = 315 um

The die is therefore 315 um high and 630 um wide, and the spare width goes to
the margins at the east and west edges. The floorplan rounds the height up to
a whole number of row pairs, which gives the built die of 633.96 x 316.98 um
(200,953 um²). The lane strip is held at 20 um, which
is the least that its clamps and FIFOs need (estimate).

We planned about 35,000 cells of logic for the top and about 20,000 hold
buffers on the banks' address and write-data pins, which need 50 ps of hold at
every corner (both estimates). At 0.1 um² a cell that came to under
6,000 um², and the top is limited by wiring, not by cell area. At top-route-5
its cells took 11,102 um² of the 200,953 um² die (top-signoff-2).

Cell counts
~~~~~~~~~~~

The requirements estimate 60,000 cells per partition and 35,000 in the top, or
about 275,000 as placed (estimates). The table gives what the block measures
at four lanes. A cell here is a standard cell. Macros, taps, end cells and fill
are not counted. The synthesized counts are those of the frozen RTL as the
sign-off recorded them (part-signoff-3, top-signoff-2). The placed counts are
read from the final netlists of part-route-2 (as part-signoff-3 counts it) and
top-route-9.

.. list-table:: Cells at four lanes
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - estimate
     - synthesis
     - placed
   * - partition
     - 60,000
     - 28,015
     - 34,578
   * - top
     - 35,000
     - 37,915
     - 94,888
   * - block, four partitions and the top
     - 275,000
     - 149,975
     - 233,200

The block as placed holds about 233,000 cells, 15% fewer than estimated. With
the top of top-route-5, where top-signoff-2 counted 95,636 cells, it held
233,948. The four partitions come out about 101,700 cells under the estimate,
and the top about 59,900 over it. Each level synthesizes to under 40,000
cells, well inside the about 110,000 that the sign-off takes in one level.

The partition's registers came out as planned, 7,091 against 7,000 to 8,000
(part-synth-1). Its storage is in the nine register files, not in flip-flops,
with 65,536 bits in the reorder buffer and 8,192 bits in the descriptor queue.
The table splits the registers by unit as synthesis lists them.

.. list-table:: Partition registers after synthesis
   :header-rows: 1
   :widths: 60 40

   * - unit
     - registers
   * - ``rgr_reorder`` (valid bits, masks, pointers, write-through path)
     - 1,594
   * - ``rgr_lane``, four
     - 1,508
   * - ``rgr_tx`` with ``rgr_crc``
     - 1,379
   * - ``rgr_align``
     - 1,046
   * - ``rgr_desc_queue`` (per-source pointers and counts, flit counts)
     - 961
   * - ``rgr_credit``
     - 200
   * - ``rgr_pick``
     - 162
   * - ``rgr_split``
     - 158
   * - ``rgr_req_in`` (39 used bits of each flit, two entries)
     - 81
   * - ``idle`` and the reset register
     - 2

The estimate has no breakdown by unit, so the reports cannot show which unit
it overrated. They show that the registers match it and the logic does not.
Synthesis puts 20,886 gates and inverters into the partition, about three per
register. As placed the partition holds 27,487 cells besides its registers,
where the estimate, with its 7,000 to 8,000 registers, left room for about
52,000.

.. list-table:: Partition cells by class
   :header-rows: 1
   :widths: 50 25 25

   * - class
     - synthesis
     - placed, part-route-2
   * - registers
     - 7,091
     - 7,091
   * - gates (7,098 AND-OR and OR-AND, 1,591 adders, 895 XOR and XNOR and
       4,980 others after synthesis)
     - 14,564
     - 14,605
   * - inverters
     - 6,322
     - 7,332
   * - buffers
     - 0
     - 4,918
   * - clock gates
     - 28
     - 28
   * - tie cells
     - 10
     - 604
   * - total
     - 28,015
     - 34,578

Layout adds 6,563 cells, or 23%. The buffers are 2,813 hold buffers, 1,218
port buffers, 614 repair buffers and 273 clock tree buffers, counted by their
instance names in the final netlist. Repair adds a net 1,010 inverters, and
placement gives each tied pin a separate tie cell (594 more). The hold
buffers sit on the register files' inputs (1,174, mostly write data), on scan
inputs where one flop feeds the next one's scan input directly (1,067) and on
register and gate inputs (572). The register files' hold times come from their
typical-only view, so the 1,174 is an estimate.

The top synthesizes to 8% more than estimated, with 7,710 registers:

.. list-table:: Top registers after synthesis
   :header-rows: 1
   :widths: 60 40

   * - unit
     - registers
   * - lane FIFOs, their head copies and head order, four groups
     - 3,704
   * - group read registers of the lanes, four groups
     - 2,064
   * - local port (request, write data and read data registers)
     - 1,110
   * - group local read registers, four groups
     - 516
   * - read selects and read flags, four groups
     - 176
   * - register port
     - 68
   * - partition control and flags, entry stamp
     - 42
   * - sequencer
     - 24
   * - reset synchronizers
     - 6

The group read registers are the fallback of DR-9 and came after top-route-1,
together with the copy of the entry behind each FIFO head. Before them the top
synthesized to 32,611 cells with 5,266 registers (top-synth-2).

As placed, the top holds 2.5 times its synthesized cells. Registers and gates
hardly change (22,757 gates and 7,501 inverters against 22,632 and 7,492 after
synthesis). Layout adds 56,876 buffers, counted by instance name in the final
netlist of top-route-9:

.. list-table:: Top buffers as placed, top-route-9
   :header-rows: 1
   :widths: 60 40

   * - kind
     - buffers
   * - timing repair (rebuffering)
     - 31,204
   * - repair of slew, load, wire length and fanout
     - 16,721
   * - port buffers
     - 4,147
   * - hold buffers
     - 4,139
   * - clock tree, ``clk`` and ``rclk``
     - 665

By the pins that they drive, 12,910 of these buffers lie on the lanes' read
data into the partitions, 2,048 wires of up to 650 um, or about six a wire.
Another 8,531 drive bank inputs, 7,683 of them the write data, which fans out
from each slot to the eight banks of its group over 180 um. Of the rest, 4,936
drive output ports, 1,151 other partition inputs and 1,738 scan inputs only,
and 27,610 drive gates, registers and clock pins in the top.

The estimate of 35,000 cells covered logic only, and the 20,000 hold buffers
from the design review were the only buffering that it allowed for. Layout
puts repeaters and repair buffers in their place. Hold buffers came to 4,139,
with 1,525 on scan inputs, 992 on output ports (785 of them on ``ret2_flit``),
946 on register inputs, 458 on bank inputs, 39 on partition inputs and 179 on
gates. The cells on ``ret2_flit`` were placed by the route stage's hold
repair on global routes. Timed at the fast corner alone on top-route-10's
extraction, ``ret2_flit[303]`` has 91 ps of hold with three delay cells, and
``ret0_flit[303]``, driven the same way from partition 0, has 55 ps with none.
That repair therefore saw misses that extraction does not show. We have not
traced which estimate caused them, and they cost area only. The banks need far
fewer than estimated, because their write data and
addresses already reach the eight banks of their group through fanout trees of
up to 14 and 7 buffers, and most bank pins meet their 50 ps of hold without a
hold buffer. That hold time and the bank read path come from the banks'
typical-only view, so the buffer counts at the banks are estimates.

The block is smaller than estimated because the partitions are. Their
registers match the estimate, their storage is in macros, and their other
cells come to about half of what the estimate allowed for. The top is larger,
almost entirely by the buffers that layout puts on the long wires between the
banks, the partitions and the edges.

Pins and crossing wires
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pin counts at four lanes
   :header-rows: 1
   :widths: 46 18 36

   * - edge
     - pins
     - length in the plan
   * - top north, per column
     - 714
     - 162 um
   * - top south
     - 1,081
     - 650 um
   * - top west
     - 165
     - 325 um
   * - partition north
     - 714
     - 141.9 um
   * - partition south
     - 596
     - 141.9 um

The tightest edge is the partition's north side, with 714 pins on its
141.9 um, or 0.199 um per pin, against the 0.048 um track pitch of M5, which
carries the pins and stays clear of the M7 reservation. The top's router left
hundreds of faults at pins two tracks apart (top-route-1), so the partition's
pins stand four tracks (0.192 um) apart and 0.288 um deep (part-route-2), which
just fits. A column of the top's north side is 154 um wide (the partition and the
12 um channel, on the M5 track grid) and holds the same
714 ports over them.

The read data of the lanes crosses columns on M6 and M7. The worst cut is
between columns 1 and 2, which eight 128-bit buses and eight lane request
buses cross, about 1,150 wires. Between the partitions and the local band
there are about 200 um of height, or about 3,100 M6 tracks before the lower
power grid takes its share. The crossing needs under 40% of them (estimate).

Channels
~~~~~~~~

Every plain channel is 12 um wide. The clamp channel holds 579 clamps per
partition, about 50 um² of cells in 1,800 um², and otherwise carries the link
wires straight down. A pin channel between two facing banks holds their
arbiters, the first mux level of five requesters (640 AND-OR cells) and the
hold buffers of the two banks, about 200 um² of cells in 1,008 um² (estimate).
The gaps between partitions carry wires only.

Grant path
~~~~~~~~~~

A bank's grant runs in one cycle from the registered FIFO heads to the bank's
enable and address pins. The bank registers them itself. The heads' banks and
their order are registered, and the path holds no comparator.

.. list-table:: Grant path, slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - step
     - ps
   * - head registers (one-hot bank, row, order), clock to output
     - 50
   * - oldest requesting head, with the local slot first
     - 90
   * - one-hot row and enable mux of five requesters
     - 60
   * - buffered drive to the bank pins, up to 180 um
     - 110
   * - 5% derate on the above
     - 16
   * - bank setup, 50 ps typical with the 10% derate
     - 55
   * - setup uncertainty
     - 25
   * - total
     - 406
   * - slack at 833.3 ps
     - 427

Bank read path
~~~~~~~~~~~~~~

A remote line read runs in one cycle from the bank's clock through the
requester's eight-way mux and the crossing wire into the partition's lane
register. The longest run, from group 0 to partition 3, has up to 650 um of
wire in the planned outline and somewhat less in the outline from the first
synthesis.

.. list-table:: Bank read path, slow corner, LVT repeaters (estimate)
   :header-rows: 1
   :widths: 70 30

   * - step
     - ps
   * - bank clock to read data, 218 ps typical with the 10% derate
     - 240
   * - eight-way mux, 2:1 in the pin channel and 4:1 in the region
     - 117
   * - 650 um of buffered wire on M6 and M7
     - 325
   * - partition pin to lane register, the partition's budget
     - 60
   * - 5% derate on mux, wire and input
     - 25
   * - register setup
     - 20
   * - setup uncertainty
     - 25
   * - total
     - 812
   * - slack at 833.3 ps
     - 21

The table leaves out the skew between the bank's clock pin and the lane
register, which the top's clock tree must keep near zero. With RVT repeaters
and muxes the path misses by about 100 ps (estimate). To close the path, lane
``k``'s pins lie in the ``k``-th quarter of the partition's south edge, each
requester's last mux level sits at its region's edge nearest the partition,
the crossing runs on M6 and M7 with LVT repeaters, and the partition registers
``lane_rsp_data`` within 60 ps of its pins.

At two lanes a lane's data comes from two groups and is joined by an OR gate
near the receiving partition. The gate costs about 15 ps of the slack
(estimate).

The top's first routed database missed this path by 274 ps at the slow
corner (run top-route-1), mostly because the banks were clocked about 190 ps
after the partitions' lane registers. The line is therefore registered at the
edge of the group's column, which was the planned fallback. Each half of the
split path has about 300 ps of slack or more (estimate), and every remote read
takes one cycle more. The cycle tables and the lane window below include it.

First flit
~~~~~~~~~~

A get's first flit must be on the return link within 16 cycles of its request
when nothing else runs. The worst case is a get of at least 32 words that does
not start on a quad, because flit 0 then needs all of quad 1. At two lanes it
is worst when the get starts in line 0 or 1 of its quad, so that one lane has
two lines of quad 0 to read. The table gives the edge at which each register
loads, counted from the edge at which the request transfers.

.. list-table:: First flit, no contention
   :header-rows: 1
   :widths: 60 20 20

   * - register loaded
     - four lanes
     - two lanes
   * - skid register (the request transfers)
     - 0
     - 0
   * - descriptor into the queue macro, and into the pick bypass register
       when the source's queue was empty
     - 1
     - 1
   * - pick register
     - 2
     - 2
   * - splitter, reads of quad 0
     - 3
     - 3
   * - lane request registers on the partition outputs
     - 4
     - 4 and 5
   * - top lane FIFO
     - 5
     - 5 and 6
   * - bank address (the grant)
     - 6
     - 6 and 7
   * - group read register, quad 0
     - 7
     - 7 and 8
   * - partition lane data register, quad 0
     - 8
     - 8 and 9
   * - quad 0 into the reorder macro and, by the write-through path, the
       aligner
     - 9
     - 10
   * - quad 1 likewise
     - 10
     - 12
   * - aligner flit register
     - 11
     - 13
   * - CRC stage 1
     - 12
     - 14
   * - CRC stage 2 with the header, the return flit register
     - 13
     - 15

At two lanes each lane reads two lines of a quad. Quad 0 completes one
cycle later and quad 1 two cycles later than at four lanes. The group read
register, added after the top's first routing missed the bank read path, adds
one cycle to both columns. Two lanes therefore meet the limit with one cycle
to spare.

A get that starts on a quad needs only quad 0 for its first flit and is
faster. The bench reports the worst count over all start offsets as
``FIGURE first_flit_cycles``.

Local read
~~~~~~~~~~

A local read must have its data registered at the port within 4 cycles.

.. list-table:: Local read
   :header-rows: 1
   :widths: 15 85

   * - edge
     - register loaded
   * - ``t``
     - port request registers (the access transfers)
   * - ``t + 1``
     - bank address, where the local slot is granted first
   * - ``t + 2``
     - the group's local read register, after the eight-way mux
   * - ``t + 3``
     - port read data registers (``lp_rvalid``, ``lp_rdata``)

The count is 3 whatever the remote traffic, and the bench reports it as
``FIGURE local_read_cycles``. The bank-to-register stage has only the mux and
a short wire after the bank, and the last stage crosses at most 180 um to the
local band.

Lane window and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane issues a read at edge ``t``. The read enters the top FIFO at ``t + 1``,
is granted at ``t + 2``, loads the group read register at ``t + 3`` and
returns to the lane register at ``t + 4``, and the lane may reuse its slot at
``t + 5``. Each outstanding read therefore covers a loop of 5 cycles, and a
lane that reads every cycle needs 5 reads outstanding. A window of 4 would cap
the lane at 4/5 of a line a cycle, or 80%.

We allow 8 reads outstanding per lane (``LANE_OUTSTANDING``). This covers the
loop, and the 3 reads beyond it keep the FIFO filled while its head waits for
a bank. A read leaves the FIFO at its grant, before its data returns, so the
FIFO holds no more than the lane's outstanding reads. A depth of 8
(``LANE_FIFO_DEPTH``) therefore cannot overflow, and the FIFO needs no ready.

Throughput
~~~~~~~~~~

At four lanes a partition moves one quad a cycle, and a 2 KB get that starts
on a quad leaves in 32 cycles. One that does not start on a quad spans 33
reorder entries, and since the reader takes one entry a cycle it needs 33
cycles, or 97% of the link's peak. With random start words 15 gets in 16 are
of this kind, and the best average is 32.94 cycles a get, or 0.97 of the peak.
At two lanes the lanes set the limit instead. A get at a random start touches
128.75 lines on average, which two lanes read in 64.4 cycles, or 0.99 of the
peak.

The bench measures ``get_cycles`` as four times the window in cycles over the
2 KB gets completed in it, and ``get_lanes`` as ``LANES``. The goal is

    128 / (get_cycles x get_lanes) >= 0.90

In the workload run all four partitions stream 2 KB gets at random word
addresses from all their sources, while the local pipeline reads four
consecutive lines every cycle. The local stream then takes the banks of all
groups in turn, one bank further each cycle. At four lanes a remote lane also
moves one bank a cycle through its group. A lane that meets the local stream
therefore loses one cycle and then stays one bank behind it until its next
get. At two lanes a lane reads each of its groups every other cycle and moves
at half the speed of the local stream, which overtakes it and can collide
again. The margin is smaller there. The workload run gives the measured
figure.

Random local reads would break the goal. Each remote head then finds its bank
taken by the local slot one cycle in eight, and a lane moves at most 7/8 of a
line a cycle. A 2 KB get at a random start touches 129 lines in three cases of
four, and the figure is then at most

    7/8 x 128/129 = 0.87

at either lane count. This bound follows from the local-first rule, and the
goal of 0.90 assumes the streaming local pattern of the workload.

IR drop
~~~~~~~

The static drop must stay within 3% of the supply at 1.25 times the power of
the peak workload. Static drop is linear in current, so this is 2.4% at the
workload itself, and sign-off measures the drop at the workload's power. The
drops of the two levels add along the path from bump to cell. We give 1.8% to
the top, which carries the bump mesh, the long strap runs with a third of M7
gone and the banks, and 0.6% to a partition, whose grid spans at most
150 x 95 um. Both are locked as limits.

Each macro is counted as accessed every cycle. The 32 banks at 4.0 mW draw
128 mW from ``VDD``. The 36 register files at 1.5 mW draw 54 mW from
``VDD_SW``, 13.5 mW per partition. The cells' power comes from the workload's
activity. The PDK's memory views carry internal power tables (6.6 mW for a
register file and 3.4 mW for a bank at this clock), and the sign-off adds the
figure above to whatever the view gives. The sign-off therefore reads copies
of the views without their power groups, made at build time, so that each
macro counts only the figure above. With the PDK's tables a partition counted
95.1 mW, 59 mW of it in the register files' tables (part-signoff-2). Without
them it counts 35.8 mW (part-signoff-3).

A partition's drop at the top is judged with its whole current drawn at one
node, which the analysis joins to the middle of each of its M6 supply pins.
The top's grid is laid out for this. Both nets have an M7 strap within 0.4 um
of each partition's middle, and M8, the only layer that carries current across
a partition, is as wide as its spacing rule allows.

The drop we expect follows from the straps. A partition draws 51 mA from two
or three bumps, about 20 mA a bump, into a mesh whose M8 and M9 straps of one
net cover a third and a fifth of the area, 1.2 and 2.1 ohm a square at the
PDK's 0.4 ohm a square. Spreading from a 16 um pad to the edge of a bump's
48 x 48 um cell then costs about (I R / 2 pi) ln(r / a) = 5 to 6 mV, and the
M6 and M7 path into a partition's middle 2 to 3 mV, against 12.6 mV allowed.
The grid of top-signoff-2 had one 1.6 um strap of each net every 48 um on M8
and M9 (12 ohm a square), which put about 100 mV on the spreading alone at
the 136 mA a partition then counted.

The sign-off measured the partition on part-route-3 (part-signoff-10) and the
top on top-route-12 (top-signoff-11), both at the workload's power. All of
these figures rest on the memories' typical-only views and are estimates.

.. list-table:: Static drop at the workload's power (estimates)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - net
     - partition, limit 0.6%
     - top, limit 1.8%
     - sum
     - at 1.25 times
   * - ``VDD_SW`` (the partition's own supply)
     - 0.36%
     - 1.66%
     - 2.02%
     - 2.53%
   * - ``VSS``
     - 0.24%
     - 1.61%
     - 1.85%
     - 2.31%
   * - ``VDD``
     -
     - 1.50%
     - 1.50%
     - 1.87%

Every rail stays within the 2.4% at the workload, and so within 3% at 1.25
times its power. The top's worst ``VDD`` spot is a clock buffer in the 12 um
channel between two banks (393.7, 170.4 um), and its worst ``VSS`` spot the
middle of partition 2, where the analysis draws the partition's current.

Power grid
----------

Bumps sit on a 48 um grid centred on the die, 13 x 6 sites, with supply and
ground bumps in a checkerboard. A supply bump whose pad centre lies over a
partition carries ``VDD_SW``, every other supply bump ``VDD``. The switched
rail has two or three bumps over each partition.

The top's grid has rails on M1 and M2, straps on M5 and M6, straps on M7 and a
mesh on M8 and M9. M9 has nine pairs of 1 um straps every 48 um, supply 4 um
west of each bump column and ground 4 um east, so that three straps of a
bump's net lie under its 16 um pad and take its current. M8 has 2 um straps of
the two nets alternating every 3 um. Under the banks M7 has two ``VSS`` and
three ``VDD`` straps every 48 um, one of them a ``VDD`` strap in each 12 um
channel between banks, whose row ends hold clock leaf and repair buffers. Over a partition it has a pair of straps, one of each net,
every 1.6 um, counted from the partition's middle. The M7 straps reach down to
the partitions' supply pins and to the lower grid, whose M5 straps cross the
banks' M4 supply pins.

One third of the M7 tracks over the whole outline is reserved for the tile
network's wires passing over. It is an 8 um band every 24 um, over each bump
column and halfway between, which carries neither straps nor signal wires. A
16 um band every 48 um would cover the middle of partitions 1 and 2 or the
whole channel between partitions 1 and 2, whatever its phase. The 24 um
period leaves both free.

The clamps in the north channel draw ``VDD``, and the channel has no bump.
Over each partition two of the nine M9 supply straps of every 48 um carry
``VDD`` instead of ``VDD_SW``, from the bank side to the channel, where they
meet the channel's M8 ``VDD`` straps. The four partition grids are joined on
M8 across the channels between them, and their ground joins the core grid's on
M9 across their edges.

The two outermost rows at the north and south edges hold no cells. The M5
straps of the grid end at their last via, 0.47 um inside the die, which leaves
the rails of those rows without a via to M5.

A partition routes up to M6. Its grid ends in ``VDD_SW`` and ``VSS`` pins on
M6, which the top's M7 straps meet where they cross. The top routes up to M7.

Test
----

The design has full scan. Every flip-flop is a scan flop with a synchronous
reset, and the chains are stitched by location after a first global placement
in each level. In the RTL every ``scan_out`` is tied to 0 and ``scan_in`` and
``scan_en`` are unused, and the flow inserts the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - chains
     - top ports
   * - each partition
     - 8
     - ``scan_in[8p + c]``, ``scan_out[8p + c]``
   * - top, ``clk``
     - 8
     - 32 to 39
   * - top, ``rclk``
     - 1
     - 40

A chain holds at most about 1,000 flops. The partition has 7,091 flops after
synthesis (part-signoff-3), and its longest chain holds 887 in the scan shift
check on part-route-2. The top has 7,710, of which 39 are on ``rclk``
(top-route-9's clock tree stage), and its longest chain holds 959 in the scan
shift check on top-route-9. The ``rclk`` flops are on a separate chain, and no
chain crosses between the clocks.

``scan_mode`` opens the clamps, bypasses the reset synchronizers, holds the
test enable of every clock gate and holds ``pwr_off_req`` at 0. In shift mode
every clock gate is therefore enabled and every flip-flop shifts. A scan-shift
simulation runs a pattern through every chain of the final netlist.

Checks outside sign-off
-----------------------

The sign-off command does not judge flat timing across the levels, missing
clamps, behaviour with a domain off, or the floorplan targets. Project scripts
check these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - passes when
   * - partition utilization
     - placed cells and macros fill 62 to 66% of the partition's core
   * - channels
     - every gap between hard blocks without a placement region is at most
       12 um wide
   * - pins and macros
     - every pin is on its edge, and every macro has its planned orientation
   * - M7 reservation
     - a third of the M7 tracks over the outline is blocked
   * - routing layers
     - partitions use M6 and the top M7 at most
   * - SLVT share
     - at most 25% of the cells are SLVT
   * - clamps
     - every partition output reaches the top through exactly one clamp
   * - flat timing
     - setup and hold close across both levels with every level's parasitics
       in functional and shift mode; in off mode, where the partitions' rail
       is down, the top closes with the partitions' timing views
   * - chains
     - no chain holds more than about 1,000 flops, and the ``rclk`` flops are
       all on chain 40
   * - scan shift
     - a pattern shifts through every chain of the final netlist
   * - reset
     - in a four-state simulation no control output is unknown after reset
   * - power-off
     - a four-state simulation of the final netlist through power-off and back
       on shows nothing unknown at block outputs or bank inputs while off, and
       gets complete afterward
   * - bump feed points
     - the top's sign-off configuration lists exactly the feed points that the
       power grid stage wrote
   * - lane count
     - the partition elaborates at two and four lanes and stops at three

The bench prints ``FIGURE first_flit_cycles``, ``FIGURE local_read_cycles``,
``FIGURE get_cycles`` and ``FIGURE get_lanes``, and sign-off holds them to the
locked goals.

Power-off simulation
~~~~~~~~~~~~~~~~~~~~

``make check-power-sim`` runs the final netlists of both levels in four states,
with the PDK's cell models and no timing, through one power cycle. At the
power-down write every partition holds five transferred gets. One has sent six
flits and waits for a bank that the local port reads in every cycle, and the
others wait behind it or for credits that the network withholds. Once both are
released, the drain must answer all twenty before the clamps close. From
rail-off to rail-good every net that a partition drives, every flip-flop and
clock gate and every register-file word is unknown, while the partition's
input pins stay driven by the top. While the clamps are closed a get waits on
each request link, which must read not-ready. Every block output, bank input
and partition input is sampled in each cycle and must be known. After
rail-good, reset and clamp opening, the waiting gets transfer once, and they
and twelve more complete with correct data and CRC. With the twelve gets
answered before the power-down that makes 48 gets (make checks on part-route-2
and top-route-10, about 13 minutes). ``POWER_SIM_VIEW=rtl`` runs
the same bench on the RTL, with every signal of the partitions forced instead.

The method leaves out the partition's input pins, which the simulator merges
with the top's nets, electrical effects (no Z, leakage or rail ramp), a drain
cancelled by a power-up write and a reset while off. The check was seen to fail
with two clamp enables tied open in a copy of the top netlist.

Bench checks bound into the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some rules of this specification show at no port. The project's own runs of
the bench (``make bench``, ``make bench-lanes2``, ``make bench-verilator`` and
the mutant kills of ``make check-mutants``) bind checkers into the design's
modules (``tb/rgr_bench_checks.sv``), judged in every run from the first reset
on and not while the chains shift. The sign-off's bench leaves that file out,
because a bench that the sign-off runs must not reach inside the design: its
design check failed with the binds in (part-signoff-6). So the sign-off's
bench, gate-level and mutant runs judge none of these rules, and in them the
bench prints ``BENCH NOTE lane idle window not judged`` in every run. A bind
whose module a build lacks binds nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - check
     - rule
     - where it binds
   * - lane data clock, cycle by cycle
     - the gated clock of each lane's data register rises at an edge if and
       only if a read of the lane was in flight or the partition was in reset
     - the RTL's lanes
   * - lane data clock, idle window
     - at the end of every run, with no read in flight, no lane data clock
       rises for 32 cycles; the bench must find ``PARTS`` x ``LANES`` lane
       data clock gates among the kit's clock gate cells, so that it cannot
       pass by finding none
     - the kit's clock gate cells, in the RTL and in netlists that keep their
       cells
   * - register file reads
     - no register file is read at the entry that it writes in the same cycle
     - the register file macros
   * - register file pins
     - no pin of a register file moves between a falling edge of its clock and
       the next rising edge
     - the register file macros

The project's runs build the bench from the RTL, so every one of these checks
binds in them. The two register file rules were seen to fail on broken copies
of the RTL in ``tests/cases/bench`` (a reorder read beside a write of its
entry, a read address moved at the falling edge), which ``make check-mutants``
runs. The cycle-by-cycle lane check was seen to fail on the partition's
survivors 8 and 109, and the idle window check caught both in a partial
sign-off run whose bench still held the binds (part-func-3, bench-checks-1).

In the reorder buffer the first register file rule follows from its valid bits:
a line is written only while its valid bit is clear (the RTL's assertion
``a_no_overwrite``) and read only while it is set.

Mutant survivors
~~~~~~~~~~~~~~~~

Each survivor of the sign-off's mutant check gets a test that kills it or an
equivalence proof against the original RTL, kept as a patch in
``tests/cases/mutants`` and run by ``make check-mutants``. The target fails
while any survivor has neither.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - survivor
     - mutant
     - answer
   * - top 19
     - ``pick_valid`` stuck at 1 in the read-pending term of one partition
     - killed by the latency run, whose burst on each partition in turn must
       leave all four in the same order at the same pace
   * - partition 10
     - a reorder register file read every cycle
     - proved equivalent on ``rgr_sram_1r1w``, with the model's unknown read
       data taken as free (that this data never reaches a port is argued, not
       proved)
   * - partition 111
     - the pick's source register loaded without a pick
     - proved equivalent on ``rgr_pick`` in a harness that reads the source
       only beside ``pick_valid``, as the descriptor queue does
   * - partition 28
     - the credit loss term's pick condition stuck at 1
     - proved equivalent on ``rgr_credit`` fed only picks that the count
       covers, which is the specification's credit rule
   * - partition 8, 109
     - the lane data clock gate enabled always, or out of reset
     - killed by the project's workload run, in which the lane data clock
       rises where the gate should be closed (8) or does not rise in reset
       (109); the sign-off's bench cannot hold that check, so its draw still
       counts both as survivors
   * - top 17
     - a reorder register file written at the falling edge
     - proved equivalent on ``rgr_sram_1r1w`` with the register file's model
       by k-induction (SymbiYosys with Yices), from a start with the clock
       high, under the two register file rules that the project's bench runs
       judge in every run; without either rule the proof fails. The equivalence checker gave
       no answer (no relation between the registers), because the mutant's
       words differ from the original's between the falling and the rising
       edge

RTL freeze
----------

The RTL was frozen at commit 4fb9bad. The last changes before it came from the
top's first routed runs: the group read register on the bank read path (DR-9,
274 ps short in top-route-1), the register behind each lane FIFO's head (the
head order path, 46 ps short at placement), and the registers that carry the
sequencer's outputs to each partition and the partitions' flags back (up to
118 ps short at placement). From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and CI runs the bench with
its coverage and mutants on both levels. Both levels are laid out from the RTL
as it stands, and the changes below each came from a failing bench case.

Ports in reset
~~~~~~~~~~~~~~

``rst_clk_n`` reaches the logic at the second ``clk`` edge after ``rst_n``
falls (E2), while the ready registers and the register port's ``clk`` side are
cleared one edge later. So that no port completes a transfer while the logic
behind it is in reset, the top gates each port with the synchronized reset:

- ``req<p>_ready`` is the clamped ready AND ``rst_clk_n``, and ``lp_ready`` is
  the local port's ready AND ``rst_clk_n``. The local slots are reset from the
  same edge, so they take nothing that the port refuses.
- ``rgr_regs`` takes the ``clk`` side's acknowledge only while ``rst_rclk_n``
  is 1. The request stays up through the reset, and the access is performed
  again once the ``clk`` side is out of reset. ``rrst_n`` needs no gate. It
  clears the request, the held access and ``reg_ack`` on ``rclk`` together, and
  leaves the ``clk`` side running, so an acknowledge can only belong to an
  access that the ``clk`` side performed and kept.
- The register port's read data on the ``clk`` side has no reset. It is loaded
  only when an access is performed and read only under the handshake, so an
  answer that ``rclk`` takes in the first two cycles of ``rst_n`` holds the
  value read, stable while it is sampled.
- The credit valid driven into partition ``p`` is ``ret<p>_credit_valid`` AND
  the clamped ``ret<p>_up``, the value that the network sees. The partition's
  own ``ret_up`` rises two edges before the clamps open.

In scan shift ``scan_mode`` bypasses the synchronizers, so ``rst_clk_n`` and
``rst_rclk_n`` follow ``rst_n`` and the gates pass the functional values. In
responder-off mode the clamps hold ``ret<p>_up`` at 0, so no credit is
counted.
