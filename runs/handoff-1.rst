handoff-1: the hand-off views of both levels read back
======================================================

We collected the views of part-route-2 and top-route-9 with ``make
handoff-files`` and read each one back with ``make handoff-readback`` (four
threads a session, three sessions side by side, under a minute in all, beside
a running sign-off). Each session starts empty and reads only the files in
``build/handoff``. ``make handoff-selftest`` then fed each reader one bad
input, and each failed as it should: a timing model with the pin ``drain``
renamed (``READBACK FAIL ... only in the model: drain_renamed``), the
partition's GDS checked for four placed partitions, and a power intent naming
``u_part9`` (``UPF FAIL ... not in the design: element u_part9 of PD_PART``).

Abstracts and timing models
---------------------------

.. list-table::
   :header-rows: 1

   * - level
     - abstract
     - signal pins, abstract and model
     - model area
     - arc sets
   * - ``rgr_part``
     - 141.912 x 89.640 um
     - 1,310 and 1,310
     - 7,696.9 um2
     - 2,440
   * - ``rgr_top``
     - 633.960 x 316.980 um
     - 4,102 and 4,102
     - 85,919.8 um2
     - 7,358

The three corners' models of a level have the same pins and arcs. The model's
area is the cells' area, not the outline's.

Timing
------

Slack in ps from the hand-off's netlists, parasitics and resolved constraints.
The top is timed with the partition's models and again flat with both
netlists. All figures rest on the typical-only memory views and are estimates.

.. list-table::
   :header-rows: 1

   * - session
     - slow setup
     - fast hold
   * - partition alone, ``func``
     - +11.6
     - +8.2
   * - partition alone, ``shift``
     - +5,644.0
     - +8.2
   * - top with the partition's models, ``func`` / ``off`` / ``shift``
     - +10.0 / +30.2 / +161.5
     - +0.4 / +0.4 / +0.4
   * - top flat, ``func`` / ``off`` / ``shift``
     - +10.0 / +23.3 / +161.5
     - +0.4 / +0.4 / +0.4

The top's fast hold differs from the flat timing of the project's own
constraint files (+5.4 ps, ``make check-flat-timing`` on the same layouts).
The worst path in every mode is ``scan_in[34]`` into a group register's scan
input. The resolved constraints tie each port's budget to one register's clock
pin, chosen at the slow corner in the top-level view (266.2 ps of clock
latency at the fast corner); the project's files choose again at each corner
and view. The flat ``func`` setup differs for the same reason (+10.0 ps here,
+7.1 ps from the project's files, whose flat view takes a reference register
inside a partition). No check failed.

GDS and power intent
--------------------

.. code-block:: text

   READBACK rgr_part: 141.912 x 89.640 um, 34 layers, 228 kinds of cell placed in it, fakeregfile_128x64 placed 9, shapes on 0 layers
   READBACK rgr_top: 633.960 x 316.980 um, 45 layers, 251 kinds of cell placed in it, rgr_part placed 4, shapes on 34 layers, fakeram_256x128 placed 32, shapes on 0 layers
   upf_rgr_part: 1 domains: PD_PART (.); isolation:
   upf_rgr_top: 2 domains: PD_TOP (.), PD_PART (u_part0 u_part1 u_part2 u_part3); isolation: ISO_PART on iso_en clamp 0

Both outlines match the abstracts. The partitions' layouts are merged into the
top's GDS. The kit's memories have no layout, so their cells are empty in both.

Not checked
-----------

- The supply sets and power states of the UPF: the layout tool runs the file
  but keeps only the domains and isolation strategies.
- The GDS against the netlist: that is the sign-off's LVS.
- The SPEF corners: the kit has one set of extraction rules, so the three
  files of a level are one extraction.

Again on top-route-10
---------------------

``make handoff-files handoff-readback handoff-selftest`` ran again once the
hold stage had made top-route-10. The partition's views are unchanged. The
top's abstract has the same outline and pins, and its model's area is
85,883.2 um2. The self-test failed each reader on its bad input again.

.. list-table::
   :header-rows: 1

   * - top, ``func`` / ``off`` / ``shift``
     - slow setup
     - fast hold
   * - with the partition's models
     - +10.0 / +30.2 / +161.5
     - +6.4 / +6.4 / +6.4
   * - flat
     - +10.0 / +23.3 / +161.5
     - +6.4 / +6.4 / +6.4
