part-synth-2: synthesis of the reworked partition RTL
=====================================================

Commit 4309e75 answers the late paths of part-synth-1: the lane response pins
feed registers with no logic, ``tag_head`` steps with the registered
``line_valid``, and the lane data clock gate is enabled while any read is in
flight. Synthesis now meets the clock by its own estimate.

By its estimate of the layout the clock is met with 1 ps to spare, and the
latest path runs from ``u_align.out_flit[355]`` into the first CRC stage
(``u_tx.u_crc.part_q[176]``).

.. list-table::
   :header-rows: 1

   * - figure
     - part-synth-1
     - part-synth-2
   * - cells
     - 28,885
     - 27,814
   * - registers
     - 6,760
     - 6,988
   * - estimated slack
     - -28 ps
     - 1 ps
   * - threshold mix (LVT, RVT, SLVT)
     - 38.2%, 58.2%, 3.6%
     - 26.6%, 72.0%, 1.4%

The partition stays at under half the planned 60,000 cells. Its placement is
part-place-3.
