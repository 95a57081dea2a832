part-place-3: placement of the reworked partition RTL
=====================================================

The partition RTL of commit 4309e75 takes the lane responses into registers
with no logic, steps ``tag_head`` with the registered ``line_valid`` and clocks
the lane data while any read is in flight, so the lane clock gate no longer
waits for ``lane_rsp_valid``. It also shortens the pick, credit, align and CRC
paths. The flow is the one of part-place-2, with the scan chains stitched by
the clock-aware version of the stitching script (the same chains for one
clock).

.. code-block:: text

   core 136.404 x 85.860 um (318 rows of 2526 sites), die 138.564 x 88.020 um
   worst slack max 48.4
   tns max 0.0
   worst slack min -9.9
   Design area 7431 um^2 63% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-2
     - part-place-3
   * - cells after synthesis
     - 28,885
     - 27,814
   * - flip-flops
     - 6,760
     - 6,988
   * - utilization
     - 63.8%
     - 63.4%
   * - worst setup slack, ideal clocks
     - 11.8 ps
     - 48.4 ps
   * - worst setup slack, trial clock tree, no repair
     - -70.7 ps
     - 28.6 ps
   * - worst hold slack, no hold repair
     - -9.4 ps
     - -9.9 ps
   * - tracks over 115% of easy fill (M2 to M6)
     - 62
     - 464
   * - SLVT share
     - 3.5%
     - 2.1%

The worst placed path runs from ``u_pick.above[0]`` through 18 gates
(736 ps, including an adder stage) into ``u_split.count[1]``, the pick feeding
the splitter's count in one cycle. The next ones run from ``u_align.out_flit``
into the first CRC stage (``u_tx.u_crc.part_q``, 61 ps of slack). With the
trial clock tree (188.7 to 206.6 ps of latency, 17.9 ps of skew) every clock
gate enable meets, and the worst path is the same pick-to-split path at
28.6 ps.

Routing is tighter than in part-place-2: the routability check read 464
tracks over 115% of easy fill, 6% of the die over 100%, and the crowded spots
at the pin edges of the reorder macros, the worst (134%) at
``u_reorder.g_line[2].g_half[1]``, where
the lanes' write data and the reader's read data share the pair's channel. A
global route in a scratch session on M2 to M6 ended with no overflow (22.6%
of the tracks used), so the floorplan stays as it is; detailed routing will
tell.

The floorplan check passes (63.4% utilization, channels of at most 12 um,
pins on their edges and quarters, facing pairs). On the database's netlist
the chain check finds eight chains of 873 and 874 flops holding all 6,988
flops, the scan shift simulation passes (SHIFT PASS, 1,292 bits compared) and
the SLVT check reads 2.1%. The equivalence checker proves the database's
netlist, with its scan outputs removed and ``scan_en`` held at 0, equal to the
RTL in 7 s, and the synthesized netlist in 6 s, both with the synthesis
stages as hints. These ran by hand with their outputs outside the build
tree. The early sign-off check
passed lock, taps, constraints, exceptions and SDC (SIGNOFF PARTIAL). Hold
repair, the fast corner, the clock tree and routing were not run as flow
stages.
