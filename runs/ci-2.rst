ci-2: the full landing check from a fresh clone
===============================================

``.ci/run`` now runs the README's test command ``make ci``: the bench with
coverage and mutants on both levels, the flow at full size through detailed
routing at both levels, early sign-off on each placed database, the routed
layouts' checks against signoff/pending, the floorplan, scan and lane checks,
and equivalence of both levels' final netlists. We ran it on commit 8d2e98e
from a fresh clone, with ``env -i``, an empty ``HOME`` and ``CI_THREADS=4``,
beside a whole top sign-off that used up to ten cores. It passed in 160 min
11 s, inside the 180 minute limit and over the 120 minute aim.

The first attempt (ci-1, at c318648) stopped at once: with an empty
environment ``FLOW_HOME`` was unset and no rule made the kit's memory views.
The Makefile now defaults it to the flow's install folder. A second attempt at
that commit was ended in the top's layout checks, because its slack check
would have failed on the hold miss of top-signoff-6.

.. code-block:: text

   rgr_top: PARTIAL, 5 of 5 checks judged passed        (bench, 9 min)
   rgr_part: PARTIAL, 5 of 5 checks judged passed       (bench, 5 min)
   rgr_part: PARTIAL, 5 of 5 checks judged passed       (early, 1.5 min)
   rgr_top: PARTIAL, 5 of 5 checks judged passed        (early, 7 min)
   rgr_part: PARTIAL, 10 of 10 checks judged passed     (layout, 10 min)
   rgr_top: PARTIAL, 10 of 10 checks judged passed      (layout, about 110 min)
   equivalence build/eq/rgr_part/report.json: EQUIVALENT
   equivalence build/eq/rgr_top/report.json: EQUIVALENT

.. list-table::
   :header-rows: 1

   * - step
     - start, end
   * - bench, both levels
     - 05:05, 05:19
   * - flow, partition and top
     - 05:19, 05:32
   * - early sign-off, both levels
     - 05:32, 05:41
   * - layout checks, partition then top
     - 05:41, about 07:40
   * - floorplan, scan, bump and lane checks; equivalence
     - about 07:40, 07:45

The top's layout checks are two thirds of the time: the sign-off's own
extraction and timing of the top take about 57 minutes, and its constraint
audits run one mode and corner at a time. They run after the partition's
and after both early runs, one step at a time, so running the independent
steps side by side would bring the check to about 2 h 20 min; that has not
been tried.
