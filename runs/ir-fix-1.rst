ir-fix-1: a VDD strap on M7 in every bank channel, tried on a copy
===================================================================

top-signoff-10 failed the top's static drop on ``VDD`` (1.893% against 1.8%)
at one row end in the 12 um channel between banks 0 and 1 of group 2, where
M7 carries a ``VSS`` strap (29 um past the bump column) and no ``VDD`` strap.
We tried one more ``VDD`` strap on M7, 33 um past each bump column, which
puts one in that channel and in each channel on the same line. It lies outside
the reserved bands, 1 um clear of them as the other straps are. The change,
made in a scratch copy of commit 8fbe61a and not committed:

.. code-block:: text

   -foreach net {VSS VDD VSS VDD} centre {5 19 29 43} {
   +foreach net {VSS VDD VSS VDD VDD} centre {5 19 29 33 43} {

The top was laid out again from its floorplan with the partition of
release-5, and ``signoff run signoff/rgr_top.toml --only ir`` judged it:

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-10
     - with the strap
   * - ``VDD`` drop
     - 1.893% (13.3 mV) at ``load_slew92508``, fails
     - 1.496% (10.5 mV) at ``clkbuf_11_18__f_clk`` (393.7, 170.4 um), passes
   * - ``VSS`` drop
     - 1.749% (12.2 mV)
     - 1.544% (10.8 mV), without the partitions' current
   * - setup / hold, the layout's own reports
     - +11.2 / +8.4 ps
     - +16.9 / +8.0 ps
   * - router violations, all stages
     - 0
     - 0
   * - M7 tracks free of wires and straps
     - 39.6%
     - 40.8%

The ``VDD`` figure is the one that failed, and it draws only the top's own
cells. The run left the partitions' current out (``VDD_SW`` read 0%, since the
partial run had no power check of its own to count them), so its ``VSS`` figure
is low and was not judged. The whole sign-off of a layout with this strap was
not run. It is the change we would lay out next, with a whole run of the top.

The change was committed as 754341d and the top signed off with it in
release-6 (top-signoff-11: VDD 1.50%, VDD_SW 1.66%, VSS 1.61%).
