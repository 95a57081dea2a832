Dakar-RGR interface
===================

Dakar-RGR answers remote gets from the tile's 128 KB local memory and serves the
core's local pipeline from the same memory. The block is specified here at the
ports of ``rgr_top`` and at the boundary of the hardened partition
``rgr_part``, including the outcome wherever two requests meet on one address
or resource. Cycle counts are edges of ``clk`` unless ``rclk`` is named.

Data formats
------------

A word is 32 bits, a line is four words (128 bits) and a quad is four lines
(512 bits). Word ``i`` of a line sits in bits ``[32i+31:32i]``, and line ``j`` of
a quad in bits ``[128j+127:128j]``. The word address is 15 bits, and the line
address ``L`` is the word address without its two low bits.

.. list-table:: Line address
   :header-rows: 1

   * - bits of ``L``
     - meaning
   * - ``[1:0]``
     - group (line-interleaved)
   * - ``[4:2]``
     - bank within the group
   * - ``[12:5]``
     - row within the bank

Bank ``b`` of group ``g`` is instance ``8g + b`` of the memory. Addresses wrap at
the end of the memory, so word 32767 is followed by word 0.

Request flit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[6:0]``
     - source tile
   * - ``[14:7]``
     - tag
   * - ``[29:15]``
     - start word address
   * - ``[38:30]``
     - length in words minus one (1 to 512 words)
   * - ``[127:39]``
     - reserved, ignored

Partition ``p`` serves the tiles ``32p`` to ``32p + 31``. It indexes its sources
by bits ``[4:0]`` of the source tile and returns all seven bits as the
destination. Bits ``[6:5]`` are not checked.

Return flit and header
~~~~~~~~~~~~~~~~~~~~~~

A get of ``n`` words starting at word ``a`` returns ``ceil(n/16)`` flits. Word
``j`` of flit ``k`` (bits ``[32j+31:32j]``) is memory word ``a + 16k + j``, and
the words past the end of the get in its last flit are zero.

.. list-table:: Return header
   :header-rows: 1

   * - bits
     - field
   * - ``[6:0]``
     - destination tile (the request's source tile)
   * - ``[14:7]``
     - tag
   * - ``[19:15]``
     - flit index, 0 for the first flit
   * - ``[20]``
     - last flit of the get
   * - ``[31:21]``
     - zero
   * - ``[63:32]``
     - CRC-32

The CRC is the IEEE 802.3 CRC-32 (polynomial ``0x04C11DB7``, reflected input and
output, initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``, the value that
``zlib.crc32`` gives) over 68 bytes: the 64 payload bytes in order of
significance, byte ``i`` being ``flit[8i+7:8i]``, followed by header bytes 0 to
3, byte ``i`` being ``hdr[8i+7:8i]``.

Top ports
---------

Every port except the clocks and resets is synchronous to the clock named in its
row. Input and output budgets are the share of that clock's period that the
outside takes.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - budget
     - function
   * - ``req<p>_flit[127:0]``
     - in
     - ``clk``
     - north
     - 40%
     - request flit of partition ``p``
   * - ``req<p>_valid``
     - in
     - ``clk``
     - north
     - 40%
     - a flit is offered
   * - ``req<p>_ready``
     - out
     - ``clk``
     - north
     - 40%
     - the flit transfers at an edge where ``valid`` and ``ready`` are both 1
   * - ``ret<p>_flit[511:0]``
     - out
     - ``clk``
     - north
     - 40%
     - return payload
   * - ``ret<p>_hdr[63:0]``
     - out
     - ``clk``
     - north
     - 40%
     - return header
   * - ``ret<p>_valid``
     - out
     - ``clk``
     - north
     - 40%
     - one flit in this cycle, with no ready
   * - ``ret<p>_up``
     - out
     - ``clk``
     - north
     - 40%
     - 1 while partition ``p`` is out of reset and its clamps are open
   * - ``ret<p>_credit_valid``
     - in
     - ``clk``
     - north
     - 40%
     - one return credit in this cycle
   * - ``ret<p>_credit_src[4:0]``
     - in
     - ``clk``
     - north
     - 40%
     - the source that the credit belongs to
   * - ``lp_valid[3:0]``
     - in
     - ``clk``
     - south
     - 45%
     - slot ``g`` offers one access to group ``g``
   * - ``lp_write[3:0]``
     - in
     - ``clk``
     - south
     - 45%
     - 1 for a write, 0 for a read
   * - ``lp_addr[43:0]``
     - in
     - ``clk``
     - south
     - 45%
     - slot ``g`` in bits ``[11g+10:11g]``: line address bits ``[12:2]``
   * - ``lp_wdata[511:0]``
     - in
     - ``clk``
     - south
     - 45%
     - slot ``g`` in bits ``[128g+127:128g]``
   * - ``lp_ready``
     - out
     - ``clk``
     - south
     - 45%
     - every slot transfers at an edge where its ``lp_valid`` and ``lp_ready`` are 1
   * - ``lp_rvalid[3:0]``
     - out
     - ``clk``
     - south
     - 45%
     - read data of slot ``g``
   * - ``lp_rdata[511:0]``
     - out
     - ``clk``
     - south
     - 45%
     - slot ``g`` in bits ``[128g+127:128g]``
   * - ``reg_req``
     - in
     - ``rclk``
     - west
     - 50%
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - ``rclk``
     - west
     - 50%
     - 1 for a write
   * - ``reg_addr[7:0]``
     - in
     - ``rclk``
     - west
     - 50%
     - byte address
   * - ``reg_wdata[31:0]``
     - in
     - ``rclk``
     - west
     - 50%
     - write data
   * - ``reg_ack``
     - out
     - ``rclk``
     - west
     - 50%
     - acknowledge, held until ``reg_req`` falls
   * - ``reg_rdata[31:0]``
     - out
     - ``rclk``
     - west
     - 50%
     - read data, valid while ``reg_ack`` is 1
   * - ``pwr_off_req``
     - out
     - ``rclk``
     - west
     - 50%
     - asks the chip's power controller to switch ``VDD_SW`` off
   * - ``pwr_rail_good``
     - in
     - ``rclk``
     - west
     - 50%
     - 1 while ``VDD_SW`` is up
   * - ``clk``, ``rclk``
     - in
     -
     - west
     -
     - core clock (1.2 GHz) and register clock (250 MHz), asynchronous
   * - ``rst_n``, ``rrst_n``
     - in
     -
     - west
     -
     - active-low resets of the ``clk`` and ``rclk`` sides, asynchronous
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - west
     -
     - shift enable, and test mode
   * - ``scan_in[40:0]``, ``scan_out[40:0]``
     - in, out
     -
     - west
     -
     - chains: ``8p + c`` is chain ``c`` of partition ``p``, 32 to 39 the top's
       ``clk`` chains, 40 the ``rclk`` chain

Request link
------------

A flit transfers at an edge where ``req<p>_valid`` and ``req<p>_ready`` are 1.
``ready`` comes from registers on ``clk``, the partition's ready and the reset
synchronizer's last stage, through gates, and may fall while ``valid`` is 1. The source
must hold its flit until it transfers. Every transferred get is answered exactly
once, except a fifth get (below) and a get lost to a reset (Resets).

A source may keep at most four gets outstanding at its partition, counted from
the edge at which the request transfers to the edge that samples its last flit
on the return link. A request that transfers at that same edge already sees the
slot free. A get that transfers while its source already has four outstanding
is dropped. It gets no flit, and the partition sets its error flag
``fifth_get``. The link does not stall for it.

Return link and credits
-----------------------

``ret<p>_flit`` and ``ret<p>_hdr`` are 0 from the partition's reset until its
first flit, and afterward hold the last flit sent while ``ret<p>_valid`` is 0.

One credit allows one return flit to one source. The partition counts credits
per source, from 0 to 63. A credit arrives at an edge where
``ret<p>_credit_valid`` is 1 and is added at the next edge, together with any
pick of that cycle. A credit that arrives at the edge at which the pick register
takes a get of its source is added together with that pick. A credit that would take a count past 63 is lost, and the
partition sets its error flag ``credit_overflow``. The count is judged after
the pick of the same cycle, so a credit that meets a pick of its source at 63
is kept.

The partition picks the next get round-robin over the sources whose queue is not
empty and whose credits cover every flit of their oldest get, and it takes all
of those credits at the pick. A started get therefore never waits for credits.
A source's return buffer has at least 32 slots, or its 2 KB gets cannot start,
and at most 63, since a count past 63 is lost.

Flits leave in this order:

- The flits of one get leave in index order, and the flits of two gets never
  interleave. At four lanes they leave in consecutive cycles when the memory is
  free. At two lanes the lanes bring half a quad a cycle, so a long get leaves
  a flit every second cycle after its first flits.
- The gets of one source are answered in the order of their requests.
- The order between sources is free.

The partition loses its counts when it is reset or switched off, so the network
keeps to these rules:

- While ``ret<p>_up`` is 0 the network sends no credits, and the partition
  ignores any that come. A credit counts only at an edge where
  ``ret<p>_up``, as the network sees it at the port, is 1.
  ``ret<p>_up`` stays 0 for at least 20 cycles each time
  it falls, since the partition is held in reset for 16 cycles and the clamps
  open 4 cycles after its release.
- After ``ret<p>_up`` rises, the network grants one credit for each slot of the
  source's return buffer that is free, counting flits still in flight as
  occupied. Each occupied slot returns its credit when it is freed.

Local-pipeline port
-------------------

Slot ``g`` reads or writes one line of group ``g`` each cycle. Its line address
is ``{lp_addr[11g+10:11g], g}``. A slot transfers at an edge where its
``lp_valid`` and ``lp_ready`` are 1. ``lp_ready`` comes from two registers on
``clk``, the port's ready and the reset synchronizer's last stage, and is 0 only
while the local port is in reset. The port therefore refuses no access in
operation.

A read that transfers at edge ``t`` sets ``lp_rvalid[g]`` and ``lp_rdata`` for the
cycle after edge ``t + 3``. A write has no response. Because the local slot has
the first grant at every bank, its timing does not depend on remote traffic.

Register port
-------------

The register port is a four-phase handshake on ``rclk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them. The
block raises ``reg_ack`` once the access is done, with ``reg_rdata`` for a read.
The requester then lowers ``reg_req``, and the block lowers ``reg_ack`` at the
first ``rclk`` edge that samples ``reg_req`` at 0. A new request may start once ``reg_ack`` is 0.

Every register lives on the ``clk`` side. An access is carried across by a
four-phase handshake between the two clocks, so it is not acknowledged while the
``clk`` side is in reset, and it is performed once that side is out of reset.
The acknowledge of the ``clk`` side is taken only while ``rst_n``, as
synchronized to ``rclk``, is deasserted. An access that the ``clk`` side
performs after ``rst_n`` falls (at E1 or E2, see Resets) is cleared by the
reset. Its request stays up, the access is performed again after the reset,
and ``reg_ack`` rises once, after the reset. A power-down write that ``rst_n``
meets therefore has no lasting effect. The reset returns the sequencer to
``SETTLE`` whether the write was performed before it or after it, and the
block comes up in ``ON``. The requester reads ``POWER_STATUS`` after the reset
and writes again. An access that the ``clk`` side answered before ``rst_n`` fell
is acknowledged in the next two ``rclk`` cycles as usual. A write has then
been performed, and a read returns the value read.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - ``0x00``
     - ``POWER_CTRL``
     - write
     - ``[0]`` power-down request, ``[1]`` power-up request. A write with both set
       is a power-up request. Reads return 0.
   * - ``0x04``
     - ``POWER_STATUS``
     - read
     - ``[3:0]`` sequencer state, ``[4]`` power-up pending, ``[5]``
       ``pwr_off_req``, ``[6]`` ``pwr_rail_good``, both as the ``clk`` side sees
       them
   * - ``0x08``
     - ``PART_STATUS``
     - read
     - ``[3:0]`` ``idle`` of partitions 0 to 3, ``[7:4]`` their ``ret_up``,
       ``[8 + 2p]`` ``fifth_get`` and ``[9 + 2p]`` ``credit_overflow`` of
       partition ``p``, all after the clamps

Bits that the table does not list read 0. Other addresses read 0 and ignore
writes, and are acknowledged. Writes to a read
register are ignored. The error flags are sticky and clear when the partition is
reset, by ``rst_n`` or by a power cycle.

Power sequence
--------------

The sequencer on ``clk`` owns ``drain``, the clamps (``iso_en``) and the
partitions' reset. ``pwr_off_req`` comes from a flip-flop on ``rclk`` that keeps
the four-phase handshake with the chip's power controller. It rises when the
sequencer asks for power-off and falls only when the sequencer asks for
power-on and ``pwr_rail_good`` is 0. In scan test mode ``pwr_off_req`` is held at
0, so shifting never asks for power-off. The sequencer sees ``pwr_rail_good``
through an ``rclk`` register and a two-stage ``clk`` synchronizer, and
``pwr_off_req`` through the synchronizer alone. The four partitions are switched
together, so their ``ret<p>_up`` rise and fall at the same edge.

.. list-table:: Sequencer states (``POWER_STATUS[3:0]``)
   :header-rows: 1

   * - code
     - state
     - drain
     - clamps
     - partition reset
     - leaves when
   * - 0
     - ``SETTLE``
     - 1
     - closed
     - held
     - 8 cycles after the reset reaches the logic (the second ``clk`` edge
       after ``rst_n`` rises), to ``UP_WAIT``
   * - 1
     - ``ON``
     - 0
     - open
     - released
     - a power-down write, to ``DRAIN``
   * - 2
     - ``DRAIN``
     - 1
     - open
     - released
     - all four ``idle`` are 1, to ``ISOLATE``, or a power-up write, to ``ON``
   * - 3
     - ``ISOLATE``
     - 1
     - closed
     - held
     - ``pwr_off_req`` is seen at 1, to ``OFF_WAIT``
   * - 4
     - ``OFF_WAIT``
     - 1
     - closed
     - held
     - ``pwr_rail_good`` is seen at 0, to ``OFF``
   * - 5
     - ``OFF``
     - 1
     - closed
     - held
     - a power-up write, or one pending, to ``UP_WAIT``
   * - 6
     - ``UP_WAIT``
     - 1
     - closed
     - held
     - ``pwr_off_req`` is seen at 0 and ``pwr_rail_good`` at 1, to ``UP_RESET``
   * - 7
     - ``UP_RESET``
     - 1
     - closed
     - held
     - 16 cycles, to ``UP_RELEASE``
   * - 8
     - ``UP_RELEASE``
     - 1
     - closed, then open
     - released
     - the clamps open after 4 cycles, and one cycle later to ``ON``

The sequencer asks for power-off in ``ISOLATE``, ``OFF_WAIT`` and ``OFF``, and for
power-on in every other state. A power-down write is taken only in ``ON``. A
power-up write in ``ISOLATE`` or ``OFF_WAIT`` is held as pending and taken in
``OFF``, and in ``ON`` or the start-up states it is ignored.

``drain`` is 1 in every state but ``ON``, so it is already 1 when the clamps
open after power-up and falls one cycle later. A request that waits at a closed
clamp therefore transfers only once, after the clamps are open.

The table gives the values of the sequencer's registers. Each partition takes
``drain``, its reset and its clamp enables from registers beside it, one cycle
later, so their order is kept. The partitions' ``idle``, ``ret_up`` and error
flags are registered once after their clamps, and ``PART_STATUS`` and the
sequencer read those copies through one more register each. The sequencer
takes ``idle`` only after three cycles in ``DRAIN``, so an ``idle`` left over
from a cancelled drain is not taken.

A partition answers ``drain`` with ``idle``. ``idle`` is a register that is 1 only
when ``drain`` is 1 at its edge, ``ready`` is already 0 (so ``drain`` was also 1
one edge before), and the skid buffer, the descriptor queues, the lanes, the
reorder buffer and the send path are empty. A get that transfers in the cycle
in which ``drain`` arrives is answered before ``idle`` rises. Drain waits as
long as a source withholds credits for a queued get, and ``PART_STATUS`` then
shows that partition not idle in state ``DRAIN``.

Partition boundary
------------------

The partition's ports carry the top's names without the index, plus the ones
below. All are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``rst_n``
     - in
     - synchronous reset from the sequencer
   * - ``lane_req_valid[LANES-1:0]``
     - out
     - one line read of lane ``k``, from a register
   * - ``lane_req_addr[13*LANES-1:0]``
     - out
     - its line address, lane ``k`` in bits ``[13k+12:13k]``
   * - ``lane_rsp_valid[LANES-1:0]``
     - in
     - one line of data for lane ``k``
   * - ``lane_rsp_data[128*LANES-1:0]``
     - in
     - lane ``k`` in bits ``[128k+127:128k]``, registered by the partition
   * - ``drain``
     - in
     - stop taking requests and finish every get
   * - ``idle``
     - out
     - the reply to ``drain``, from a register
   * - ``err[1:0]``
     - out
     - sticky flags ``fifth_get`` (bit 0) and ``credit_overflow`` (bit 1)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight scan chains

Lane ``k`` reads the lines of the groups ``g`` with ``g mod LANES = k``. It keeps
at most eight reads outstanding, and the top keeps an eight-entry request FIFO
for each partition lane, so the FIFO never overflows and needs no ready. The top
offers only the head of each FIFO to the group that its address names, and
returns the lines of one lane in request order, at most one a cycle. A read
issued at edge ``t`` returns its line at edge ``t + 4`` when it meets no
contention, since the top registers every line at its group before it
crosses to the partition. A cycle without a line carries 0 on
``lane_rsp_data``.

Every partition output reaches the top through one clamp, which holds 0 while
the partition is isolated. The top ignores ``lane_req_valid`` of a partition in
reset and empties that partition's FIFOs.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one bank, line,
counter, register or state, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two lanes of one partition
     - They never meet at a bank. Lane ``k`` reads only the groups ``g`` with
       ``g mod LANES = k``.
   * - two local slots
     - They never meet at a bank. Slot ``g`` reaches only group ``g``.
   * - the local slot and remote reads on one bank in one cycle
     - The local slot is granted. Remote reads wait.
   * - remote reads of several partitions on one bank
     - The FIFO head that entered its FIFO first is granted. On a tie the lower
       partition index wins. Entry cycles are compared modulo 1024, so the order
       is free between heads that entered 512 or more cycles apart.
   * - a local write and a remote read of one line
     - A bank takes one access a cycle, so they never meet in one cycle. The
       read returns the line as it stands at its grant, with every write granted
       before it and none granted after.
   * - local writes while a get of the same lines is in progress
     - Each line of the get is read at a separate grant. A get is not atomic, and
       it can return some lines from before such a write and some from after.
   * - local accesses of one line in two cycles
     - They take effect in port order. A read after a write returns the new data.
   * - a credit and a pick of the same source in one cycle
     - Both take effect. The pick is decided on the count before the credit,
       and overflow on the count after both.
   * - a fifth get
     - Dropped and flagged, as above.
   * - ``drain`` while a request is offered
     - Any request that transfers is answered before ``idle`` rises.
   * - a get offered during ``DRAIN``
     - Not taken once ``ready`` has fallen, and one that transferred before is
       answered (row above). It waits at the port and transfers after a
       power-up write cancels the drain, or after the next power-up.
   * - a get offered while the partition is off or powering up
     - Not taken, since the closed clamp holds ``ready`` at 0. It transfers
       once, after the clamps have opened and ``drain`` has fallen.
   * - a power-down write outside ``ON``
     - Ignored, and not held.
   * - a power-up write during ``DRAIN``
     - The drain is cancelled and the links reopen. In the cycle in which the
       sequencer also sees every partition idle, the write wins.
   * - a power-up write while the rail is falling (``ISOLATE``, ``OFF_WAIT``)
     - Held until the down phase has ended (state ``OFF``).
   * - a power-up write in ``ON``, ``SETTLE``, ``UP_WAIT``, ``UP_RESET`` or
       ``UP_RELEASE``
     - Ignored, and not held.
   * - a register read during a power sequence
     - Performed at once. It returns the state as the ``clk`` side holds it at
       one edge, and every field of the register comes from that edge.
   * - a register read after a write
     - The port carries one access at a time, so a read and a write never meet
       in one cycle. A read that starts after a write's ``reg_ack`` sees the
       write's effect on ``POWER_STATUS``.
   * - a request raised while the previous access is still closing on the
       ``clk`` side
     - Held until the crossing has closed, then performed. Only its
       ``reg_ack`` comes later.
   * - a register access while the ``clk`` side is in reset
     - Not acknowledged until that side is out of reset, then performed.
   * - ``pwr_rail_good`` outside ``OFF_WAIT`` and ``UP_WAIT``
     - Not watched. The power controller must keep ``VDD_SW`` up while
       ``pwr_off_req`` is 0, and the sequencer waits in ``OFF_WAIT`` for as
       long as ``pwr_rail_good`` stays 1.
   * - a local access while the local port is in reset
     - Refused by ``lp_ready`` = 0.

Resets
------

Each reset is asynchronous in and synchronous out, through a two-stage reset
synchronizer that samples it like data, so both its assertion and its release
reach the logic at the second edge of the domain's clock after the pin
changes. No port takes a transfer while the logic behind it is in reset.
``req<p>_ready`` and ``lp_ready`` are 0, and ``reg_ack`` is not given.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 48 cycles of ``clk`` and 10 of ``rclk``
     - Resets the whole ``clk`` side: the local port, the groups, the sequencer,
       and the partitions, which are held in reset with their clamps closed.
       Gets in flight are lost and ``ret<p>_up`` falls. ``pwr_off_req`` keeps
       its value. The sequencer then runs the power-up sequence, which first
       waits for a down phase that ``pwr_off_req`` shows to be open to end.
   * - ``rrst_n``
     - 8 cycles of ``rclk``
     - Resets the register port. An access in progress is abandoned, and
       whether a write that was already carried across takes effect is free.
       ``pwr_off_req``, the sequencer, the clamps and the partitions keep their
       state. ``pwr_off_req`` goes on following the handshake, because its
       flip-flop and synchronizers are cleared only when both resets are
       asserted.
   * - both together
     - the longer of the two
     - Cold start. ``pwr_off_req`` is cleared, so the chip's power controller
       must be reset with the block. The two count as together when both are
       asserted at one or more common ``rclk`` edges.

Call E1 and E2 the first two ``clk`` edges after ``rst_n`` falls. The reset
reaches the logic at E2, and ``req<p>_ready`` and ``lp_ready``
read 0 from E2 on, so no transfer completes at a port at E3 or later. A get
that a link offers at E3 or E4 may still enter the partition's queue, because
the partition's own reset follows two edges later, but the clamps are closed
from E3 and the partition's reset clears the get, so it has no effect after the
reset.

A reset in mid-traffic loses what is in flight behind its port. Whether a local
write that transfers at E1 or E2 takes effect is free. A read whose ``lp_rvalid``
would be set at E3 or later returns nothing. One set at E2 or earlier returns. Every get that has not sent its last flit is
lost, and no later flit of it is sent. A register access is treated as the
Register port section says.

``lp_ready`` rises at the third ``clk`` edge after ``rst_n`` rises, so the
first access transfers at the fourth. The links stay closed until the power-up
sequence has ended in ``ON``. After ``rrst_n`` rises, a request held
at 1 is taken as a new access, including one that was in progress when the
reset began.

The minimum length of ``rst_n`` covers its synchronizer, the clearing of a
power-off request that was on its way to the ``rclk`` side, and the flushing of
the synchronizers that bring ``pwr_off_req`` and ``pwr_rail_good`` back. The
minimum length of ``rrst_n`` covers its synchronizer and the ``clk`` side seeing
the cross-clock request fall.

Test
----

``scan_mode`` opens the clamps, bypasses the reset synchronizers, holds the test
enable of every clock gate and holds ``pwr_off_req`` at 0. ``scan_en`` selects the
scan input of every flip-flop. ``scan_mode`` and ``scan_en`` are 0 in operation.
Shifting loads every register from the chains, the partitions' resets and the
banks' controls among them, so the banks take whatever accesses that data makes
and the memory's contents are lost. A cold reset of both domains follows a scan
test.
