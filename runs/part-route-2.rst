part-route-2: the partition laid out again with its pins four tracks apart
==========================================================================

The top's router left about 700 shorts and end-of-line faults at the
partitions' M5 pins (top-route-1). The partition's abstract had 596 pins on
the south edge and 714 on the north edge, all on M5 at two tracks (0.096 um)
and 84 nm deep. The top reaches them through the partition's full M1 to M6
obstruction, so a wire to one pin had no room to pass its neighbours.

The floorplan now places every pin at least four M5 tracks (0.192 um) from
the next and makes each pin 0.288 um deep, six M4 tracks. The regions are
those of part-route-1: the links on the north edge, lane ``k`` in the
``k``-th quarter of the south edge, ``clk`` and ``rst_n`` within 10 um of the
middle of the south edge and the sequencer and scan ports elsewhere on it.
The north edge has about 730 places at four tracks between its corners, so
all 714 link pins fit there and no pin had to move to another edge. They fill it from 0.73 um to
141.08 um with a single gap of 3.65 um. The RTL, the netlist (the same
synthesis, stamp unchanged) and the outline are those of part-route-1.

Placement was judged before the later stages. Setup slack on ideal clocks is
45.5 ps, global routing ends with no overflow, and its wire length is
303,019 um against 315,424 um before. The rest of the flow ran unchanged.

.. code-block:: text

   router violations 0
   nets routed again 65
   slow  setup wns    11.6 tns       0.0  hold wns    17.5 tns       0.0
   fast  setup wns    48.5 tns       0.0  hold wns     8.2 tns       0.0
   Design area 7830 um^2 64% utilization.
   lane data pin to register, slow corner: worst 22.1 ps (lane_rsp_data[314]) over 512 pins, budget 60 ps

.. list-table::
   :header-rows: 1

   * - figure, final database
     - part-route-1
     - part-route-2
   * - pin pitch, north and south edges
     - 0.096 um
     - 0.192 um or more
   * - pin size (M5)
     - 0.024 x 0.084 um
     - 0.024 x 0.288 um
   * - worst setup slack, slow corner (extracted)
     - 17.9 ps
     - 11.6 ps
   * - worst hold slack, fast corner (extracted)
     - 7.8 ps
     - 8.2 ps
   * - router violations
     - 0
     - 0
   * - utilization
     - 63.6%
     - 64.0%
   * - lane data pin to register, slow corner
     - 27.6 ps
     - 22.1 ps
   * - SLVT share
     - 8.1%
     - 11.1%
   * - cells without fill
     - 36,465
     - 37,387
   * - wire length, vias
     - 249,916 um, 347,259
     - 239,287 um, 342,416

The worst setup path is still ``lane_rsp_valid`` into its lane's
``line_valid`` register, now 42 ps from pin to register against the 60 ps
budget. The ECO stage added 32 hold buffers and routed 65 nets again with no
violation. The pin names, their number and the die (141.912 x 89.640 um, core
139.752 x 87.480 um) are unchanged, so the top reads the new abstract without
other changes. Every pin is still inside the abstract's M5 obstruction, which
covers the whole die as before.
