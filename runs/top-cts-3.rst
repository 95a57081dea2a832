top-cts-3: the top's clock tree with cells free of the column regions
====================================================================

The clock tree stage builds clk and rclk on LVT buffers, reads the constraints
again with the tree built, and repairs setup and hold at the slow and fast
corners. The placement under it is top-place-6, against the partition views
written from the routed partition.

Two trees came first and failed the same way. With a buffer on each bank's
clock pin (top-cts-1), and with the banks left on the clock net (top-cts-2),
the tree's leaf buffers ended up to 200 um away from their sinks, in the north
channel. A bank's clock net was then 41 fF of wire driven from (13, 306) um to
a pin at (45, 99) um, with 600 to 800 ps of slew. The cause is the column
regions: the tree builder and the repairs legalize their new cells as they go,
and a cell of no group is kept out of every region. Every cell now leaves its
group before such a step, and the groups are drawn again from the cells'
places before each detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-1
     - top-cts-2
     - top-cts-3
   * - clk latency (ps)
     - 302 to 1127
     - 304 to 1093
     - 302 to 463
   * - clk skew, tree builder (ps)
     - 446
     - 394
     - 161
   * - setup slow, WNS (ps)
     - -423.6
     - -367.4
     - -211.9
   * - setup fast, WNS (ps)
     - -163.7
     - -133.6
     - +84.9
   * - hold slow / fast, WNS (ps)
     - -100.3 / -217.0
     - -91.4 / -268.1
     - +15.1 / +6.4
   * - SLVT share
     -
     -
     - 22.6%

.. code-block:: text

   [INFO CTS-0901]  Latency 302.2 - 462.8 ps, skew 160.6 ps, largest slew at a register 37.3 ps, wire 13890 um
   slow  setup wns  -211.9 tns -140587.6  hold wns    15.1 tns       0.0
   fast  setup wns    84.9 tns       0.0  hold wns     6.4 tns       0.0

The banks and the partitions share the tree builder's macro tree. The
partitions' clock pins arrive at about 290 ps, and the builder allows for the
125 to 160 ps inside them that their views give, but the banks arrive at up to
484 ps. The bank read path of the design review (group 0 to partition 3) then
starts about 190 ps late against its capture, which is most of its -183.0 ps.

.. code-block:: text

   g_group[0].u_group.g_bank[6].u_bank.u_macro/clk        481.3
   .../rd_out[109]                                         721.1   bank 239.8
   remap70730/Y (OR3x1, second mux level)                  888.5   mux and 2 buffers 167.4
   u_part3/lane_rsp_data[109]                             1383.8   17 repeaters 495.3
   u_part3/clk                                            1121.6
   slack                                                  -183.0

Not checked here: the shift and off modes (the stage times func), and slack on
routed wires.
