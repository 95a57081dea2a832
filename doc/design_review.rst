Dakar-RGR design review
=======================

Each finding of the design review is shown by a failing case worked through
the design or by a recomputed budget. The fix is now in the specification, or
the row gives the reason for none. A run named ``+test=NAME`` is a run of the
top-level testbench at the default four lanes, and ``make bench-lanes2`` runs
all of them at two lanes. A ``make check-*`` target is one of the checks
outside sign-off.

The last column was checked against the latest recorded results:

- the bench runs at four lanes on the current testbench
- the runs at two lanes, made on the frozen RTL before the testbench's last
  changes
- the checks outside sign-off on part-route-2 and top-route-9
- the run records named in the rows

Every named test passed there, so no row is open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-1
     - At two lanes, lane 0 asks for line A in group 0 and then line B in
       group 2. The local slot holds A's bank, so B is granted first and
       returns first, or both return in one cycle on the lane's single 128-bit
       port. A line lands in the wrong reorder slot or is lost.
     - serious
     - One request FIFO per partition lane, of which only the head is offered,
       to the group that its address names. A lane gets its lines back in
       order, at most one a cycle.
     - ``+test=conflict`` in ``make bench-lanes2``, where a lane reads two
       groups
   * - DR-2
     - At three lanes, lane 0 serves groups 0 and 3 and carries half of every
       get. ``get_cycles`` is at least 64 and the efficiency 0.67.
     - serious
     - ``LANES`` is 2 or 4 only.
     - ``make check-lanes``: ``rgr_part`` elaborates at two and four lanes
       and stops at three on its unsupported-count module (also in
       ``make ci-full``).
   * - DR-3
     - A get that starts at word 9 does not read lines 0 and 1 of its first
       quad. The entry never gets four valid bits, the in-order reader stops
       and the partition hangs. About three gets in four start this way.
     - serious
     - The splitter stores a mask of the lines each entry needs, and an entry
       is complete when its valid bits equal the mask.
     - ``+test=offsets``
   * - DR-4
     - ``pwr_off_req`` has risen and the rail is falling while
       ``pwr_rail_good`` still reads 1. A power-up write or ``rst_n`` sees
       rail-good and opens the clamps, and the rail drops under them, so X
       reaches the links and the banks. A reset of ``rrst_n`` alone cleared
       ``pwr_off_req`` and brought the rail back behind the sequencer.
     - serious
     - A four-phase handshake. Power-up waits until ``pwr_rail_good`` has
       fallen, and the clamps open only after it has risen again.
       ``pwr_off_req`` follows the sequencer and is not cleared by
       ``rrst_n``.
     - ``+test=power`` (power-up written in the down window, slow
       rail-good), ``+test=reset_clk`` and ``+test=reset_reg`` (each reset
       in every power phase), ``make check-power-sim``
   * - DR-5
     - Two CRC stages and a send register had been fitted into two cycles.
       Counted in full, the first flit left in cycle 16 or 17 at four lanes
       and 17 at two.
     - serious
     - The second CRC stage is the return flit register, and the first quads
       reach the aligner by a write-through path. The specification's
       first-flit table counts the stages at both lane counts.
     - ``+test=latency`` (``FIGURE first_flit_cycles``), also in
       ``make bench-lanes2``
   * - DR-6
     - A source with four gets queued stops returning credits. Its fifth
       request stalls the shared request link for all 32 sources, and a drain
       never ends.
     - serious
     - A source keeps at most four gets outstanding. A fifth is dropped and
       flagged without stalling the link. A power-up write cancels a drain.
     - ``+test=credits`` (a silent source with four gets, then its fifth),
       ``+test=power`` (a drain held by a silent source and cancelled)
   * - DR-7
     - The local port had no ready, so a write in the first cycle after
       ``rst_n`` was lost while the synchronizer still held reset. A register
       write during a ``clk``-side reset was acknowledged and lost.
     - serious
     - ``lp_ready`` comes from a register and is 0 only in reset. A register
       access is acknowledged only once the ``clk`` side is out of reset.
     - ``+test=reset_clk``, ``+test=reset_reg``, ``+test=reset_both``
   * - DR-8
     - With random local reads the local slot takes a lane's bank one cycle
       in eight. A lane then moves at most 7/8 of a line a cycle,
       ``get_cycles`` is at least 36.9 and the efficiency 0.87, under the
       goal of 0.90. An unaligned get also reads 33 entries, not 32.
     - serious
     - The workload's local pipeline streams through memory, four consecutive
       lines a cycle. The specification states the 87% bound for random local
       reads, which follows from the local-first rule.
     - ``+test=workload`` (``FIGURE get_cycles``, then random local reads
       held to the 0.87 bound)
   * - DR-9
     - Group 0 to partition 3 is about 650 um of wire, not 500. Bank 240 ps,
       mux 117, wire 325, input buffer, setup, uncertainty and derates leave
       about 20 ps with LVT cells at the slow corner, and RVT cells fail.
     - serious
     - Lane ``k``'s pins in the ``k``-th quarter of the partition's south
       edge, each requester's last mux level at its group's side facing the
       partition, the crossing on M6 and M7 with LVT repeaters, and
       ``lane_rsp_data`` registered within 60 ps of the pins. The top's
       first routing (top-route-1) still missed by 274 ps, so the line is now
       registered at the group's edge, one cycle more for every remote read.
     - The top's sign-off slack check on top-route-10 (every mode and
       corner met, top-signoff-7), and ``make check-flat-timing`` across both
       levels on top-route-10 and part-route-2 (slow setup +7.1 ps, fast hold
       +8.2 ps worst over the whole design). The partition registers the line
       22.1 ps after its pins (part-route-2).
   * - DR-10
     - Partition 0's FIFO holds r1 (bank 2) and then r2 (bank 5). Partition
       1's head s1 (bank 5) entered after r2. Local traffic holds r1 back, s1
       ages as a head and beats the older r2.
     - minor
     - Heads are ranked by the cycle they entered their FIFO.
     - ``+test=conflict``
   * - DR-11
     - A credit overflow sets a flag inside the partition, but no port carries
       it to the register port.
     - minor
     - Partition output ``err``, through a clamp, read in ``PART_STATUS``.
     - ``+test=credits``, ``+test=regs``
   * - DR-12
     - Every flop resets synchronously. A clock gate whose enable comes from
       unreset state gives no edges during the partitions' reset, so flops can
       still be X when the clamps open.
     - minor
     - ``rgr_icg`` is enabled while its domain is in reset.
     - ``+test=power``, which the simulator runs in four states from time 0
       (the same run as ``make bench-xcheck``), and ``make check-power-sim``
       with ``POWER_SIM_VIEW`` set to ``netlist`` on part-route-2 and
       top-route-9
   * - DR-13
     - Each column has about 70 x 180 um beside its bank group, far wider than
       the 12 um channel rule.
     - minor
     - None needed. The strip is the group's placement region, and the rule
       holds for every gap between hard blocks that has none.
     - ``make check-floorplan-top`` on top-route-9 (widest plain channel
       12.00 um, the strips judged as placement regions)

The review of the budgets also found the outline, the macro areas, the pin
counts, the grant path, the local read and the IR split sound. It estimated
about 20,000 hold buffers on the banks' address and write-data pins, which were
included in the top's cell and area estimates. The layout of top-route-9 has
4,139 hold buffers, 458 of them on bank inputs. *Dakar-RGR specification*,
Sizes and margins, gives the top's cells as placed.

Second review
-------------

The revised design was reviewed again in the same way, and six more cases were
found.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - SR-1
     - At power-up the partition leaves reset while its clamps are still
       closed. It takes a get that is offered then, while the source sees
       ``ready`` at 0 and offers the get again once the clamps open. The get
       is answered twice.
     - serious
     - ``drain`` is 1 in every sequencer state but ``ON``. It is still 1 when
       the clamps open, and ``ready`` stays 0 until after they have opened.
     - ``+test=power`` (gets offered through the whole power-up)
   * - SR-2
     - Scan shifting passes patterns through the flip-flop of
       ``pwr_off_req``, and the power controller sees requests to switch the
       rail off during test.
     - serious
     - ``scan_mode`` holds ``pwr_off_req`` at 0 after its flip-flop.
     - ``+test=regs`` (scan mode with the ``rclk`` side shifting),
       ``make check-scan-top``
   * - SR-3
     - ``rst_n`` during power-down cleared ``pwr_off_req`` while the rail was
       falling. The power controller brought the rail back while the
       sequencer started again from reset without knowing the rail's state.
     - serious
     - ``pwr_off_req`` is an ``rclk`` flip-flop that ``rst_n`` does not reset.
       It falls only after ``pwr_rail_good`` has fallen. It is reset only when
       both resets are asserted, and the power controller is then reset with
       the block.
     - ``+test=reset_clk`` (``rst_n`` in every power phase)
   * - SR-4
     - After ``ret_up`` rises again, the network grants its initial credits to
       a source whose return buffer still holds flits from before. The
       partition sends more flits than the buffer has room for.
     - serious
     - After ``ret_up`` rises the network grants one credit per free slot of
       the return buffer, counting flits in flight as occupied.
     - ``+test=credits`` (a power cycle with a full buffer),
       ``+test=reset_clk`` (``rst_n`` with a full buffer)
   * - SR-5
     - ``idle`` was a level that the partition could hold from before the
       drain. A get that transfers in the cycle ``drain`` arrives finds
       ``idle`` already 1, and the clamps close on it.
     - serious
     - ``idle`` is a register that answers ``drain``. It rises only after
       ``drain`` has been seen, ``ready`` is 0 and the partition is empty.
     - ``+test=power`` (gets offered in each cycle around the rise of
       ``drain``)
   * - SR-6
     - With the fallback register on the bank read path the lane loop is 5
       cycles. Four outstanding reads then carry a lane at 4/5 of a line a
       cycle, and throughput falls to 80%.
     - serious
     - Each lane keeps up to eight reads outstanding, and the top's lane
       FIFOs are eight deep.
     - ``+test=workload`` with the group read register: 33.058 cycles a get
       at four lanes and 69.264 at two, efficiency 0.968 and 0.924
       (``make bench``, ``make bench-lanes2``).

Release 1.1 review
------------------

The plan of the reset and credit gates at the ports (*Dakar-RGR specification*,
RTL freeze, Ports in reset), first made as an ECO, was reviewed in the same way
before it was written, and five cases were found. The bench cases named here
are in the project's bench, and each of them was seen to fail on release
1.0.1's RTL and final netlist and to pass on the ECO's (run record eco-bench-1).

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - ECO-1
     - A power-down write is performed at E2. The sequencer is reset at E3 and
       never takes it, but its acknowledge has crossed to ``rclk``, and
       ``reg_ack`` rises at the third ``rclk`` edge while ``rst_n`` is still
       held. The bench judged ``reg_ack`` only from the fifth ``rclk`` cycle of
       ``rst_n``.
     - serious
     - ``rgr_regs`` takes the acknowledge only while ``rst_rclk_n`` is 1 and
       performs the access again after the reset. The bench allows ``reg_ack``
       to rise only where ``rst_n`` was high two ``rclk`` edges before.
     - register case of ``+test=reset_clk``, ``power_down_write`` of
       ``+test=power``
   * - ECO-2
     - ``lp_ready`` and ``req3_ready`` are about 790 um apart, so one branch from
       the synchronizer needs about ten repeaters, and the synchronizer's last
       stage becomes a port register on a frozen clock tree.
     - serious
     - The ECO gave the gates a dedicated branch from the tree's root with ten
       large SLVT repeaters (run record reset-eco-3). The top is now laid out
       from the RTL that holds the gates, so placement, the clock tree and
       timing repair build that branch and place the last stage.
     - the sign-off's clocks and slack on the top
   * - ECO-3
     - A configuration named ``rgr_top_eco`` has no locked limits file of its
       name, so the lock check cannot see that it includes the top's limits.
     - serious
     - The lock holds ``rgr_top_eco.limits.toml``, which includes the top's
       limits, and the ECO's configuration includes it.
     - ``signoff run --only lock`` on the ECO's configuration; the lock check
       of release 1.1's release run (top-eco-signoff-2, 2 of 2 items)
   * - ECO-4
     - Credits offered at every edge from U1 to U7 after a power-up: release
       1.0.1 counts four and the ECO two. A get of two flits starts on both,
       and seven credits never overflow, so the planned test cannot fail on
       release 1.0.1.
     - minor
     - With n credits given while ``ret<p>_up`` is 1, a get of n + 1 flits
       must wait, and credits that bring those to exactly 63 must not set
       ``credit_overflow``.
     - ``window_get`` and ``window_overflow`` of ``+test=credits``
   * - ECO-5
     - ``req<p>_valid`` is not gated, and the partition's ready falls only at
       E5, so a get offered at E3 or E4 still enters the partition's queue
       before its own reset clears it.
     - minor
     - The plan claims only that a refused transfer has no effect after the
       reset, which holds because the clamps are closed from E3.
     - port cases of ``+test=reset_clk`` and ``+test=reset_both`` (return links
       and the next gets after the reset)
