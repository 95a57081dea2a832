ci-10: the landing check on release 1.2's commit
================================================

``.ci/run`` from a fresh clone of commit 8fbe61a with ``env -i`` and a ``PATH``
of ``/usr/local/bin:/usr/bin:/bin``, four threads for each sign-off run and
six for each layout session, beside the release run release-5. It passed in
130 min 22 s, from 03:31:12 to 05:41:34:

.. code-block:: text

   PASS route reports: 5 stages
   rgr_top: PARTIAL, 5 of 5 checks judged passed
   rgr_part: PARTIAL, 5 of 5 checks judged passed
   rgr_part: PARTIAL, 5 of 5 checks judged passed
   rgr_top: PARTIAL, 5 of 5 checks judged passed
   rgr_part: PARTIAL, 9 of 9 checks judged passed
   rgr_top: PARTIAL, 9 of 9 checks judged passed
   equivalence build/eq/rgr_part/report.json: EQUIVALENT
   equivalence build/eq/rgr_top/report.json: EQUIVALENT

The top's lane now lays the top out and judges its own final database with
``signoff/rgr_top.toml`` and ``make equiv-top``, where release 1.1's CI ran the
reset ECO stage, its synthesis and ``rgr_top_eco.toml``. The router's reports
of every stage equal the working build's and release-5's to the micrometre
(top: 1,692,707 um of wire and 1,051,821 vias after the hold stage; partition:
249,490 um and 343,292 vias), although CI's layout sessions run six threads and
theirs eight. The top's layout checks read +18.0 ps of setup and +8.2 ps of
hold, and their constraint audit ended at 7,028 s, so they remain most of the
run, as in ci-9.
