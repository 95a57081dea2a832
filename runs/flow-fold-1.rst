flow-fold-1: the layout scripts folded, the layouts unchanged
=============================================================

The partition's and the top's route, ECO and hold stages repeated the same
blocks (the cells' masters and places before an edit, the rerouting of every
net on a changed cell, fill and the threshold report), and both levels had
their own copy of the chain stitching. They now stand once in
``flow/common/layout.tcl`` and ``flow/common/scan_chain.tcl``. The partition's
chains take the top's end rule, which also matches the escaped names that the
database holds. The rule moves a chain's last member when it is the first
stage of a synchronizer, which no partition chain ends on.

We rebuilt both levels from synthesis to GDS in an empty build folder at
commit 2104132 and compared every stage's DEF with the working build's
(part-route-2 and top-route-10, made with the scripts before the change).
Commit 9784469 then folded the detailed route passes and the slack report at
each corner, and the layout stages of both levels were run again in the same
folder with the same outcome.

.. list-table::
   :header-rows: 1

   * - output
     - result
   * - DEF of each stage, partition (floorplan to final)
     - byte for byte the same
   * - DEF of each stage, top (floorplan to final)
     - byte for byte the same
   * - partition abstract, slow and fast timing views, chain order
     - byte for byte the same
   * - top final netlist
     - byte for byte the same
   * - GDS of both levels
     - same records, apart from the creation dates in the library and
       structure headers

The first rebuild took 16 minutes and the second 11. The sign-off was not run on it, since its
inputs are the same files as part-signoff-4's and top-signoff-7's.
