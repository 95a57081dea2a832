ci-11: the landing check on the top grid change
===============================================

``.ci/run`` from a fresh clone of commit 754341d with ``env -i`` (so a
``PATH`` of ``/usr/local/bin:/usr/bin:/bin``), four threads for each sign-off
run and six for each layout session, beside the release run release-6. It
passed in 148 min 36 s, from 09:58:11 to 12:26:47:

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

The top's layout checks read +17.1 ps of setup and +7.9 ps of hold
(``setup_slack_ns=0.01711 hold_slack_ns=0.00792``), and its floorplan check
reads 4,041 of 9,906 M7 tracks free of wires and straps (40.8%). The top's
final DEF equals the release run's byte for byte (SHA-256 9e25cf3073d09997...),
with 1,694,174 um of wire and 1,030,105 vias after the hold stage. The run took 18 minutes longer than ci-10,
which shared the machine with release-5 in the same way; no cause was looked
for.
