top-synth-2: top synthesis with the partition's timing view
===========================================================

The top was synthesized at the slow corner with the partition as a black box
timed by its first slow view, and the functional constraints of the top.
Registers keep their names and polarity, as for the partition.

.. code-block:: text

   Note: [FLOW-040] 32611 cells, 5266 of them registers, area 77723.0; the clock of
   833 ps is met with 5 ps to spare, by an estimate of the layout
   L      5915  18.2%
   R     26296  80.7%
   SL      364   1.1%

We count 32,611 cells against the plan's 35,000, before hold buffers. The area
includes the 32 banks (44,943 um²) and the four partitions by their views. The
estimate's latest path runs inside the lane queues, from a FIFO's
``follow_select`` register to the head order register ``first``, and it comes
back at placement (top-place-5).

The make rule of this stage failed at first because the design's file list
lacked the two lane queue modules. The run was made by hand with the same
command and the two files added; the list has since been completed.
