ci-9: the landing check on release 1.1's commit, alone
======================================================

``.ci/run`` from a fresh clone of commit 73ee5c1 (tag release-1.1), as in ci-8
(``env -i``, a ``PATH`` of ``/usr/local/bin:/usr/bin:/bin``, an empty ``HOME``,
four threads for each sign-off run and six for each layout session), with
nothing else running on the machine. It passed in 102 min 53 s, from 15:25:17
to 17:08:10, with the same verdicts and router report lines as ci-8:

.. code-block:: text

   PASS route reports: 6 stages
   rgr_top_eco: PARTIAL, 4 of 4 checks judged passed
   rgr_part: PARTIAL, 4 of 4 checks judged passed
   rgr_part: PARTIAL, 4 of 4 checks judged passed
   rgr_top: PARTIAL, 4 of 4 checks judged passed
   rgr_part: PARTIAL, 9 of 9 checks judged passed
   rgr_top_eco: PARTIAL, 9 of 9 checks judged passed
   equivalence build/eq/rgr_part/report.json: EQUIVALENT
   equivalence build/eq/rgr_top_eco/report.json: EQUIVALENT
   rc=0

The top's layout checks started about 13 minutes in and ran 90 minutes:
placement 3 minutes, grid 13, macros 31, and the timing checks (parasitics,
slack, corners) 48. The constraint audits (sdc, constrained, exceptions) ended
at 90 minutes. Their sessions started only once the timing sessions of every
mode and corner had ended (16:25), and then ran one mode at a time at the slow
corner, about 14 minutes each (func, off, shift), as the files' times in the
run's timing folder show. That wait and the serial audits are what keep CI
far above the 30-minute aim; no change was tried in this run.
