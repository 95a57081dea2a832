top-route-4 and top-route-5: the top routed without faults
==========================================================

Both runs take the same netlist as top-route-3 (RTL at commit 4fb9bad) with
the power grid fixes of commits afe4150 and 6708f96 (no VDD via under the
joined VDD_SW strap, straps cut back to the die edge, core M5 straps 1 um
short of the partitions' pin edges) and the partition's tap cell at the top.

top-route-4 (commit ab57108) cuts the rows where each bank pair's pin channel
crosses the gap between the two bank rows. The router's forecast dropped its
"crowded" warning, and detailed routing ended with 46 faults, all
end-of-line faults on M4 at the west die edge, where the register and scan
ports end 0.4 um in and the first pair of M5 straps stood at 0.3 and 0.49 um
with their vias beside the ports. One path failed on the global routes after
repair, a bank of group 2 into its read register (-33.9 ps), since the
register was placed 185 um from the bank, toward the partition it feeds.

top-route-5 (commit fcc1979) starts the M5 straps half a pitch (2.7 um) from
the west edge. Detailed routing closed with no fault.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3
     - top-route-4
     - top-route-5
   * - placement, worst setup (ideal clocks)
     - +42.7 ps
     - +35.9 ps
     - +43.7 ps
   * - clock tree, slow setup / hold, fast hold
     - +10.2 / +17.8 / +6.4 ps
     - +23.4 / +12.9 / +7.1 ps
     - +17.1 / +16.5 / +5.7 ps
   * - after repair on global routes, slow setup
     - -7.5 ps
     - -33.9 ps
     - -1.9 ps
   * - SLVT share
     - 19.2%
     - 21.8%
     - 18.2%
   * - router faults
     - 2582
     - 46
     - 0
   * - extracted, slow setup / slow hold / fast hold
     - not extracted
     - not extracted
     - -12.9 / +9.9 / +2.8 ps

The one failing end of top-route-5 on its own extraction is a head order
register of group 0, ``g_order_row[0].g_order_col[2].g_pair.first``, from
the follow copy of partition 2's FIFO. Clock latency after the tree runs from
290 ps at the partitions' clock pins to 491 ps at the group read registers.

The first ECO stage on this database buffered 121 long wires again (126
buffers), put them into the pin channels of group 2 and left 47 router faults,
mostly M6 shorts at (390 to 403, 111 to 116) um, so its database could not be
extracted. The ECO stage now repairs only slew and load with the timing.
