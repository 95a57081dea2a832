eco-bench-1: the release 1.1 bench on both RTLs and both top netlists
=====================================================================

Release 1.1's bench is the release bench with eco/bench.patch applied, in the
ECO's patched copy beside the RTL patch of commit be6a025. It judges the reset
and credit rules of *Dakar-RGR interface* (Resets, Return link and credits,
Register port) at the ports only, and adds seven cases at the end of the
runs reset_clk, reset_reg, reset_both, credits and power. The plusarg
``+case=NAME`` runs one case alone after the cold start, and ``+case=new``
every case of a run. No run was added.

The bench's own checks changed as follows:

- No handshake of a request link or the local port completes at the third
  ``clk`` edge after ``rst_n`` falls (E3) or later while the reset is held.
  The ready levels are still judged from the edge after E3 on.
- ``reg_ack`` may rise at an ``rclk`` edge only where ``rst_n`` was high at
  the ``rclk`` edge two before it, and is 0 wherever ``rrst_n`` was low there.
  Before, ``reg_ack`` was judged only from the fifth ``rclk`` cycle of
  ``rst_n`` and the fourth of ``rrst_n``.
- The reference model counts a credit only where ``ret<p>_up`` at the port was
  1, and lets a local write that transfers at E1 or E2 take effect or not. The
  old model let every write in the 16 cycles before a reset go either way.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - case (run)
     - offered
     - frozen RTL and release 1.0.1 netlist
     - patched RTL and ECO netlist
   * - ports (reset_clk)
     - ``rst_n`` 0 to 19 cycles into a held register access, 20 times, a
       one-word get on every link and a new local write or read on every slot
       at every edge, rows read back after the reset
     - fail: transfer at edge 3 of ``rst_n``
     - pass
   * - register (reset_clk)
     - the same resets across register reads and power-up writes alone
     - fail: ``reg_ack`` rose at ``rclk`` edge 3 of ``rst_n``
     - pass
   * - ports (reset_reg)
     - as the first row, with ``rrst_n`` alone
     - pass
     - pass
   * - ports (reset_both)
     - as the first row, with both resets
     - fail: transfer at edge 3 of ``rst_n``
     - pass
   * - window_get (credits)
     - a credit at every edge from the power-up write, or the release of
       ``rst_n``, until two edges after ``ret<p>_up`` rises, then a get of
       three flits
     - fail: get started with 2 credits for 3 flits
     - pass
   * - window_overflow (credits)
     - the same window, then 61 credits while ``ret<p>_up`` is 1
     - fail: ``credit_overflow`` set by 63 credits
     - pass
   * - power_down_write (power)
     - ``rst_n`` 0 to 19 cycles into a held power-down write, 20 times
     - fail: ``reg_ack`` rose at ``rclk`` edge 3 of ``rst_n``
     - pass

The ``rrst_n`` case passes on the frozen design as well, because the ECO
leaves ``rrst_n`` as it was. A case stops at its first failure, so the credit
cases show the window after a power-up. In a copy of the bench without that
window, the window after ``rst_n`` failed both of them for the same reasons.
In Verilator every failing case failed for the same reason with bench seeds 2
to 4.

Runs
----

We ran the targets of tools/eco_bench.mk on 2026-12-26, one after the other,
each simulation with four threads. The netlist runs took the ECO's top netlist
(build/rgr_top/reset_eco, written 05:12, SHA-256 8ab5bc078d490fab...) or
release 1.0.1's (build/rgr_top/final, written 04:55, 32ee8f64b5e394df...),
each with the partition's final netlist (fa988643a3321308...) and the kit's
cell models, without timing.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - runs
     - verdict
     - time
   * - ``eco-bench``
     - patched RTL, four states
     - 12 of 12 runs pass
     - pass
     - 21 s
   * - ``eco-bench-verilator``
     - patched RTL, Verilator as the sign-off builds it
     - 12 of 12 runs pass
     - pass
     - 33 s build, 10 s runs
   * - ``eco-bench-frozen-rtl``
     - frozen RTL
     - 6 cases fail as expected, reset_reg's passes
     - pass
     - 5 s
   * - ``eco-bench-netlist``
     - ECO netlist, ``+case=new``
     - 5 of 5 runs pass
     - pass
     - 51 s
   * - ``eco-bench-netlist-frozen``
     - release 1.0.1 netlist
     - 6 cases fail as expected, reset_reg's passes
     - pass
     - 39 s

.. code-block:: text

   netlist-frozen/reset_clk.ports         BENCH FAIL transfer at edge 3 of rst_n, with the clk side in reset: lp req0 req1 req2 req3
   netlist-frozen/reset_clk.register      BENCH FAIL reg_ack rose at rclk edge 3 of rst_n, with the clk side in reset
   netlist-frozen/credits.window_get      BENCH FAIL p0 p0 tile 30 tag 34 addr 28835 words 48 (transfer at edge 2270)
                                          started with 2 credits for 3 flits
   netlist-frozen/credits.window_overflow BENCH FAIL credits: 63 after a power-up: p0 credit_overflow set by 63 credits
                                          given while ret_up was 1
   netlist/reset_clk                      reset_clk: rst_n at every port: 14 accesses acknowledged before the reset, 6 after it

Both pairs were seen to fail on a swapped input: the frozen targets fail on
the patched RTL and on the ECO netlist (every case passes there), and
``eco-bench`` and ``eco-bench-netlist`` fail on the frozen RTL and on release
1.0.1's netlist. A missing netlist fails with ``FAIL no netlist``. With the
patched bench, the whole frozen RTL also fails the runs credits, power,
reset_clk, reset_both and random.

The new cases were also checked against two broken copies of the patched
RTL. Local slots that keep their request registers through the reset write
a line that the port refused, and the read-back fails ("local read of line
633 slot 1 returned 0000...0000"). A skid buffer that keeps its count through
the reset answers a refused get twice ("gets of one source out of order").
In Verilator, every run passed on the patched RTL with bench seeds 2 to 5, and
the runs credits, power, reset_clk, reset_reg, reset_both and random passed
from random start values (seeds 1 to 3). In four states, reset_both,
reset_clk, power and credits passed from three random starts.

Register answers during ``rst_n``
---------------------------------

The patched RTL takes the answer of the ``clk`` side while ``rst_n``
synchronized to ``rclk`` is still 1, that is up to the second ``rclk`` edge
after ``rst_n`` falls. By then the ``clk`` side's reset, two ``clk`` edges
after the fall, can have cleared the read data that the answer carries. In 5
of the 20 trials of each ``rst_n`` sweep, a ``POWER_STATUS`` read
acknowledged at one of those edges returned 00000000 (the reset state) in
place of 00000041, on the patched RTL and on the ECO netlist alike. The bench accepts 0 for an answer at
those two edges only, because it is the state that the ``clk`` side holds at
one edge. Release 1.0.1 behaves the same there.

Not run
-------

- The sign-off with the patched bench. Its ECO configuration was not run here.
- The full runs on either netlist, and the new cases on the synthesized
  netlists. Only the cases ran on the layout netlists, without timing.
- Coverage and mutants of the patched bench.
- Bench seeds other than 1 in the four-state and netlist targets.
