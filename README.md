# Dakar-RGR

Dakar-RGR is the remote-get responder of the compute tile: four hardened
partitions (`rgr_part`, on the switched rail `VDD_SW`) answer gets of up to 2 KB
from remote tiles out of a 128 KB local memory of 32 single-port banks, which the
top (`rgr_top`, on `VDD`) also serves to the core's local pipeline. ASAP7, 1.2 GHz.

![floorplan of the top](doc/images/rgr_top_floorplan.png)

The floorplan of the top: the four partitions along the north edge under the
12 um clamp channel, the 32 banks in four groups below them, and the M7 bands
kept for the tile network (dark stripes, 8 um every 24 um). The routed top and
partition are in doc/images, and doc/images/rgr_top_eco.png shows release 1.1's
ECO cells and wires.

**Status.** Release 1.1 is commit 73ee5c1 (tag release-1.1, run record
release-4): a functional ECO on the top's final database whose reset and credit
changes (doc/spec.rst, Release 1.1) add 23 cells, remove one, move none and
route 50 nets again. From a clean checkout of it, `make signoff` with the
release bars gives SIGNOFF PASS for the partition (part-signoff-9, 29 checks)
and for the ECO'd top (top-eco-signoff-2, 31 checks, the locked limits and the
frozen check included), and the project's checks, `make handoff` and its
read-back pass in the same folder. **Both levels of release 1.1 are signed
off.** The new bench cases fail on release 1.0.1's netlist and pass on the
ECO's (eco-bench-1), and CI passes on the release commit in 103 minutes
(ci-9, alone on the machine; ci-8 beside the release run took 117).

Release 1.0.1 is commit 4d1589d (tag release-1.0.1, run record release-2). From
a clean checkout of it, `make signoff` with the release bars gives SIGNOFF PASS
for the partition (part-signoff-7) and for the top (top-signoff-9), and the
project's checks, `make handoff` and its read-back pass in the same folder.
**Both levels of release 1.0.1 are signed off.** The RTL is frozen at commit
4fb9bad, make rebuilds release 1.0.1's final DEFs byte for byte (part-route-2's
and top-route-10's), and release 1.1's changes are patches in eco/ and a layout
stage on that database. `make check-mutants` passes: every survivor of the
sign-off's mutant draw is killed by a project bench run or proved equivalent
(doc/spec.rst, Mutant survivors).

Release 1.0 (commit 1506ad0, release-1) passed every check of both levels but
the top's goal `outline_aspect`, whose locked formula then named `width_um /
height_um`, figures that the sign-off does not measure; the top of release 1.0
was not signed off.

| target | limit | measured | run |
|---|---|---|---|
| first flit after request | 16 cycles | 13 (15 at two lanes) | top-signoff-9, bench |
| local read | 4 cycles | 3 | top-signoff-9, bench |
| get efficiency, 4 lanes | 0.90 | 0.970 (32.99 cycles a 2 KB get) | top-signoff-9, goals |
| partition sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | part-signoff-7 |
| partition setup / hold, SS..FF | 0 ps | +9.8 / +7.8 ps | part-signoff-7 |
| partition outline, utilization | 12,800 um2, 64% | 12,721 um2, 64.0% | part-signoff-7 |
| partition static drop | 0.6% | 0.38% VDD, 0.25% VSS (estimate) | part-signoff-7 |
| partition power at the workload | | 35.8 mW (estimate) | part-signoff-7 |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-signoff-9 |
| top setup / hold, SS..FF | 0 ps | +41.9 / +6.2 ps | top-signoff-9 |
| top static drop | 1.8% | 1.74% VDD, 1.66% VDD_SW, 1.59% VSS (estimate) | top-signoff-9 |
| both levels' drop added | 2.4% | 2.04% VDD_SW, 1.84% VSS (estimate) | part-signoff-7, top-signoff-9 |
| top power at the workload | | 339.7 mW (estimate) | top-signoff-9 |
| top outline | 201,000 um2, 1.98 to 2.02 | 200,953 um2, 633.96 / 316.98 = 2.000 | top-signoff-9 |
| top DRC beyond a stock block's, LVS | 0, pass | 0, pass | top-signoff-9 |
| mutants caught | 85% | 27 of 30 partition, 29 of 30 top; every survivor killed or proved in `make check-mutants` | part-signoff-7, top-signoff-9 |
| SLVT share | 25% | 10.9% partition, 19.9% top, 14.6% block | release-2, make checks |
| flat timing, both levels, setup / hold | 0 ps | +7.1 / +8.2 ps | release-2, make checks |
| power-off simulation, final netlists | pass | pass: 5 gets in flight on each partition, 4 offered while off, 48 in all | release-2, make checks |
| hand-off views read back | pass | pass, top +6.4 ps fast hold with the partition's models and flat | release-2, make handoff |
| CI, full-size flow at both levels | 180 min | 125 min 49 s, pass | ci-6 |
| **release 1.1 (clean checkout of 73ee5c1, release bars)** | | | |
| partition sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks | part-signoff-9 |
| ECO'd top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks | top-eco-signoff-2 |
| ECO cells added / removed / moved | 60 / recorded / 0 | 23 / 1 / 0 | top-eco-signoff-2, frozen |
| ECO nets routed again | 300 | 50 | top-eco-signoff-2, frozen |
| ECO'd top setup / hold, SS..FF | 0 ps | +40.3 / +6.2 ps (ports +50.6 ps); before the ECO +41.9 / +6.2 ps | top-eco-signoff-2, top-slack-1 |
| ECO'd top static drop | 1.8% | 1.74% VDD, 1.66% VDD_SW, 1.59% VSS (estimate) | top-eco-signoff-2 |
| both levels' drop added | 2.4% | 2.04% VDD_SW, 1.84% VSS (estimate) | part-signoff-9, top-eco-signoff-2 |
| new bench cases, 1.0.1's / the ECO's netlist | fail / pass | 6 of 7 fail (the `rrst_n` case passes on both, as the ECO leaves it) / 7 pass | eco-bench-1 |
| flat timing, ECO'd top, setup / hold | 0 ps | +4.1 / +8.2 ps; off mode on the partitions' views +30.2 ps | release-4, make checks |
| power-off simulation, ECO'd netlist | pass | pass, 48 gets | release-4, make checks |
| hand-off views read back, ECO'd top | pass | pass | release-4, make handoff |
| CI on the release commit | 30 min aim | 102 min 53 s alone, pass (116 min 34 s beside the release run) | ci-9, ci-8 |

Every figure above the release 1.1 rows comes from the clean-checkout release
run at commit 4d1589d (release-2: part-route-2 and top-route-10, whose databases
are byte for byte those of release-1 and the working build) unless the table
names another run. The release 1.1 rows come from the clean-checkout release
run at commit 73ee5c1 (release-4), whose final DEFs are byte for byte those of
the working build, unless the table names another run; top-slack-1 is release
1.0.1's configuration timed in the working build at the same commit.
runs/runs.csv holds every run and runs/*.rst the records. Timing and power
figures that touch the banks and register files rest on their typical-only
views and are estimates.

Sizes: partition die 141.9 x 89.6 um (core 139.8 x 87.5 um, 64.0% utilized);
top die 634.0 x 317.0 um (200,953 um2, width over height 2.0, 53.7% utilized
with macros), 94,895 cells placed at the top in release 1.0.1 and 94,917 in
release 1.1.

## Power grid

The top's first grid (one 1.6 um strap of each net every 48 um on M8 and M9)
and the kit's memory views, whose power tables the sign-off counted on top of
the specification's 4.0 and 1.5 mW a macro, put 32.5% of drop on ``VDD_SW``.
The sign-off now reads the memory views without their power groups, and the
top has a bump mesh of 1 um M9 and 2 um M8 straps with supply pairs on M7 from
each partition's middle. doc/spec.rst (IR drop, Power grid) has the plan and
the expected drop, runs/top-grid-1.rst the steps.

## Open

- Release 1.0.1 keeps the two port behaviours that *Dakar-RGR interface*
  (Resets, Return link and credits) describes for it: a transfer at the third
  `clk` edge after `rst_n` falls is lost, and credits at the two edges before
  the clamps open are counted. Release 1.1 removes both and also keeps
  `reg_ack` low for an access that the reset cleared.
- A register read answered by the `clk` side just before `rst_n` falls can
  return 0 if its acknowledge is taken in the first two `rclk` cycles of the
  reset, since the reset clears the held read data first. Both releases do
  this, and the interface now states it (Register port); the ECO's plan did
  not cover it.
- Flat timing in off mode reads -12.8 ps inside each partition's credit
  counter once the ECO's credit gates carry the clamp constants into the
  partitions, because the timer then times several inputs of the counter's OR
  gates as one signal switching together. The partitions' rail is down in
  that mode, so the check judges off mode on the top with the partitions'
  views (+30.2 ps) and shows the flat figure (tools/README.rst, Flat timing).
- The sign-off's own mutant draw still counts the partition's survivors 8 and
  109 (the lane data clock gate open always, or out of reset): 27 of 30 caught
  (part-signoff-7, and again in release 1.1's part-signoff-9), above its bar. The gates show at no port, and a bench that
  the sign-off runs may not reach inside the design (its design check failed
  on the binds, part-signoff-6), so only the project's bench runs bind the
  checks that kill them (`make check-mutants`, doc/spec.rst, Bench checks
  bound into the design). The top's survivor 17 is proved equivalent by
  k-induction outside the equivalence checker, which gave no answer, under two
  register file rules that likewise only the project's bench runs judge.
- 738 delay cells on `ret2_flit` come from the route stage's hold repair, where
  extraction shows no need for them (doc/spec.rst, Cell counts). They cost
  area only and were left in the frozen layout, and release 1.1 leaves them.
- CI takes 103 minutes against the requirements' 30-minute aim (ci-9, alone;
  116 in ci-8 beside the release run). The router's own reports replaced the
  sign-off's two-hour routing check, but the top's layout checks on the ECO
  configuration now take 90 minutes: their constraint audits (sdc,
  constrained, exceptions) start only once the timing sessions of every mode
  and corner have ended (48 minutes) and then run one mode at a time, about
  14 minutes each. No change to that was tried.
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
  release 1.0.1; `make top-reset-eco`, `make top-reset-eco-gds`: release 1.1's
  ECO stage on the top's final database, with the RTL and bench patches of eco/
  applied to a copy (`make eco-src`, `make eco-synth`);
  `make views top-views`: the partition's and the ECO'd top's abstract and
  timing views; `make signoff`: both levels to GDS with the ECO, the whole
  sign-off of the partition and of the ECO'd top (`signoff/rgr_top_eco.toml`),
  and the project's own checks (`make checks`: floorplan, chains, clamps, SLVT,
  scan shift, power-off simulation, flat timing, bump feed list, lane count) on
  the ECO'd top, which run even after a failed top sign-off
  (`SIGNOFF_FLAGS=--release` applies the release bars). The unchanged top's
  configuration is not run there, since release 1.0.1 signed it off on the same
  database; `make signoff-top-1.0.1` runs it;
  `make eco-bench`, `make eco-bench-netlist`, `make eco-bench-netlist-frozen`:
  release 1.1's bench on the patched RTL and on both releases' netlists;
  `make equiv-part`, `make equiv-top`, `make equiv-top-eco`: equivalence of the
  final netlists; `make check-route`: the router's own end-of-route reports of
  every routing stage;
  `make handoff`: the hand-off views of both levels in build/handoff, each
  read back once (doc/integration.rst); `make check-mutants`: the tests and
  proofs of the mutant survivors;
  `make model`: the protocol models, outside CI. They need Debian's rumur
  (`apt-get install rumur`); without it the target stops and says so.

The project needs the installed `signoff` command, whose report is the
sign-off; tools/README.rst names the tools that run each step. Port skew at the
port registers is judged by that command's clocks check, so no own script
repeats it. Documents: doc/spec.rst, doc/interface.rst, doc/integration.rst,
doc/design_review.rst, doc/models.rst.
