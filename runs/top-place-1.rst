top-place-1: first placement and the bank read path
===================================================

This is the first placement of top-synth-2 on the floorplan of the partition's
first abstract (138 x 88 um), a 631 x 315 um die. The groups' registers were
fenced into their columns by name, the local port registers into the south
band, and the request FIFOs into the lane band under each partition. All other
logic was free. Timing is at the slow corner with ideal clocks, 5% OCV, 10% on
the banks and 25 ps of setup uncertainty, with the scan chains stitched.

The placer treated every region as a fence, also for the cells outside it. The
unfenced logic, the read muxes among it, was packed into the clamp channel and
the narrow margins beside the partitions, which are the only places outside a
region.

.. code-block:: text

   worst slack max -507.32
   tns max -373475.61
   (171.0, 215.5) (173.3, 217.7) um: 1949% of what can be filled

The bank read path of the design review runs from a bank of group 0 through the
eight-way mux to partition 3's lane 0. Its mux sat at (7, 237) um, in the west
margin, and the wire ran 1,000 um there and back:

.. code-block:: text

   g_group[0].u_group.g_bank[7].u_bank.u_macro/rd_out[16]    239.8   239.8
   ...  _45301_/Y (AO332x1)                                    49.4   628.8
   ...  u_part3/lane_rsp_data[16]                               1.9  1054.0
   library setup time                                        -27.4   780.9
   slack (VIOLATED)                                                 -273.1

The fault is in the placement, not in the path: top-place-4 places the same
netlist without fences and meets this path. The regions were then reworked
(top-place-4).
