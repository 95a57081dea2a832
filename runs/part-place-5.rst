part-place-5: a denser M5 grid for the partition's drop budget
==============================================================

The partition may drop 0.6% of the supply in its own grid. We estimated the
static drop of part-place-4 at the typical corner with the default activity of
the timer and each register file counted at 1.5 mW, fed at the M6 supply pins:
56 mW in all. The platform's grid, with M5 straps every 5.4 um, dropped 1.24%
on VDD and 1.18% on VSS, about twice the budget.

The rails on M1 and M2 meet the M5 straps through one stack of vias at each
crossing, and the worst drops sat at rail ends near the macros, between two
straps. More straps give more stacks in parallel. At 2.7 um the estimate fell
to 0.59% and 0.77%, and at 1.8 um to 0.45% and 0.54%, which keeps a margin for
the real workload. The M6 straps stay at 5.4 um. The netlist is that of
part-synth-2.

.. code-block:: text

   worst slack max 51.3
   tns max 0.0
   worst slack min -9.9
   Design area 7433 um^2 63% utilization.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M5              332362         62724           18.87%             0 /  0 /  0
   Total          1641333        399469           24.34%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-4 (M5 at 5.4 um)
     - part-place-5 (M5 at 1.8 um)
   * - estimated static drop, VDD
     - 1.24%
     - 0.45%
   * - estimated static drop, VSS
     - 1.18%
     - 0.54%
   * - M5 routing resource
     - 403,669
     - 332,362
   * - M5 use at global route
     - 18.5%
     - 18.9%
   * - global route overflow
     - 0
     - 0
   * - worst setup slack, ideal clocks
     - 44.5 ps
     - 51.3 ps
   * - utilization
     - 63.5%
     - 63.5%

The drop figures are estimates: the activity is the timer's default, not the
workload's, and the resistances are those of the platform's wire settings. The
sign-off measures the drop at the workload's power. The floorplan, chain,
scan shift, SLVT and equivalence checks pass on this placement as on
part-place-4, and the early sign-off check gives SIGNOFF PARTIAL with lock,
taps, constraints, exceptions and SDC passed.
