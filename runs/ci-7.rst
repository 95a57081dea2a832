ci-7: the landing check with release 1.1's ECO
==============================================

``.ci/run`` from a fresh clone of commit 0ba640d, with ``env -i``, a ``PATH`` of
``/usr/local/bin:/usr/bin:/bin`` and an empty ``HOME``, at the default of four
threads for each sign-off run and six for each layout session. It ran beside
the release attempt release-3 and the ECO configuration's whole run
top-eco-signoff-1, and passed in 114 min 37 s, from 06:57:31 to 08:52:08.

Against ci-6 the top's lane now runs the ECO stage and its synthesis, judges
the router's own end-of-route report of every routing stage
(``make check-route``, with its self-test) in place of the sign-off's routing
check, runs the top's layout checks and its bench on the ECO's configuration,
and proves the ECO's netlist against the patched RTL.

.. code-block:: text

   PASS check-route-selftest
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
Every report but the top's layout checks was written by 07:23, 26 minutes in.
The top's layout checks started at 07:15 and ended at 08:52. Their grid check
took 34 minutes, the timing checks 54, and the constraint audits (sdc,
constrained, exceptions) 97, one corner and mode at a time on one thread.
The partition's audits took 5 minutes. The sign-off's routing check, which
made ci-6 take 126 minutes, no longer runs in CI, but the top's constraint
audits now set the time, so CI stays far from the 30 minute aim. The machine
also ran two whole sign-offs of the top while CI ran, so these times are
longer than CI alone would take; a run of CI alone was not made.
