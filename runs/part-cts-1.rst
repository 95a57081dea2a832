part-cts-1: clock tree and hold repair without the lane data buffers
====================================================================

The first clock tree on the partition (left uncommitted before this run) put
2,933 hold buffers into the design, most of them on ``lane_rsp_data``. With a
minimum input delay of 0, the pins looked as if the bank's data could arrive
at the clock edge, so hold repair added about 25 ps at the fast corner to each
of the 512 paths. At the slow corner those buffers came to about 100 ps on the
bank read path, which the top's flat timing missed by about -110 ps (bank
``g_bank[7]`` into ``u_part0/g_lane[3]``). That database ended at 66.3%
utilization, over the check's 66%.

The earliest lane data is the bank's clock to output, 218 ps typical less the
10% derate of its typical-only view (196 ps), plus two mux levels at the fast
corner. The functional and shift constraints now give ``lane_rsp_data`` a
minimum of 210 ps and ``lane_rsp_valid``, which leaves a register in the
group, 25 ps (SDFHx1 clock to output at the fast corner less 5%). The SDFHx4
swap of the lane registers, which only served the hold window, is gone, and
every port now gets a buffer at placement. The core is sized for the final
database: repair and port buffers add 4.5% at placement and the tree, hold
repair and the repairs after routing 5% more (``tree_growth``).

.. code-block:: text

   core 139.752 x 87.480 um (324 rows of 2588 sites), die 141.912 x 89.640 um
   utilization 55.1% now, 61.8% expected after placement, 63.9% at the end
   slow  setup wns    17.9 tns       0.0  hold wns     5.3 tns       0.0
   fast  setup wns    54.4 tns       0.0  hold wns     5.3 tns       0.0
   Design area 7727 um^2 63% utilization.
   lane data pin to register, slow corner: worst 19.0 ps (lane_rsp_data[163]) over 512 pins, budget 60 ps

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repairs
     - before
     - part-cts-1
   * - core
     - 136.8 x 85.9 um
     - 139.8 x 87.5 um
   * - hold buffers
     - 2,933
     - 1,398
   * - worst setup slack, slow corner
     - 0.0 ps
     - 17.9 ps
   * - worst hold slack, fast corner
     - -12.7 ps
     - 5.3 ps
   * - utilization
     - 65.7%
     - 63.2%
   * - SLVT share
     - 11.0%
     - 8.1%

The tree uses SLVT buffers with ``-max_skew 20``. Latency runs from 86 to
182 ps at the slow corner. The spread comes from the gated branches (lane
data, flit and reorder clock gates) and the register files' clock buffers,
which the builder balances coarsely. The slack figures are the stage's own,
on placement estimates with both corners loaded in one session.
