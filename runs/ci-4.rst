ci-4: the landing check in three lanes
======================================

``make ci`` now lays out the partition first and then runs three lanes side
by side: the bench with coverage and mutants on both levels, the partition's
early and layout checks with its equivalence, and the top's layout followed by
its layout checks, beside which its early run, the floorplan, scan, bump and
lane checks and its equivalence run. We ran ``.ci/run`` from a fresh clone of
commit 3d44f51 with ``env -i`` and an empty ``HOME``, at the default of four
threads for each sign-off run and six for each layout session, beside the
release's whole top sign-off. It passed in 138 min 16 s.

ci-3, the same at commit 1506ad0, failed after 19 minutes. From an empty
environment the shell does not export its default ``PATH``, so the sign-off's
own children searched only ``/bin`` and ``/usr/bin``. They found no layout
tool, and the bench was built by the older Verilator there (5.032), which
stops on the bench with an internal error (``Can't locate varref scope``).
The bench from before this session's changes stops the same way under 5.032,
while the Verilator first in ``PATH`` (5.046) builds both. ``.ci/run`` now
exports ``PATH``.

.. code-block:: text

   rgr_top: PARTIAL, 5 of 5 checks judged passed      (bench, coverage, mutants)
   rgr_part: PARTIAL, 5 of 5 checks judged passed
   rgr_part: PARTIAL, 5 of 5 checks judged passed     (early)
   rgr_top: PARTIAL, 5 of 5 checks judged passed
   rgr_part: PARTIAL, 10 of 10 checks judged passed   (layout)
   rgr_top: PARTIAL, 10 of 10 checks judged passed
   equivalence build/eq/rgr_part/report.json: EQUIVALENT
   equivalence build/eq/rgr_top/report.json: EQUIVALENT
   ci exit 0

.. list-table::
   :header-rows: 1

   * - step
     - start, end
   * - partition layout and views
     - 12:23, 12:25
   * - bench, top then partition
     - 12:25, 12:39
   * - partition early run, layout checks, equivalence
     - 12:25, 12:39
   * - top synthesis and layout
     - 12:25, 12:40
   * - top early run, floorplan, scan, bump and lane checks, equivalence
     - 12:40, 12:51
   * - top layout checks
     - 12:40, 14:42

The top's layout checks set the time. The sign-off's routing check on the
top is the last to finish, at 122 minutes, about ten minutes later than in
ci-2. Every other lane ended within half an hour. The 120-minute aim is
therefore out of reach while that one check takes two hours, unless the
top's layout checks start earlier, which they cannot before the top is
routed.
