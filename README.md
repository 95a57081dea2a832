# Dakar-RGR

Dakar-RGR is the remote-get responder of the compute tile: four hardened
partitions (`rgr_part`, on the switched rail `VDD_SW`) answer gets of up to 2 KB
from remote tiles out of a 128 KB local memory of 32 single-port banks, which the
top (`rgr_top`, on `VDD`) also serves to the core's local pipeline. ASAP7, 1.2 GHz.

![routed partition](doc/images/rgr_part.png)

**Not signed off.** The partition routes clean and passes every layout, timing
and deck check of the sign-off command; the top is routed but misses setup.

| target | limit | measured | run |
|---|---|---|---|
| first flit after request | 16 cycles | 12 | bench, latency run |
| local read | 4 cycles | 3 | bench, local run |
| get efficiency, 4 lanes | 0.90 | 0.964 (33.195 cycles a 2 KB get) | bench, workload run |
| partition setup / hold, SS..FF | 0 ps | +15.9 / +7.2 ps | part-signoff-1 |
| partition utilization | 64% | 63.6% | part-signoff-1 |
| partition static IR drop | 0.6% | 0.39% (estimate: typical-only SRAM views) | part-signoff-1 |
| partition router violations, DRC, LVS | 0 | 0, pass, pass | part-signoff-1 |
| SLVT share, partition | 25% | 8.1% | part-route-1 |
| top setup, slow corner | 0 ps | -280.7 ps (open) | top-route-1 |
| top router violations | 0 | 2294 (open) | top-route-1 |
| top sign-off | SIGNOFF PASS | not run whole | |

Figures come from the runs named, at commit f155347 (partition) and 946f16b (top);
runs/runs.csv holds every run and runs/*.rst the records.

Open: partition `gatesim` (the top's RTL assertions fire before the cold reset has
acted, from random starts) and `mutants` (83.3% of 85%); top setup on the bank read
path (DR-9, -274 ps) and its router violations; the top's whole sign-off, flat
timing with extracted parasitics, and the top's hand-off views. signoff/pending
lists each with its figure.

## Use

- `make ci`: the landing check (the bench on both levels through the sign-off
  command). `make ci-full`: full-size flow through routing, early sign-off,
  layout checks against signoff/pending, floorplan checks and equivalence; it has
  not yet been seen to pass end to end from a clean checkout.
- `make bench`, `make bench-lanes2`: the bench in the simulator at four and two lanes.
- `make part-final`, `make top-final`: the layout stages; `make signoff`: both levels
  to GDS and the whole sign-off; `make checks`: the project's own checks; `make model`:
  the protocol models (needs Debian's rumur; outside CI).

The project needs the installed `signoff` command; tools/README.rst names the
tools that run each step. Documents: doc/spec.rst, doc/interface.rst,
doc/integration.rst, doc/design_review.rst, doc/models.rst.
