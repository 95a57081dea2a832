top-signoff-2: whole sign-off of the routed top
===============================================

The run judged the final database of top-route-5 (commit ab57108 for the
layout, ECO stage of commit 953932b, RTL frozen at 4fb9bad), its GDS merged
with the partition's GDS of part-route-2, and the synthesized netlist, with
``signoff run signoff/rgr_top.toml -j 6 --record`` under the lock. It took
2 hours 40 minutes, 73 minutes of it in the DRC windows and about 40 in the
timing audits. The verdict is FAIL, with 25 checks passed.

.. code-block:: text

   SIGNOFF FAIL rgr_top (not signed off): 25 passed; failed: gatesim, crossings, ir, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Every timing item passed in every mode and corner: setup +1.6 ps at SS in
func (``u_part3/lane_req_valid[0]`` into a lane FIFO's follow copy), hold
+5.5 ps at FF, port skew 21.9 ps against 41.7, clock slew 33.9 ps. LVS, DRC
(258 rules, no marker outside the stock ones), routing (no open, no short),
placement, grid, macros, levels (the partition's own PASS), goals and the
bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1
     - top-signoff-2
   * - setup slack, func SS / TT / FF
     - -248.8 / -38.7 ps / met
     - +1.6 / +133.0 / +199.5 ps
   * - hold slack, func SS / TT / FF
     - met
     - +16.7 / +8.9 / +5.5 ps
   * - shift mode, setup / hold (SS)
     - -4.92 ns / -54.1 ps
     - +383.8 / +16.7 ps
   * - router violations, LVS shorts, untapped wells
     - 2294, 188, 2212
     - 0, 0, 0
   * - static drop, VDD / VDD_SW / VSS
     - not run
     - 6.15% / 32.5% / 29.6%
   * - total power (workload, TT)
     - not run
     - 683.4 mW, 618.5 mW of it the banks and register files
   * - cells, all levels
     - 
     - 149,882 (37,915 synthesized at the top)

The four failures:

- gatesim: the final netlist failed the ``regs`` run from every start. The
  run shifts the chains in scan mode, and the bench judged the register
  handshake, the partitions' reset and the memory's contents through the
  shift as the RTL, which ignores ``scan_en``, keeps them. The bench now
  suspends those checks while shifting and fills the memory again after
  scan (commit c27aca6); the final netlist then passes ``regs`` in the
  four-state simulator. The top's final netlist is equivalent to its RTL
  (``make equiv-top``).
- crossings: the scan inputs' setup false path in operation makes them
  asynchronous inputs into the partitions' chains. They are now listed as a
  static crossing in ``func`` and ``off``.
- electrical: six ``lp_wdata`` ports lost their buffers to repair on the
  global routes. The ECO stage now puts a buffer back on every data input
  that meets logic directly and keeps every buffer in its repairs.
- ir: open, with the figures in signoff/pending.

The fixes of the first three were judged again by partial runs on the new
final database (ECO stage of commit 91edfa3, the same slack on the stage's own
extraction, no router fault):

.. code-block:: text

   top-fix-3:  PASS  crossings    10 of 10 items passed
               PASS  electrical   19 of 19 items passed
   top-fix-5:  PASS  gatesim      24 of 24 items passed

The first gatesim re-run (top-fix-3, before the bench's last change) still
failed on the partition's own assertions, which fire while the chains shift;
the bench now turns the design's assertions off from the start of shifting to
the end of the cold reset after it. No whole top sign-off has run since.
