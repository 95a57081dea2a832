Protocol models
===============

The return-link credits, the per-source descriptor queues, the in-order flits
and the drain before power-down are checked in two Murphi models before their
RTL settles. Each is explored exhaustively by rumur (the Debian package), whose
C output is compiled with ``cc -O2 -mcx16`` and run on two threads. Each model
is kept at the smallest size at which requests still collide. Its checks are
invariants on every reachable state, errors raised by a rule that receives a
message its state does not expect, and one liveness property (from every state
a state can be reached in which every get is answered).

- ``model/rgr_messages.m`` holds the messages between the sources, the network,
  one partition, the power sequencer, the ``pwr_off_req`` flip-flop on ``rclk``
  and the chip's power controller.
- ``model/rgr_pipeline.m`` holds the partition pipeline cycle by cycle, from
  the pick register to the flit leaving the aligner.

Message model
-------------

The partition and the sequencer move together on one rule, a ``clk`` edge,
which reads every register as it was before the edge. The network, the
sources, the register port, the ``rclk`` side and the power controller act
between edges, in any order and after any delay. A request is held at the port
until it transfers. Credits, return flits and the buffer slots of each source
are counted, not listed. The partition has the two-entry skid buffer reduced to
one register, the queue of each source, the credit counters, the round-robin
pick and the send register. The sequencer has every state of *Dakar-RGR
interface*, Power sequence. The timed states last one edge, except
``UP_RELEASE``, which keeps the clamps closed for two edges after the partition
leaves reset. The model adds one state, ``UP_OPEN``, for the edge between
``UP_RELEASE`` and ``ON`` at which the clamps are already open.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - sources
     - 2
     - 32
   * - gets outstanding per source
     - 2 (a third one is dropped)
     - 4 (a fifth one is dropped)
   * - flits per get
     - 1 or 2
     - 1 to 32
   * - return buffer slots per source
     - 2
     - set by the network
   * - ``rst_n`` events
     - one, at any point
     - any
   * - ``rrst_n`` events
     - any number, at any point
     - any

.. list-table:: Checks of the message model
   :header-rows: 1

   * - rule
     - how it is checked
   * - a credit has one owner
     - For every source, the partition's count, the credits reserved by the
       get being sent, the credits the network still owes, the flits in flight
       and the full buffer slots add up to at most the slots. A credit that
       would pass the slots, and a flit with no free slot, are errors.
   * - order
     - Every flit sent is compared with the oldest accepted get of its source.
       Two gets never interleave on the link, because a get is picked only when
       the send register is empty.
   * - exactly once at a closed clamp
     - A request that the partition takes while the clamp hides ``ready`` stays
       at the port. Taking it a second time is an error.
   * - answered before isolation
     - The sequencer's reset of a partition that still holds an accepted get is
       an error. Gets lost to ``rst_n`` are allowed.
   * - clamps and rail
     - The clamps are open, and the partition is out of reset, only while the
       rail is fully up (not falling or rising).
   * - four-phase handshake
     - ``pwr_off_req`` rising before the rail is back up, or falling before it
       is down, is an error.
   * - fifth get
     - A get that transfers while its source has the limit outstanding is
       dropped, and the source's count never passes the limit.
   * - liveness
     - From every state the partition can get back to ``ON`` with every
       accepted get answered, as long as the network grants credits.

The model leaves out the register port's handshake and its timing (a write is
one message, which ``rrst_n`` can lose before it crosses), the error flags, the
credit counter's limit of 63, the ``lp_ready`` side, scan mode, and a cold start
in mid-run, which needs the power controller reset as well. A reset of
``rst_n`` may happen once in a run, so that the liveness property cannot be met
by a reset throwing gets away. We take the states after that reset to stand for
any later reset, which was not checked with two.

Pipeline model
--------------

The whole partition pipeline moves on one rule per ``clk`` edge. The local
slot's choice for each bank group is a parameter of that rule. The picker loads
the pick register between edges whenever it is empty, with any source, any
start line in a quad and one to three lines. The model holds these tables:

- the pick register and the splitter's quad counter;
- the reorder entries, each with a busy bit, a mask, the lines issued, the
  lines written to the macro and their data;
- the get table from the splitter to the sender (source, start line, length
  and first entry);
- per lane, a cursor into the reorder entries, the lane request register, a
  table of the reads outstanding in issue order, the top FIFO, the bank grant
  register and the lane data register;
- the read pointer, the gather register of the entry at the read pointer, the
  macro read in flight and the aligner's previous quad.

The data of each line is its address, so data is checked at each step. Every
get reads the quads whose rows equal its reorder entries. The lines of the
entries in flight then all differ, and a line in the wrong place is always
seen.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - item
     - model
     - design
   * - lanes and bank groups
     - 2 and 2, lane ``k`` reads group ``k``
     - 4 and 4 (or 2 and 4)
   * - banks per group
     - 2
     - 8
   * - reorder entries
     - 4
     - 128
   * - reads outstanding per lane, top FIFO depth
     - 2
     - 8
   * - sources
     - 2
     - 32
   * - get length
     - 1 to 3 lines from any line of a quad (one flit, one or two quads)
     - 1 to 512 words
   * - gets picked and not yet sent
     - 2
     - up to 128

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - rule
     - how it is checked
   * - an entry has one owner
     - The busy entries are exactly those from the read pointer to the
       allocation pointer. A line for a free entry, for a line that the mask
       does not need, or for a line already held is an error.
   * - data
     - The line reaching the reorder buffer must be the one that its entry and
       position asked for. Line ``i`` of a flit must be line ``start + i`` of
       its get, and zero past the end.
   * - order
     - Flits leave in pick order with the source of their get. The gets of a
       source leave in its request order, because the picker takes each
       source's oldest get.
   * - no read of a row being written
     - A macro read and write of one row in one edge is an error.
   * - tables never overflow
     - The top FIFO, the tables of outstanding reads and the get table raise
       an error on a push when full.
   * - liveness
     - From every state every picked get can be sent, while the local slot
       leaves each bank free at some point.

The model leaves out the descriptor queue, the credits and the picker's
bypass, which the message model covers. It also leaves out the word-level
rotation (gets here are whole lines, so the aligner shifts by lines), and gets
of more than one flit. The two align stages and the two CRC stages are left
out as well, because they have fixed latency, never stall and cannot reorder.
The bank arbitration between partitions is left out too. For one lane, an
older head of another partition takes its bank just like the local slot, so
both are in the per-cycle choice.

With three gets in flight, which is needed for the splitter to wait for a free
entry, the model does not finish within five minutes. It was run once with the
get limit set to 3 and one source, with the same flags. It found no error in
14,080,872 states in 1,227 s, liveness included. ``make model`` runs two gets
in flight, at which the splitter never finds the buffer full.

Running
-------

``make model`` builds both verifiers under ``build/model`` and runs them. It
fails when a model finds an error, when a run does not end within
``MODEL_TIMEOUT`` (300 s), or when rumur is missing. ``make model-faults``
applies each patch ``tests/faults/model_*.patch`` to a copy of the models and
fails unless every patched model fails. CI runs neither target.

.. list-table:: make model, measured on 15 cores with two threads per model
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - rgr_messages
     - 5,664,615
     - 38,905,572
     - 113 s
   * - rgr_pipeline
     - 398,084
     - 1,712,336
     - 29 s

Half or more of each run is rumur's liveness pass, which uses one thread. The
whole target took 2 min 36 s, of which the rest is building the verifiers.

.. list-table:: make model-faults
   :header-rows: 1

   * - patch
     - planted rule
     - found as
   * - model_messages_full_regrant
     - credits re-granted in full after ``ret_up`` rises
     - a credit with two owners
   * - model_messages_idle_skid
     - ``idle`` does not wait for the skid register
     - accepted get lost at isolation
   * - model_messages_idle_literal
     - ``idle`` as worded in the specification, without ``drain`` in the same
       cycle
     - accepted get lost at isolation
   * - model_messages_drain_early
     - ``drain`` falls when the partition leaves reset
     - request accepted twice
   * - model_messages_rrst_clears
     - ``rrst_n`` clears ``pwr_off_req``
     - ``pwr_off_req`` rises before the rail is back up
   * - model_messages_short_rst
     - ``rst_n`` ends before the handshake has settled
     - partition out of reset on a falling rail
   * - model_messages_sync_apart
     - ``pwr_off_req`` and ``pwr_rail_good`` reach ``clk`` through
       synchronizers that may differ by a cycle
     - partition out of reset on a rail that is down
   * - model_pipeline_full_quad
     - an entry is complete with all four lines rather than its mask
     - liveness: a get that starts inside a quad never leaves
   * - model_pipeline_old_head
     - lines arriving at a hand-over go through for the old head
     - a flit carries a line its get did not ask for

Decisions
---------

The specification leaves the following open, and we took the choices below.
The message model fails without each of the first three (see the faults
above). The others were not tried the other way.

- ``idle`` is 1 only when ``drain`` is 1 in the same cycle, was 1 in the cycle
  before, ``ready`` is 0 and every stage is empty. The wording of *Dakar-RGR
  interface* (drain seen, ready already 0, empty) is not enough, as the first
  counterexample below shows.
- ``pwr_rail_good`` is registered on ``rclk``, and that register and
  ``pwr_off_req`` cross to ``clk`` through synchronizers of the same depth. The
  pair changes one bit at a time in the four-phase handshake, so ``clk`` sees
  the changes in order. ``UP_WAIT`` can otherwise see ``pwr_off_req`` fall
  while it still sees the old ``pwr_rail_good`` of 1.
- The ``pwr_off_req`` flip-flop and its synchronizer from the sequencer keep
  their state through ``rrst_n``. A synchronizer that is reset with the
  register port must leave the flip-flop holding until it has refilled.
- The network sees ``ret_up`` low at least once in every reset and power cycle.
  The model holds ``UP_RESET`` until the network has seen it, which the 16
  cycles of that state allow for. A network that misses the low phase keeps
  counting credits that the partition has lost.
- The partition ignores credits while its internal ``ret_up`` register is 0.
  During ``UP_RELEASE`` that register is already 1, but the clamp still holds
  the port at 0, so no credit comes.
- A get that transfers counts against its source's limit with every get
  already in the skid register, the queue or the send register, including one
  whose last flit leaves in the same cycle.
- A power-up write in the cycle in which ``DRAIN`` sees ``idle`` may land
  either way (back to ``ON``, or pending in ``ISOLATE``). Both are safe.
- Each lane walks the reorder entries with a separate cursor. The splitter only
  allocates entries and their masks, and a lane passes an entry without lines
  for it in one cycle. A read counts as outstanding from the lane request
  register to the lane data register. The limit equals the top FIFO depth, so
  the FIFO needs no ready.
- The entry at the read pointer gathers its lines in the aligner's input
  register. A line that arrives for it goes there and is not written to the
  macro. In the edge at which an entry is handed to the aligner, the lines that
  arrive for the next entry go through as well. The macro is read once for the
  next entry's earlier lines, in that same edge, and the next entry can be
  handed over in the cycle that this read returns. The row read is always the
  new head, whose lines are never written. No row is therefore read and
  written in one cycle, and the reader takes one entry a cycle.
- An entry is freed when it is handed over and can be allocated again in the
  next cycle.

Counterexamples
---------------

Each trace below is given in edges of ``clk``. Each one is also a test for the
testbench, described at the ports of ``rgr_top``.

Stale ``idle`` after power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the first run of the message model with ``idle`` as worded in
*Dakar-RGR interface*. It is kept as ``model_messages_idle_literal``.

#. During ``UP_RELEASE`` and ``UP_OPEN`` the partition is out of reset, drain
   is 1 and every stage is empty, so ``idle`` rises.
#. The sequencer enters ``ON``. At the next edge ``ready`` rises, and ``idle``
   is still 1, because it was computed from the drain seen one cycle earlier.
#. A power-down write is performed in that cycle, and the sequencer enters
   ``DRAIN``.
#. At the next edge a get transfers (``ready`` was 1). The sequencer sees
   ``idle`` at 1 and enters ``ISOLATE``.
#. The partition is reset with the get in its skid register, and the get is
   lost.

The fix is the first decision above.

Credits re-granted in full
~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault. A source's one-flit get is sent, and ``rst_n`` is asserted while
that flit is still in the network. When ``ret_up`` rises again the network
grants both slots, although one is still taken by the flit in flight. Two slots
then carry three claims.

Drain that misses the skid register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault. A request is offered, and a power-down write enters ``DRAIN``.
At the next edge the get transfers into the skid register, because ``ready``
is still 1. At the edge after that it moves into the queue, and ``idle`` rises
because the skid register was not looked at. The sequencer isolates the
partition with the get queued.

Drain falling before the clamps open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault. A request waits at the port through a reset. In the first edge
after release, ``drain`` is already 0, so ``ready`` rises behind the closed
clamp. The partition takes the get, the port still sees ``ready`` at 0 and
keeps offering it, and the get transfers a second time once the clamps open.

``rrst_n`` clearing ``pwr_off_req``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault. After a power-down the sequencer is in ``ISOLATE``,
``pwr_off_req`` is 1 and the rail is falling with ``pwr_rail_good`` still at 1.
``rrst_n`` clears the request, and the flip-flop then raises it again from the
sequencer's state. The power controller sees its request withdrawn and
repeated before the rail is down.

``rst_n`` shorter than its minimum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault. The sequencer enters ``ISOLATE`` and its power-off request is on
its way to ``rclk`` when ``rst_n`` is asserted and released at once. The
sequencer passes ``UP_WAIT`` on the old ``pwr_off_req`` of 0. The request then
lands, ``pwr_off_req`` rises and the rail falls while the partition is out of
reset. This confirms the minimum length of ``rst_n`` in *Dakar-RGR interface*,
Resets.

Synchronizers one cycle apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault. As in the previous trace, ``rst_n`` arrives while the power-off
request is crossing, but it lasts its full length, and the request lands during
it. In ``UP_WAIT`` the sequencer asks for power-on. The rail goes down,
``pwr_off_req`` falls, and the ``clk`` side sees the fall of ``pwr_off_req``
before the fall of ``pwr_rail_good``. The sequencer takes the old 1 of
``pwr_rail_good`` as the rail being back, and releases the partition on a rail
that is down. The fix is the second decision above.

Entry complete only with four lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault, design review DR-3. A get of two lines from line 1 of a quad
allocates an entry with mask lines 1 and 2. Both lines arrive, but the entry
waits for lines 0 and 3, which are never read, and the read pointer stops.

Hand-over with the old head
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Planted fault. A two-line get from line 0 is handed to the aligner in the edge
at which the next get, one line from line 0, has just been allocated the next
entry. The lines that arrive in that edge are matched with the old head and
land in the gather register of the new one. The second get's flit then carries
line 0 of the first get's quad.

Not checked
-----------

- Sizes above those in the tables, in particular 32 sources, four gets per
  source, gets of more than two flits at the message level and more than one
  flit in the pipeline, and 128 reorder entries.
- Three gets in flight in the pipeline at two sources, and in ``make model``
  at all.
- Arbitration between the heads of several partitions by entry cycle, the
  local port and the register port's handshake.
- Anything of the RTL itself. The models check the rules that the RTL must
  keep, and the testbench checks the RTL.
