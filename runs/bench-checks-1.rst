bench-checks-1: checks bound into the design, and the corrected outline goal
============================================================================

The bench gained checks bound into the design's modules (*Dakar-RGR
specification*, Bench checks bound into the design), and the top's outline
goal now divides ``die_width_um`` by ``die_height_um``. These partial sign-off
runs judged the function checks on the unchanged final databases
(part-route-2, top-route-10) and recorded the top's figures. They left out
the design check, which forbids a bench that reaches inside the design, and
so they held the binds in the sign-off's bench; see the end of this record.

- part-func-3: ``signoff run signoff/rgr_part.toml -j 6 --only
  bench,coverage,mutants,gatesim`` at commit deba39e's bench.
- top-func-2: ``signoff run signoff/rgr_top.toml -j 6 --only
  bench,coverage,mutants,gatesim,placement,goals --record``, with the bench
  of commit dcc1d00 and the clock gate probe before its not-judged case was
  added; the top's runs found all sixteen lane data clock gates, so that case
  did not arise there. It wrote ``outline_aspect`` = 2 to runs/signoff.csv,
  the one figure that the top's record lacked, and the other eight figures
  that it renews unchanged.

.. code-block:: text

   rgr_part  PASS bench 15 of 15, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2
             all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
             control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
             survivors 28 and 111 (8 and 109 before are caught)
   rgr_top   PASS bench 16 of 16, placement 4 of 4, coverage 3 of 3, gatesim 24 of 24,
             mutants 2 of 2, goals 6 of 6 (outline_aspect=2)
             all: 96.667 % (at least 85), 29 of 30 caught; control: 100 %, 20 of 20 caught
             survivor 17

Before the probe, part-func-1 and part-func-2 still drew survivors 8 and 109:
the sign-off's mutant runs simulate a flat netlist of the partition, which
holds no lane module, so the cycle-by-cycle lane check binds nothing there.
The probe bound into the clock gate cells caught both. Its first version then
failed every gate-level run of part-func-2 ("0 lane data clock gates found,
16 expected"), because the sign-off's gate-level runs flatten the partition's
netlist into logic with no cells; the bench now prints ``BENCH NOTE lane idle
window not judged`` there (96 of 96 runs in part-func-3) and still fails where
a build holds lanes or gate cells but not sixteen lane gates.

The project's own runs on commit f7e16c3: ``make bench`` (12 of 12 runs pass
in four states), ``make bench-verilator`` (12 of 12), ``make bench-lanes2``
(12 of 12, eight lane gates) and ``make check-mutants``: top-19, part-8 and
part-109 killed, the two broken register file copies caught by their checks'
messages, part-10, part-28 and part-111 proved by the equivalence checker, and
top-17 proved by k-induction in 10 s, failing without either assumption. The
equivalence checker's run on top-17 gave INCONCLUSIVE after 5 min 16 s ("no
relation between the registers was found").

The first release attempt from a clean checkout of commit 394adcc
(part-signoff-6, ``make signoff SIGNOFF_FLAGS=--release``) failed the
partition's design check after 19 minutes, and the top was not reached:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 50 s
         fail bench/inside: 42 places where the bench reaches inside the design:
         tb/rgr_bench_checks.sv:49 bind rgr_lane, tb/rgr_bench_checks.sv:104 bind ICGx1_ASAP7_75t_L, ...
   SIGNOFF FAIL rgr_part (not signed off): 28 passed; failed: design

The sign-off's bench now leaves ``tb/rgr_bench_checks.sv`` out, and only the
project's own bench runs bind it (``BENCH_TB`` in the simulation rules). With
that, ``--only design,bench`` passes at both levels (part-db-1: design 14 of
14, bench 15 of 15; top-db-1: design 14 of 14, bench 16 of 16). The
sign-off's mutant runs then judge no bound check, so its draw counts the
partition's 8 and 109 as survivors again, as in part-signoff-5 (27 of 30); the
partial runs above are the only sign-off runs that caught them. The CI run
started beside the release attempt (on 394adcc) failed the same design check
and was stopped.
