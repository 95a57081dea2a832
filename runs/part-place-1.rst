part-place-1: first floorplan and placement
===========================================

The core was sized for 64% utilization after placement from the synthesized
area of part-synth-1, counting the scan twins exactly and allowing 10% for
repair and 1% for taps. Placement used the functional constraints at the slow
corner with ideal clocks, 5% OCV, 10% on the register files and 25 ps of setup
uncertainty.

.. code-block:: text

   cells 4194.8 um2, scan growth 492.8 um2 (6760 flops), macros 2528.1 um2
   core 139.104 x 86.940 um (322 rows of 2576 sites), die 141.264 x 89.100 um
   worst slack max 18.2
   worst slack min -8.2
   Design area 7437 um^2 61% utilization.

Repair grew the scan netlist's area by only 3.0% and the taps took 1.7%, so the
core came out too large: the floorplan check read 61.5% against 62 to 66%. The
growth allowance is now 3% for repair and 2% for taps (part-place-2). The check
also found no routing layer setting, and placement had judged congestion on
every layer: the signal layers are now held to M2 to M6.

The worst path met by 18.2 ps (lane_rsp_valid into ``tag_head``). Scan swap and
stitching gave eight chains of 845 flops. The early sign-off check was not run
on this placement.
