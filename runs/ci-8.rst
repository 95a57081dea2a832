ci-8: the landing check on release 1.1's commit
===============================================

``.ci/run`` from a fresh clone of commit 73ee5c1 (tag release-1.1), with
``env -i``, a ``PATH`` of ``/usr/local/bin:/usr/bin:/bin`` and an empty
``HOME``, at the default of four threads for each sign-off run and six for
each layout session. It ran beside the release run release-4 (the whole
sign-off of both levels at eight threads) and, from about 12:21 to 13:07, the
partial run top-slack-1 at two threads, and passed in 116 min 34 s, from 12:09:16 to
14:05:50.

.. code-block:: text

   PASS check-route-selftest
   ok   rgr_part/route: 0 violations, 0 open, 0 uncounted; drc.rpt 0, route.txt 0; 239250 um, 342262 vias
   ok   rgr_part/final: 0 violations, 0 open, 0 uncounted; drc.rpt 0, route.txt 0; 239287 um, 342416 vias, 65 nets routed again
   ok   rgr_top/route: 0 violations, 0 open, 0 uncounted; drc.rpt 0, route.txt 0; 1680668 um, 1094438 vias
   ok   rgr_top/eco: 0 violations, 0 open, 0 uncounted; drc.rpt 0, route.txt 0; 1680705 um, 1095404 vias, 401 nets routed again
   ok   rgr_top/final: 0 violations, 0 open, 0 uncounted; drc.rpt 0, route.txt 0; 1680716 um, 1095497 vias, 104 nets routed again
   ok   rgr_top/reset_eco: 0 violations, 0 open, 0 uncounted; drc.rpt 0, route.txt 0; 1682027 um, 1095740 vias, 42 nets routed again
   PASS route reports: 6 stages
   rgr_top_eco: PARTIAL, 4 of 4 checks judged passed      (design, bench, coverage, mutants; lock not applicable)
   rgr_part: PARTIAL, 4 of 4 checks judged passed
   rgr_part: PARTIAL, 4 of 4 checks judged passed         (early)
   rgr_top: PARTIAL, 4 of 4 checks judged passed          (early, on the placed database)
   rgr_part: PARTIAL, 9 of 9 checks judged passed         (layout)
   rgr_top_eco: PARTIAL, 9 of 9 checks judged passed      (layout)
   equivalence build/eq/rgr_part/report.json: EQUIVALENT
   equivalence build/eq/rgr_top_eco/report.json: EQUIVALENT
   rc=0

The lock check was not applicable in the clone, which has no lock beside it.
The layouts and every report but the top's layout checks were done about 18
minutes in. The top's layout checks then ran 98 minutes: placement 4 minutes,
the timing checks (parasitics, slack, corners) 50, the constraint audits (sdc,
constrained, exceptions) 94, and the grid and macro checks 97 and 98. With the
release run beside it these times are longer than CI alone would take.
