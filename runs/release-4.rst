release-4: release 1.1 at commit 73ee5c1
========================================

We cloned commit 73ee5c1 (tag release-1.1) into an empty folder with an empty
build folder and ran ``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release``,
then ``make handoff`` and ``make handoff-selftest`` in the same folder. Make
built both levels from the frozen RTL to GDS, ran release 1.1's reset ECO stage
on the top's final database, signed off the partition (part-signoff-9) and the
ECO'd top (top-eco-signoff-2) with the release bars, and then ran the project's
checks on the ECO'd top. The sign-off and checks took 187 minutes (12:08 to
15:16), the hand-off with its read-back and self-test 132 seconds more. CI
(ci-8) and the partial run top-slack-1 ran on the same machine during the
first 117 minutes. The clone stood beside the locked limits, so the lock check
compared them at both levels (2 of 2 items each), which the clean checkouts of
release-2 and release-3 could not.

The final DEFs are byte for byte those of the working build: part-route-2's
(SHA-256 44699ad6bc9b0a05...), top-route-10's (320d6744ba46c214...) and the
ECO stage's (7f1e1660b8d88f4b...). The record check therefore compared every
figure with the rows that top-eco-signoff-1 and part-signoff-8 wrote, and each
matched.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rgr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 495 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rgr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both levels of release 1.1 are signed off with the release bars. ``antenna``
is not applicable since the kit has no antenna rules, ``rebuilt`` since no
rebuilt view is listed, and ``faults`` since no fault is listed; the
partition's ``frozen`` and ``levels`` have nothing to judge at a level that
holds no ECO and no partition.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - figure (frozen check, top-eco-signoff-2)
     - value
     - goal
   * - cells added
     - 23
     - at most 60
   * - cells removed
     - 1 (``_046381_``, the register port's take gate, listed under ``except``)
     - recorded
   * - cells resized, cells moved
     - 0, 0
     - moved: 0
   * - nets routed again
     - 50 (the stage itself took up the wires of 42)
     - at most 300
   * - ports, pins, pin order, outline, clock tree, placement
     - 0 changes each
     - kept

doc/images/rgr_top_eco.png shows the 23 new cells and their wires on the
routed top: the five SLVT port gates, the four credit gates, the register
port's new gates and the ten repeaters of the reset branch (*Dakar-RGR
specification*, Release 1.1: reset and credit ECO).

Slack before and after
----------------------

Worst slack in ps over all endpoints of the top, read by the sign-off's timing
check with the partition's views. *Before* is release 1.0.1's configuration on
top-route-10's final database (top-slack-1: ``signoff run signoff/rgr_top.toml
--only slack`` in the working build, whose databases are byte for byte those of
the release run); *after* is top-eco-signoff-2.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - SS
     - +41.9
     - +40.3
     - +19.2
     - +19.2
   * - func
     - TT
     - +179.2
     - +179.2
     - +12.3
     - +12.3
   * - func
     - FF
     - +225.9
     - +225.9
     - +6.2
     - +6.2
   * - off
     - SS
     - +41.9
     - +40.3
     - +19.2
     - +19.2
   * - off
     - TT
     - +179.2
     - +179.2
     - +12.3
     - +12.3
   * - off
     - FF
     - +225.9
     - +225.9
     - +6.2
     - +6.2
   * - shift
     - SS
     - +170.4
     - +170.3
     - +19.2
     - +19.2
   * - shift
     - TT
     - +373.3
     - +373.2
     - +12.3
     - +12.3
   * - shift
     - FF
     - +483.1
     - +483.1
     - +6.2
     - +6.2

The worst setup end moved: before it was an entry-order bit of the request FIFOs in group
1 (+41.9 ps); after, it is the reset from the synchronizer's last stage
``u_rst_sync.stage[1]`` to the local port's write data registers
(``u_local.g_slot[2].wdata_q[78]``), which lost 8.8 ps (+49.1 to +40.3 ps in
func at SS). The path runs through the reset tree's root net, which the
ECO's reset branch now also loads with its first repeater; the path was not
compared gate by gate. The worst hold ends are the same before and after: scan inputs of group 0's
response registers, from a request FIFO target register at SS (+19.2 ps) and from
``scan_in[35]`` at FF (+6.2 ps). The ports' worst setup after the ECO is
+50.6 ps at ``req2_ready`` (top-eco-signoff-1, the same database).

Static drop, estimates (typical-only memory views)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - net
     - ECO'd top (top-eco-signoff-2)
     - partition (part-signoff-9)
     - both levels added
     - limit
   * - ``VDD``
     - 1.74% (12.2 mV)
     - 0.38%
     -
     - 1.8% top, 0.6% partition
   * - ``VDD_SW``
     - 1.66% (11.6 mV)
     -
     - 2.04%
     - 1.8% top, 2.4% added
   * - ``VSS``
     - 1.59% (11.1 mV)
     - 0.25%
     - 1.84%
     - 1.8% top, 2.4% added

These equal release 1.0.1's (release-2): the ECO's 23 cells change no
figure at the shown precision. Power at the workload, an estimate for the same
reason, is 339.7 mW at the top with the four partitions' 35.8 mW each.

Other figures of the two runs
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rgr_part (part-signoff-9)
     - rgr_top_eco (top-eco-signoff-2)
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - lines and branches covered
     - 100%, 99.1%
     - 99.7%, 99.2%
   * - first flit, local read, get efficiency
     -
     - 13 cycles, 3 cycles, 0.970
   * - wire length, router violations
     -
     - 1,682,027 um, 0
   * - die, utilization
     - 12,721 um2, 64.0%
     - 200,953 um2 (633.96 x 316.98 um), 53.7%
   * - clock latency, skew, port skew, clock slew
     -
     - 454.0 ps, 29.1 ps, 18.2 ps, 26.5 ps

The partition's survivors are 8, 10, 28, 109 and 111, the top's is 17, as in
release-2; ``make check-mutants`` answers each (*Dakar-RGR specification*,
Mutant survivors). It was not run in this folder.

.. list-table:: The project's checks in the same run
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass
   * - chains, scan shift
     - pass: 41 chains at the top, longest 959, 9,846 bits compared
   * - clamps
     - 2,552 cells on 4 partitions, 0 misses
   * - SLVT share
     - 10.9% partition, 19.9% top (18,869 of 94,917 cells), 14.6% block
   * - power-off simulation on the final netlists
     - POWER PASS: 48 gets, 2,128 local reads; 5 gets in flight on each
       partition at the power-down write
   * - flat timing, func, setup / hold
     - +4.1 ps (slow) / +8.2 ps (fast)
   * - flat timing, off mode
     - judged on the top with the partitions' views: +30.2 ps; flat reads
       -12.8 ps inside each partition's credit counter, where the partitions'
       rail is down (tools/README.rst, Flat timing)
   * - bump feed list, lane count
     - pass

Hand-off
--------

``make handoff`` collected and read back every view of the partition and of
the ECO'd top, and ``make handoff-selftest`` ended "every reader failed on its
bad input". The partition's files have release-2's sizes to the byte. The
top's read back as:

.. code-block:: text

   READBACK rgr_top: 633.960 x 316.980 um, 45 layers, 252 kinds of cell placed in it,
     rgr_part placed 4, shapes on 34 layers, fakeram_256x128 placed 32, shapes on 0 layers
   rgr_top rgr_top_slow.lib: abstract 633.960 x 316.980 um, 4102 signal pins;
     model area 85887.0 um2, 4102 pins, 7358 arc sets
   top func  setup 7.0 hold 20.4 (slow)      top func  setup 204.1 hold 6.4 (fast)
   top off   setup 30.2 hold 20.4 (slow)     top off   setup 226.1 hold 6.4 (fast)
   top shift setup 161.4 hold 20.4 (slow)    top shift setup 478.7 hold 6.4 (fast)
   2 domains: PD_TOP (.), PD_PART (u_part0 u_part1 u_part2 u_part3); isolation: ISO_PART on iso_en clamp 0

with the partition's timing models. Timed flat, the read-back shows off mode at
-12.8 ps at the slow corner, the figure that the flat timing check shows and
does not judge. The top's GDS is 387,288,924 bytes, its netlist 111,875,086,
its SPEF 200,786,557 at each corner.

Bench
-----

The release's sign-off bench is the patched bench on the patched RTL. Each new
case was seen to fail on release 1.0.1's final netlist and to pass on the
ECO's in eco-bench-1; that run was not repeated here.
