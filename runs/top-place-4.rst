top-place-4: free placement, with column regions after it
=========================================================

Three placements of top-synth-2 tried to hold each group's logic in its column
with placement regions, and each failed in its own way:

- top-place-1 fenced the registers only. The placer keeps every cell that
  belongs to no region out of all regions, so the rest of the logic was packed
  into the clamp channel.
- top-place-2 also traced the grant logic and the read muxes from the bank
  pins into the fences. Repair then put each new buffer into its driver's
  region, and legalizing pulled the repeaters of the crossing wires back into
  the driver's column, so that a wire to partition 3 went east and west twice.
- top-place-3 released the members after global placement. The legalizer
  then kept every cell out of the regions, which were now empty.

This run places without regions. Each column's lower part, from the middle of
one channel between partitions to the next, becomes a region only after
global placement, and every movable cell joins the region in which it stands,
again before each legalization (``follow_columns``). The regions then keep the
floorplan's columns on record and hold legalization within them, but no cell
is pulled across the die. The crossing nets were held to M6 and M7.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - total negative slack (ps)
     - bank read path (ps)
   * - top-place-1
     - -507.3
     - -373,476
     - -273.1
   * - top-place-2
     - -1,150.6
     - -828,190
     -
   * - top-place-3
     - -850.7
     - -763,036
     -
   * - top-place-4
     - -13.0
     - -51.6
     - +64.4

The bank read path from group 0 to partition 3 now meets by 64.4 ps at the
first free placement: bank 239.8 ps, mux and its buffer 168 ps, wire and
repeaters 296 ps, and 40 ps of the partition's setup. The only failing end was
the sequencer's clamp enable ``u_power.iso_en[7]`` (-13 ps), reached from
partition 3's ``idle`` through its clamp and across the die.

Global routing on this placement ended with no overflow, but the router's
forecast found 364,517 faults, a few nets with thousands each at clusters of
repeaters near (300 to 330, 100 to 110) um. We read that as the cost of holding
those nets to M6 and M7 (top-place-5).
