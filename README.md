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

**Status.** Release 1.2 is commit 754341d (run record release-6), signed off
at both levels with the release bars: from a clean checkout, `make signoff
SIGNOFF_FLAGS=--release` gives SIGNOFF PASS for the partition (part-signoff-12,
29 checks) and SIGNOFF PASS for the top (top-signoff-11, 30 checks), the
record and lock checks included, with nothing pending. The release mends four
faults of release 1.1 and one eased constraint: the pick holds a grant to the
bypass register's source instead of passing over it, the register port's read
data has no reset, the macros' setup and hold checks carry the 10% derate, the
top's abstract leaves the M7 bands open, and the UPF names the registers that
drive the clamps. The RTL holds release 1.1's reset and credit gates as well,
and both levels are laid out anew from it. The top's grid has a third `VDD`
strap on M7 every 48 um, one in each channel between banks. The project's
checks, `make handoff` and its self-test pass in the same folder. CI passes on
the release commit in 149 minutes beside the release run (ci-11).

Commit 8fbe61a (release-5) was the first layout of these mends: its partition
is the one signed off here, and its top missed the `VDD` static drop (1.893%
against 1.8%, top-signoff-10) for want of that strap. Release 1.1 (commit
73ee5c1, run record release-4) and release 1.0.1 (commit 4d1589d, run record
release-2) were signed off with the release bars and carry the four faults
mended here. Release 1.0 (commit 1506ad0, release-1) did not sign off the top.

| target | limit | measured | run |
|---|---|---|---|
| first flit after request | 16 cycles | 13 (15 at two lanes) | top-signoff-11, bench |
| local read | 4 cycles | 3 | top-signoff-11, bench |
| get efficiency, 4 lanes | 0.90 | 0.970 (32.99 cycles a 2 KB get) | top-signoff-11, goals |
| partition sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks | part-signoff-12 |
| partition setup / hold, SS..FF | 0 ps | +8.8 / +7.5 ps | part-signoff-12 |
| partition outline, utilization | 12,800 um2, 64% | 12,726 um2, 63.8% | part-signoff-12 |
| partition static drop | 0.6% | 0.36% VDD, 0.24% VSS (estimate) | part-signoff-12 |
| partition power at the workload | | 36.1 mW (estimate) | part-signoff-12 |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-signoff-11 |
| top setup / hold, SS..FF | 0 ps | +17.1 / +7.9 ps | top-signoff-11 |
| top static drop | 1.8% | 1.50% VDD, 1.66% VDD_SW, 1.61% VSS (estimate) | top-signoff-11 |
| both levels' drop added | 2.4% | 2.02% VDD_SW, 1.85% VSS (estimate) | part-signoff-12, top-signoff-11 |
| top power at the workload | | 341.6 mW (estimate) | top-signoff-11 |
| top outline | 201,000 um2, 1.98 to 2.02 | 200,953 um2, 633.96 / 316.98 = 2.000 | top-signoff-11 |
| top DRC beyond a stock block's, LVS | 0, pass | 0, pass | top-signoff-11 |
| mutants caught | 85% | 27 of 30 partition, 29 of 30 top; every survivor killed or proved in `make check-mutants` | part-signoff-12, top-signoff-11 |
| SLVT share | 25% | 10.9% partition, 19.0% top, 14.2% block | release-6, make checks |
| flat timing, both levels, setup / hold | 0 ps | +16.5 / +8.0 ps; off mode on the partitions' views +11.3 ps | release-6, make checks |
| power-off simulation, final netlists | pass | pass: 48 gets | release-6, make checks |
| hand-off views read back | pass | pass; top +8.0 ps fast hold with the partition's models, +8.0 ps flat | release-6, make handoff |
| top abstract, M7 free over the outline | a third | 216.0 of 633.96 um (34.1%), 27 of 27 bands | release-6, make handoff |
| CI, full-size flow at both levels | 30 min aim | 148 min 36 s beside the release run, pass | ci-11 |

Every figure comes from the clean-checkout run at commit 754341d (release-6)
unless the table names another run. runs/runs.csv holds every run and
runs/*.rst the records. Timing and power figures that touch the banks and
register files rest on their typical-only views and are estimates.

Sizes: partition die 141.97 x 89.64 um (core 139.81 x 87.48 um, 63.8%
utilized); top die 634.0 x 317.0 um (200,953 um2, width over height 2.0),
94,252 cells placed at the top.

## Power grid

The top's first grid (one 1.6 um strap of each net every 48 um on M8 and M9)
and the kit's memory views, whose power tables the sign-off counted on top of
the specification's 4.0 and 1.5 mW a macro, put 32.5% of drop on ``VDD_SW``.
The sign-off now reads the memory views without their power groups, and the
top has a bump mesh of 1 um M9 and 2 um M8 straps with supply pairs on M7 from
each partition's middle. doc/spec.rst (IR drop, Power grid) has the plan and
the expected drop, runs/top-grid-1.rst the steps.

## Open

- Flat timing in off mode reads -3.4 ps at the slow corner inside each
  partition's credit counter, because the top's credit gates carry the clamp
  constants into the partitions and the timer then times several inputs of the
  counter's OR gates as one signal switching together. The partitions' rail is
  down in that mode, so the check judges off mode on the top with the
  partitions' views (+11.3 ps) and shows the flat figure (tools/README.rst,
  Flat timing; release-6, make checks).
- The sign-off's own mutant draw still counts the partition's survivors 8 and
  109 (the lane data clock gate open always, or out of reset), and 10, 28 and
  111: 27 of 30 caught (part-signoff-12), above its bar. The gates show at no
  port, and a bench that the sign-off runs may not reach inside the design
  (its design check failed on the binds, part-signoff-6), so only the
  project's bench runs bind the checks that kill them (`make check-mutants`,
  doc/spec.rst, Bench checks bound into the design). The top's survivor 17 is
  proved equivalent by k-induction outside the equivalence checker, which gave
  no answer, under two register file rules that likewise only the project's
  bench runs judge. `make check-mutants` passed on the release 1.2 RTL.
- CI took 103 minutes alone on release 1.1 against the requirements'
  30-minute aim (ci-9), and 149 minutes on release 1.2 beside its release
  run (ci-11). The router's own reports replaced the sign-off's
  two-hour routing check, but the top's layout checks take about 90 minutes:
  their constraint audits (sdc, constrained, exceptions) start only once the
  timing sessions of every mode and corner have ended and then run one mode at
  a time. No change to that was tried.
- CI needs the installed tools in `/usr/local/bin` ahead of `/usr/bin`, whose
  older Verilator (5.032) stops on the bench with an internal error.

## Use

- `make ci`: the test command, which `.ci/run` runs. It covers the bench with
  its coverage and mutants on both levels, the full-size flow through routing,
  early sign-off, the layout checks, floorplan and scan checks and
  equivalence of both levels, in three lanes side by side. `make ci-quick`:
  the bench alone.
- `make bench`, `make bench-lanes2`, `make bench-random-start`: the bench in the
  simulator.
- `make part-final`, `make top-final`, `make top-gds`: the layout stages of
  both levels; `make views top-views`: the partition's and the top's abstract
  and timing views; `make signoff`: both levels to GDS, the whole sign-off of
  the partition and of the top, and the project's own checks (`make checks`:
  floorplan, chains, clamps, SLVT, scan shift, power-off simulation, flat
  timing, bump feed list, lane count), which run even after a failed top
  sign-off (`SIGNOFF_FLAGS=--release` applies the release bars,
  `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv);
  `make equiv-part`, `make equiv-top`: equivalence of the final netlists;
  `make check-route`: the router's own end-of-route reports of every routing
  stage; `make handoff`: the hand-off views of both levels in build/handoff,
  each read back once (doc/integration.rst); `make check-mutants`: the tests
  and proofs of the mutant survivors;
- Release 1.1's ECO (eco/, flow/rgr_top/reset_eco.tcl,
  signoff/rgr_top_eco.toml, scripts/eco_picture.py and the make includes in
  tools/release-1.1) runs at commit 73ee5c1. The RTL now holds its changes,
  the layout no longer needs it, and make and CI do not include it.
  `make model`: the protocol models, outside CI. They need Debian's rumur
  (`apt-get install rumur`); without it the target stops and says so.

The project needs the installed `signoff` command, whose report is the
sign-off; tools/README.rst names the tools that run each step. Port skew at the
port registers is judged by that command's clocks check, so no own script
repeats it. Documents: doc/spec.rst, doc/interface.rst, doc/integration.rst,
doc/design_review.rst, doc/models.rst.
