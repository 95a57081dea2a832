part-place-6: the partition at commit 1152ac0
=============================================

The reorder buffer now clocks its get buffer, current get and quad fields
through clock gates (RTL commit e9ea6b9). The flow is that of part-place-5.
Synthesis gives 27,807 cells, 6,988 of them flip-flops, and the core comes out
at 136.1 x 85.3 um.

.. code-block:: text

   cells 4156.9 um2, scan growth 509.4 um2 (6988 flops), macros 2528.1 um2
   core 136.080 x 85.320 um (316 rows of 2520 sites), die 138.240 x 87.480 um
   worst slack max 53.7
   tns max 0.0
   worst slack min -9.6
   Design area 7417 um^2 64% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-5
     - part-place-6
   * - cells after synthesis
     - 27,814
     - 27,807
   * - worst setup slack, ideal clocks
     - 51.3 ps
     - 53.7 ps
   * - worst setup slack, trial clock tree, no repair
     - not run
     - 25.6 ps
   * - estimated static drop, VDD and VSS
     - 0.45%, 0.54%
     - 0.33%, 0.39%
   * - global route overflow
     - 0
     - 0
   * - SLVT share
     - 1.8%
     - 2.1%

The worst placed path runs from ``u_align.out_flit[425]`` into the first CRC
stage (``u_tx.u_crc.part_q[221]``) through six cells, three of them full adders
used as three-input XORs, and arrives at 716.5 ps. Behind the trial clock tree
(185.4 to 201.8 ps of latency, 16.4 ps of skew) the worst end is the enable of
``u_reorder.g_line[0].u_through_icg`` at 25.6 ps, then the same CRC path at
26.7 ps. The early sign-off check gives SIGNOFF PARTIAL with lock, taps,
constraints, exceptions and SDC passed, on a build from a clean checkout.
Hold repair, the fast corner, the clock tree and routing were not run as flow
stages.
