# Dakar-RGR

Dakar-RGR is the remote-get responder of the compute tile: four hardened
partitions (`rgr_part`, on the switched rail `VDD_SW`) answer gets of up to 2 KB
from remote tiles out of a 128 KB local memory of 32 single-port banks, which the
top (`rgr_top`, on `VDD`) also serves to the core's local pipeline. ASAP7, 1.2 GHz.

![floorplan of the top](doc/images/rgr_top_floorplan.png)

The floorplan of the top: the four partitions along the north edge under the
12 um clamp channel, the 32 banks in four groups below them, and the M7 bands
kept for the tile network (dark stripes, 8 um every 24 um). The routed top and
partition are in doc/images.

**Status.** The partition is signed off (SIGNOFF PASS, part-signoff-3). The
top's static drop, open since top-signoff-2, has a new grid (runs/top-grid-1.rst)
and its final database (top-route-9) passes the project's own checks and
routes with no fault. The sign-off's static drop, crossings, power (top-ir-3)
and equivalence pass on it; its whole sign-off (top-signoff-5) had not
finished when this README was written, so the top is not yet signed off. The
RTL is frozen at commit 4fb9bad.

| target | limit | measured | run |
|---|---|---|---|
| first flit after request | 16 cycles | 13 (15 at two lanes) | bench, latency run |
| local read | 4 cycles | 3 | bench, local run |
| get efficiency, 4 lanes | 0.90 | 0.970 (32.99 cycles a 2 KB get) | part-signoff-3, goals |
| partition setup / hold, SS..FF | 0 ps | +9.8 / +7.8 ps | part-signoff-3 |
| partition outline, utilization | 12,800 um2, 64% | 12,721 um2, 64.0% | part-signoff-3 |
| partition static drop | 0.6% | 0.38% VDD, 0.25% VSS (estimate) | part-signoff-3 |
| partition power at the workload | | 35.8 mW (estimate) | part-signoff-3 |
| top setup / hold, own extraction | 0 ps | +21.8 / +5.4 ps | top-route-9 |
| top static drop | 1.8% | 1.74% VDD, 1.66% VDD_SW, 1.59% VSS (estimate) | top-ir-3 |
| both levels' drop added | 2.4% | 2.04% VDD_SW, 1.84% VSS (estimate) | part-signoff-3, top-ir-3 |
| top power at the workload | | 339.7 mW (estimate) | top-ir-3 |
| top outline | 201,000 um2, 1.98 to 2.02 | 200,953 um2, 2.00 | top-route-9 |
| top router faults | 0 | 0 | top-route-9 |
| top sign-off | SIGNOFF PASS | not finished | top-signoff-5 |
| SLVT share | 25% | 11.1% partition, 19.9% top | part-route-2, top-route-9 |
| flat timing, both levels, setup / hold | 0 ps | +7.1 / +5.4 ps | make checks on top-route-9 |

Figures come from the runs named: the partition's layout at commit a89676b
(part-route-2) and its sign-off at ce72de1; the top's layout and sign-off at
9147bc0 (top-route-9, top-ir-3). runs/runs.csv holds every run and runs/*.rst the records. Timing
and power figures that touch the banks and register files rest on their
typical-only views and are estimates.

Sizes: partition die 141.9 x 89.6 um (core 139.8 x 87.5 um, 64.0% utilized);
top die and core 634.0 x 317.0 um (200,953 um2, width over height 2.0, 54%
utilized with macros).

## Power grid

The top's first grid (one 1.6 um strap of each net every 48 um on M8 and M9)
and the kit's memory views, whose power tables the sign-off counted on top of
the specification's 4.0 and 1.5 mW a macro, put 32.5% of drop on ``VDD_SW``.
The sign-off now reads the memory views without their power groups, and the
top has a bump mesh of 1 um M9 and 2 um M8 straps with supply pairs on M7 from
each partition's middle. doc/spec.rst (IR drop, Power grid) has the plan and
the expected drop, runs/top-grid-1.rst the steps.

## Open

- The top's whole sign-off on top-route-9 (top-signoff-5, at commit 47dd96e)
  was running when this README was written: lock, size, structure, design,
  equiv, rtl, bench, coverage, mutants, gatesim, placement, crossings and power
  had passed; timing, DRC, LVS, routing, grid, ir and the rest had not
  reported. top-signoff-2 is the last whole top run that finished; its timing,
  DRC and LVS passed on the earlier grid. So the top is not signed off.
- CI runs the bench with coverage and mutants on both levels (`make ci`, 9
  minutes 10 seconds from a fresh clone at commit 62f5799). The full-size
  flow, early sign-off, routed layout checks and equivalence of both levels
  are in `make ci-full`, which has not been seen to pass from a clean checkout
  and is not yet what CI runs.
- Mutants that survive: the partition's lane data clock-gate enables, the
  reorder read enable, the credit-loss term of the pick and the pick's
  `pick_src` load; at the top, the reorder write clock and the pick read
  timing. Each was argued unobservable at the ports, without a test that
  kills it or a proof of equivalence, and stays a miss.
- The hand-off views (`make handoff`) and release 1.0 are not yet made.

## Use

- `make ci`: the landing check, the bench with its coverage and mutants on
  both levels through the sign-off command. `make ci-full`: the full-size flow
  through routing, early sign-off, layout checks, floorplan checks and
  equivalence.
- `make bench`, `make bench-lanes2`, `make bench-random-start`: the bench in the
  simulator.
- `make part-final`, `make top-final`, `make top-gds`: the layout stages;
  `make views top-views`: the partition's and the top's abstract and timing
  views; `make signoff`: both levels to GDS, the whole sign-off of each and the
  project's own checks (`make checks`: floorplan, chains, clamps, SLVT, scan
  shift, power-off simulation, flat timing, bump feed list, lane count);
  `make equiv-part`, `make equiv-top`: equivalence of the final netlists;
  `make model`: the protocol models, outside CI. They need Debian's rumur
  (`apt-get install rumur`); without it the target stops and says so.

The project needs the installed `signoff` command, whose report is the
sign-off; tools/README.rst names the tools that run each step. Port skew at the
port registers is judged by that command's clocks check, so no own script
repeats it. Documents: doc/spec.rst, doc/interface.rst, doc/integration.rst,
doc/design_review.rst, doc/models.rst.
