release-3: first release attempt of release 1.1, stopped
========================================================

We cloned commit 0ba640d into an empty folder at 06:57 and ran ``make signoff
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release``. Make built both levels from the RTL,
ran release 1.1's ECO stage on the top's final database, and signed off the
partition with the release bars in about 12 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 705 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rgr_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable because the clone had no lock beside it.
The ECO'd top's run had passed size, structure, equivalence, design, bench, rtl,
coverage, crossings, placement and frozen when we stopped it at about 07:30.
Its record would have failed. The ECO configuration's rows in runs/signoff.csv
(commit 9e598cb, pulled into the clone during the partition's run) came from
the partial run eco-record-1. That run had no routing check, so it wrote no wire
length. It also had no whole run of the partition in its build, so its power of
196.4 mW left out the four partitions' 35.8 mW each, which the release run would
count (339.7 mW in release 1.0.1). The record check fails a figure that has no
row, as a partial run with one row taken out showed.

``make signoff`` with ``SIGNOFF_FLAGS='--release --record'`` in the same folder
stopped at once, as the sign-off refuses it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record is therefore written by a whole run of the ECO configuration in the
working build (top-eco-signoff-1), after a whole run of the partition there.
The release run follows from a clean checkout of the commit that holds it.
