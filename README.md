# Dakar-RGR

Dakar-RGR is the remote-get responder of the compute tile: four hardened
partitions (`rgr_part`, on the switched rail `VDD_SW`) answer gets of up to 2 KB
from remote tiles out of a 128 KB local memory of 32 single-port banks, which the
top (`rgr_top`, on `VDD`) also serves to the core's local pipeline. ASAP7, 1.2 GHz.

![routed top](doc/images/rgr_top.png)

![routed partition](doc/images/rgr_part.png)

**Status.** The partition is signed off (SIGNOFF PASS, part-signoff-2). The top
is routed with no fault and meets timing in every mode and corner, but is not
signed off: its last whole sign-off (top-signoff-2) failed four checks. Three of
them (gatesim, crossings, electrical) were mended afterwards and passed in
partial runs on the new final database (top-fix-3, top-fix-5); the static IR
drop is open (see below). The RTL is frozen at commit 4fb9bad.

| target | limit | measured | run |
|---|---|---|---|
| first flit after request | 16 cycles | 13 (15 at two lanes) | bench, latency run |
| local read | 4 cycles | 3 | bench, local run |
| get efficiency, 4 lanes | 0.90 | 0.970 (32.99 cycles a 2 KB get) | top-signoff-2, goals |
| partition setup / hold, SS..FF | 0 ps | +9.8 / +7.8 ps | part-signoff-2 |
| partition utilization | 64% | 64.0% | part-signoff-2 |
| partition static IR drop | 0.6% | 0.38% (estimate: typical-only SRAM views) | part-signoff-2 |
| top setup / hold, every mode, SS..FF | 0 ps | +1.6 / +5.5 ps | top-signoff-2 |
| top port skew, clock slew | 41.7 ps, 60 ps | 21.9 ps, 33.9 ps | top-signoff-2 |
| router violations, DRC, LVS (both levels) | 0 | 0, pass, pass | part-signoff-2, top-signoff-2 |
| SLVT share | 25% | 11.1% partition, 18.2% top | part-route-2, top-route-5 |
| top static IR drop | 1.8% | **6.15% VDD, 32.5% VDD_SW, 29.6% VSS (open)** | top-signoff-2 |
| top sign-off | SIGNOFF PASS | FAIL (gatesim, crossings, electrical, ir) | top-signoff-2 |

Figures come from the runs named, at commit 953932b for the top's layout in
top-signoff-2 (91edfa3 for the final database of the partial runs) and a89676b
for the partition's; runs/runs.csv holds every run and runs/*.rst the
records. Timing figures that touch the banks rest on their typical-only views
and are estimates.

Sizes: partition die 141.9 x 89.6 um (core 139.8 x 87.5 um, 12,226 um2, 64.0%
utilized); top die and core 634.0 x 317.0 um (200,953 um2, 53.5% utilized with
macros); 149,882 cells over all levels.

## Open

- Top static IR drop, all three nets (signoff/pending). The cause is not yet
  found; the VDD figure sits in the north clamp channel, the VDD_SW and VSS
  figures at the partitions.
- top-signoff-2's three other failures were mended after the run (bench, the
  crossing list, the ECO stage's port buffers) and judged by partial runs
  (runs/top-signoff-2.rst); no whole top sign-off has been run since.
- `make ci-full` (the full-size flow from a clean checkout) has not been seen
  to pass end to end; `make ci` has.
- The protocol models need Debian's rumur, which no project file installs.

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
  shift, power-off simulation, flat timing); `make eqcheck-part`,
  `make eqcheck-top`: equivalence of the final netlists; `make model`: the
  protocol models (outside CI).

The project needs the installed `signoff` command, whose report is the
sign-off; tools/README.rst names the tools that run each step. Port skew at the
port registers is judged by that command's clocks check, so no own script
repeats it. Documents: doc/spec.rst, doc/interface.rst, doc/integration.rst,
doc/design_review.rst, doc/models.rst.
