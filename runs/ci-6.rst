ci-6: the landing check on release 1.0.1
========================================

``.ci/run`` from a fresh clone of commit 4d1589d, with ``env -i`` and an empty
``HOME``, at the default of four threads for each sign-off run and six for
each layout session, beside the release run release-2 (whose whole top
sign-off ran at the same time). It passed in 125 min 49 s, from 22:49:46 to
00:55:35.

.. code-block:: text

   rgr_top: PARTIAL, 5 of 5 checks judged passed      (lock, design, bench, coverage, mutants)
   rgr_part: PARTIAL, 5 of 5 checks judged passed
   rgr_part: PARTIAL, 5 of 5 checks judged passed     (early)
   rgr_top: PARTIAL, 5 of 5 checks judged passed
   rgr_part: PARTIAL, 10 of 10 checks judged passed   (layout)
   rgr_top: PARTIAL, 10 of 10 checks judged passed
   equivalence build/eq/rgr_part/report.json: EQUIVALENT
   equivalence build/eq/rgr_top/report.json: EQUIVALENT
   rc=0

The times at which each report was written:

.. list-table::
   :header-rows: 1

   * - report
     - written
   * - partition early run
     - 22:52
   * - top function checks (bench, coverage, mutants)
     - 23:01
   * - partition layout checks, partition equivalence
     - 23:04
   * - partition function checks
     - 23:05
   * - top early run
     - 23:11
   * - top equivalence
     - 23:14
   * - top layout checks
     - 00:55

As in ci-4, the top's layout checks set the time; every other report was
written within 25 minutes of the start. The run is 12 minutes shorter than
ci-4 (138 min 16 s), but it ran beside a different load (the release's top
sign-off rather than its flow), so the difference is not put down to any
change. It remains over the 120-minute aim.

An earlier CI run on commit 394adcc, started beside the first release attempt,
failed the sign-off's design check on the bench's binds and was stopped
(bench-checks-1).
