repair-bench-1: the release repair's bench cases before and after
===================================================================

Two bench cases were added for the faults of release 1.1 that the bench can
show: the case ``credits/fairness`` for the round-robin pick and the case
``reset_clk/read_answer`` for the register read data. Each was run in the
simulator on release 1.1's RTL (the frozen RTL with eco/rtl.patch applied) and
on the mended RTL of commit bb04e1e, at four and two lanes, seeds 1 and 2.

``fairness`` drives the failing traffic of the pick, from a cold start at the
end of the ``credits`` run. After a cold start and 63
credits a source, partition 3 gets one-flit gets from sources 16 to 31 in six
bursts of 800 edges, each from empty queues, and then every source of every
partition gets gets of 1 to 64 words for 4,000 edges. Each source keeps four
gets outstanding, and every credit returns 0 to 2 cycles after its flit. The
check reads the ports only. Gets leave in pick order, so a source whose two
gets leave while another source waits with its oldest get queued and covered
fails the run. Release 1.1's pick masked the bypass register's source in every
cycle in which a queue-read get entered the splitter and moved the pointer past
it:

.. code-block:: text

   BENCH FAIL fairness: p3 source 22 picked twice (gets transferred at edges 3459 and 3478)
     while source 31 waited with a get queued and covered since edge 3455 (test credits, edge 3556)
   BENCH FAIL fairness: p3 source 18 picked twice (gets transferred at edges 17436 and 17453)
     while source 31 waited with a get queued and covered since edge 17431 (test credits, edge 17531)

``read_answer`` sweeps the fall of ``rst_n`` from 0 to 23 ``clk`` cycles after
``reg_req`` of a ``POWER_STATUS`` read, and a read taken at the first or second
``rclk`` edge of ``rst_n`` must return the state read (0x41). Ten of the 24 land
there. The clk-side reset cleared the read data first on release 1.1:

.. code-block:: text

   BENCH FAIL reset_clk: POWER_STATUS read with rst_n 5 cycles after reg_req: POWER_STATUS 00000000
     taken at rclk edge 2 of rst_n, expected 41 as read before it (test reset_clk, edge 2758)

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1's RTL
     - mended RTL
   * - ``fairness``, 4 and 2 lanes, seeds 1 and 2
     - 4 of 4 fail (24 of 24 over seeds 1 to 12, as a run of its own)
     - 4 of 4 pass
   * - whole ``credits`` run, seed 2
     - fails (4 lanes)
     - passes (2 lanes; 4 lanes at seed 1)
   * - ``reset_clk/read_answer``, 4 and 2 lanes, seeds 1 and 2
     - 4 of 4 fail (offsets 5 to 12 read 0)
     - 4 of 4 pass
   * - whole ``reset_clk`` run, 4 lanes, seed 1
     - fails (``reset_sweep`` no longer accepts 0)
     - passes

The case was first written as a run of its own, which the sign-off's design
check refused (``bench/runs: 13 runs (at most 12)``), so it became the last
case of ``credits``. On the mended RTL every run of ``make bench`` and ``make
bench-lanes2`` passed with it as a run of its own, and every run of ``make
bench-verilator`` passes with it as a case, 13 s in all. The longest wait of a covered get in ``fairness`` is 35 edges with
partition 3 alone and about 150 with every source busy. The workload's 2 KB get
takes 33.126 cycles in Verilator (release 1.1: 32.99), and the first flit
still leaves after 13 cycles (15 at two lanes).

One check of the ``power`` run missed under Verilator with the mended RTL at
seeds 1 and 3: its drain trials met the edge at which ``drain`` arrives only 5
times in 24, against the 6 that the run asks for (10 to 15 elsewhere, and the
simulator's own run passed). How often the adaptive offset meets that edge
depends on the phase of ``rclk`` that the earlier traffic leaves. The run now
keeps its 24 trials and goes on, up to 64, until six have met the edge. In
Verilator it then passes at seeds 1, 2 and 3 and without a seed, with 6 to 15
gets met.
