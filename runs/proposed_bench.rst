Proposed testbench with clock-derived stimulus
==============================================

*History.* This record describes the proposal as it stood beside the locked
testbench, up to commit bd7682f. The lock has since taken the proposed
files, and commit 195cfa9 copied them into ``tb/`` and ``eco/tb.patch``,
moved the trace bench to ``tests/trace_sdf_tb.sv`` and removed ``proposed/``
with the targets ``proposed-bench`` and ``proposed-trace``, whose comparison
with the old testbench has served. The three bad cases live on as ``make
check-bench-period`` (``tests/cases/line_rate_slot_574.sed``,
``tests/cases/shaper_wheel_fast.sed`` and the ``pclk`` rule at 8.0 ns), on the
testbench in ``tb/``. Paths and targets below are those of the proposal.

The testbench takes the core period from ``+period_ns``, but some of its stimulus
was written for 7.5 ns cycles. At 6.666 ns the line-rate run offers 112% of line
rate and fails, ``pclk`` drifts through the ``clk`` edges, and the MAC model is
paced 0.5% fast. The testbench and the ECO patches are locked, so we wrote the
change as a proposal beside them:

- ``proposed/tb/tga_tb.sv`` and ``proposed/tb/mac_device.sv``, copies of the
  locked files with the changes below.
- ``proposed/eco/tb.patch``, the release 1.1 testbench patch with its hunks
  unchanged and their line numbers moved. The locked patch still applies to the
  proposed file, but only with offsets, and ``patch`` then leaves an ``.orig``
  file, which the ECO and grade source copies refuse. ``eco/model.patch``
  applies as it is.
- ``proposed/tests/trace_sdf_tb.sv``, the trace bench with extracted delays,
  whose chip clocks take the bench's ``pclk`` start and half period. It is not
  locked, but it must change with the testbench, so it waits beside it.
- ``proposed.mk`` with the targets ``proposed-bench`` and ``proposed-trace``,
  and the bad cases ``tests/cases/proposed_line_rate_slot.sed`` and
  ``tests/cases/proposed_shaper_fast.sed``.

The first version (commit 440fb8b) was reviewed against the bench's purpose and
the specification by a reviewer with no part in it. The three serious cases
(P1 to P3 in doc/design_review.rst) were mended in commit 2c434b7, and the
figures below are of that commit unless a line says otherwise.

Clock-derived values
--------------------

We read the release testbench, the model and both ECO patches for values that
follow from the 7.5 ns clock. Line numbers are those of the locked
``tb/tga_tb.sv`` unless a row names another file.

.. list-table::
   :header-rows: 1

   * - Value
     - Place
     - At 7.5 ns
     - Rule at any period T
     - At 6.666 ns
     - Proposal
   * - ``clk`` half period
     - lines 46 to 55
     - 3.75 ns
     - T/2 from ``+period_ns``
     - 3.333 ns
     - unchanged, already follows
   * - ``pclk`` period and first edge
     - lines 57 to 62
     - 20 ns, edges from 10.625 ns
     - n/m x T within 0.1% of 20 ns with the smallest m, first edge T/(4m)
       plus half a period
     - 19.998 ns (m = 1), edges from 11.666 ns
     - changed
   * - MAC pacing credit
     - ``mac_device.sv`` lines 32, 90, 213, 223 to 225, and lines 923
       (paced) and 1631 (line rate)
     - 75/32 byte a cycle, ``int'(period_ns * 10.0)`` in two runs
     - the clk period in ps a cycle against 3.2 ns a byte, exact
     - 6,666 ps, where 67/32 byte was 0.5% fast
     - changed
   * - Line-rate slot time, 60 bytes
     - line 1607
     - 574
     - ceil(16 x (B + 24) x 3.2 ns / T), the specification's Calendar and
       shaper rule
     - 646
     - changed
   * - Line-rate trial length
     - line 1606
     - 9,400 cycles, 262 slots
     - ceil(262 x slot / 16), one turn of the wheel and six slots
     - 10,579 cycles, 262 slots (9,400 gave 232, less than one turn)
     - changed
   * - Paced run, 61-byte slot time
     - line 921
     - 581, the line rate of 61 bytes
     - the same rule
     - 653
     - changed
   * - Other slot times (240, 384, 379 x 16, 512, 24 to 48, 1920 and the
       one-stream list)
     - runs workload, paced, one_stream, runts, short_trials, verdicts
     - word counts or chosen cycle counts
     - cycles of the design's calendar, no time
     - the same
     - unchanged
   * - Burst gap of the line-rate MAC
     - line 1633
     - 24 idle cycles, 180 ns
     - 180 ns, two thirds of a slot, so that a wheel running fast merges
       bursts as soon at any period
     - 27 cycles (24 would be 160 ns, and a wheel 7.4% fast passed)
     - changed (P1)
   * - Watchdog
     - lines 1903, 1939
     - 400,000 cycles, 600,000 for long_trial
     - a bound in cycles, which the longest runs at 6.666 ns keep with
       112,235 (resets) and 520,925 (long_trial)
     - holds
     - unchanged
   * - Search, frame and hold deadlines
     - ``wait_done``, ``wait_frames``, ``serve_holds`` and the ECO runs
     - 20,000 to 300,000 cycles
     - bounds in cycles, of which the line-rate search takes 99,776 of
       200,000 at 6.666 ns
     - holds
     - unchanged
   * - Design latencies (``RUNT_HOLD_CYCLES``, ``READ_RESUME_CYCLES``,
       ``RATE_LATENCY`` up to 10, spacing within 2 cycles, trial gap)
     - lines 232, 233, 407, 547, model line 348
     - cycles
     - the RTL's own cycle counts
     - the same
     - unchanged
   * - Waits and timeouts in ``pclk`` cycles (polls, 4-cycle resets, 4,000
       cycles of the APB driver, 2 to 6 edges in all_ones)
     - throughout, ``apb_driver.sv`` line 18
     - ``pclk`` cycles
     - follow ``pclk``, which stays at 50 MHz
     - the same
     - unchanged
   * - ``#1`` after a ``pclk`` or ``clk`` edge before a reset or input change
     - lines 634 to 656, 1006 to 1011, 1225 to 1233, 1347 to 1350, 1849,
       1877 and ``access_at_edge``
     - 1 ns, at least 0.375 ns from a ``clk`` edge
     - at least 0.375 ns from every ``clk`` edge, now measured
     - 0.666 ns
     - delay unchanged, distance checked (P3)
   * - Reset in an APB transfer, ``k`` ``pclk`` cycles in
     - ``reset_in_transfer``, ``test=resets``
     - three ``pclk`` phases move the reset over the core's handshake
     - every ``clk`` cycle of a ``pclk`` period is met
     - one phase, so the sweep runs three times with the reset 0, 1 and 2
       ``clk`` cycles after the ``pclk`` edge
     - changed (P2)
   * - ``presetn`` during a template load
     - ``test=resets``
     - 8 hits in 41 accesses
     - depends on the ratio of the clocks
     - 6 hits in 400 accesses, with the locked bench too
     - unchanged
   * - Probes of the verdict sweep at multiples of 3 ``pclk`` edges
     - release 1.1 bench line 2077
     - 3 edges = 8 cycles
     - a multiple of m edges is a whole number of cycles
     - 3 edges = 9 cycles, exact with the proposed ``pclk`` only
     - unchanged
   * - ``tests/trace_sdf_tb.sv`` chip ``pclk``
     - its clock block
     - edges from 10.625 ns every 10 ns
     - the bench's ``pclk`` start and half period
     - edges from 11.666 ns every 9.999 ns
     - changed in ``proposed/tests``

The 60-byte figure of 646 and the 61-byte figure of 653 come from the
testbench's new function ``line_rate_slot``, which takes the simulated clk
period in whole ps. The MAC model reads the same ``+period_ns`` and adds the
period in ps to its credit at every edge, and a byte costs 3,200 ps. At 7.5 ns
every credit figure is the old one times 100, so the MAC's ``tx_tready`` is the
same in every cycle.

Distance of ``pclk`` from ``clk``
---------------------------------

At 7.5 ns the rule gives m = 3 and exactly the locked ``pclk``. Its edges keep
0.625 ns from every ``clk`` edge, and its rising edges fall 0.625 ns and
3.125 ns before and 1.875 ns after a ``clk`` rise. At 6.666 ns it gives
m = 1, a ``pclk`` of three clk periods (19.998 ns, 0.01% below 50 MHz), whose
edges all fall midway between two ``clk`` edges. A ``pclk`` rise then comes
about 1.67 ns after a ``clk`` rise and 5.0 ns before the next one. The phases
repeat exactly, so the distance holds for every run length. The testbench
measures each ``pclk`` edge, and each point 1 ns after a ``pclk`` rise where it
changes resets and inputs, against the last ``clk`` rise, the fall after it and
the next rise. It prints the smallest distances and fails the run if an edge
comes closer than the rule's T/(4m), or either closer than 0.375 ns, the
release's margin for its changes. At 8.0 ns and 12.0 ns, for example, the rule
gives edges 1 ns from ``clk`` but changes right on ``clk`` edges, and those
periods now fail::

    pclk edges: 0.625 ns or more from every clk edge, 3 phase(s), changes after them 0.375 ns or more   (7.5 ns)
    pclk edges: 1.666 ns or more from every clk edge, 1 phase(s), changes after them 0.666 ns or more   (6.666 ns)

The trace with extracted delays gives the chip each clock earlier than the
bench by its mean arrival, so the tree latency is taken out and only each
register's spread about the mean remains (``clk`` skew 0.271 ns at the grade
top's sign-off). The request from ``pclk`` reached the request synchronizer
0.359 ns after the ``pclk`` edge at the slow corner, and the next ``clk`` rise
is now 5.0 ns after that edge, which leaves over 4 ns after setup and skew.
The acknowledge from ``clk`` is taken at the ``pclk`` rise about 1.67 ns after
the ``clk`` rise that launched it. We did not measure its arrival. The locked
bench's fast-corner miss came about 370 cycles after the slow one, when its
``pclk`` edge had drifted to about 0.1 ns after the ``clk`` rise, so the
acknowledge arrives within a few tenths of a ns. That, the skew and a flop's
setup leave some 0.7 ns of the 1.67 ns. At 7.5 ns the distances are
those of the release, whose traces with extracted delays hold. The grade's
trace with extracted delays, with the proposed files in place, held at both
corners (runs/grade_ready.rst).

proposed-bench
--------------

``make proposed-bench`` makes five source copies under ``build/proposed/src``
(release RTL with the locked and the proposed testbench, the release 1.1 copy
of each with the ECO patches, and the proposed grade copy with the grade's
patches too), takes the runs of ``designs/tga_top.json``,
``designs/tga_top-eco1.json`` and ``designs/tga_top-grade150.json``, and runs
60 bench runs two at a time with one simulation thread each. Two at a time
keeps the simulator's builds within four cores. It then judges:

- At 7.5 ns, each locked log against the proposed one of the same run on the
  same RTL, release and release 1.1. Lines that start with ``pclk edges:``
  are left out, and the file and line at the start of the simulator's own
  warnings are cut. Any other difference fails, as do a missing log, a
  non-zero exit and a missing ``BENCH PASS``.
- At 6.666 ns, every run of the proposed release 1.1 bench on the grade's RTL
  must give ``BENCH PASS``.
- The bad case, the proposed grade bench with the 60-byte slot forced back to
  574, must fail ``test=line_rate``.

Three bad cases must fail: the proposed grade bench with the 60-byte slot
forced back to 574 (``test=line_rate`` at 6.666 ns), the grade RTL with a
wheel that ends every slot three cycles early (``test=line_rate`` at
6.666 ns), and the proposed bench at 8.0 ns, where the ``pclk`` rule puts the
bench's changes on ``clk`` edges (``test=runts``).

Results (``build/proposed``, 60 runs in 47 s at three at a time):

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Result
   * - release RTL, locked = proposed at 7.5 ns
     - 12
     - PASS, logs equal
   * - release 1.1 RTL, locked = proposed at 7.5 ns
     - 12
     - PASS, logs equal
   * - grade RTL, proposed release 1.1 bench at 6.666 ns
     - 12
     - PASS, 12 of 12 ``BENCH PASS``
   * - bad case, slot 574 at 6.666 ns
     - 1
     - rejected as expected
   * - bad case, wheel three cycles fast a slot at 6.666 ns
     - 1
     - rejected as expected, search result 227 ('he3)
   * - bad case, ``pclk`` rule at 8.0 ns
     - 1
     - rejected as expected, a change 0.000 ns from a ``clk`` edge

The line-rate run at 6.666 ns gives the same trials as at 7.5 ns and the
predicted rate::

    record 8: port 0 size 0 rate 231 pass 0 loss 6664 (T 236, G 230), cycle 99074
    test line_rate: 99776 cycles, 0 error(s)

The bad case fails with::

    ERROR 594912.2 ns cycle 89246: line rate search result '{'hd5}, predicted 230

The locked bench ended at 219 ('hdb) on the same run, and the bad case ends at
213, since the MAC is now paced at 2.5 Gb/s and no longer 0.5% fast. We also
ran the comparison once with the MAC's byte cost cut from 3,200 to 3,100 ps
on the first version (``PROPOSED=build/proposed/demo/out``). It failed on both
``paced,prbs`` pairs, so the comparison sees a pacing change at 7.5 ns. That
case is not part of the target.

Traces
------

``make proposed-trace`` (about 50 s) runs the project's ``check-trace`` four times with
``CHECK_BUILD=0``, its own ``CHECKS`` folder and ``CHECK_SOURCE`` naming the
locked or the proposed copy, on the built release netlists
(``build/tga_port``, ``build/tga_top``, ``build/sky130``) and on the ECO
netlists (``build/tga_top-eco1``, ``build/sky130-eco1``). Nothing was rebuilt.
All four trace checks pass, and the sky130 and IHP traces of the proposed bench
equal those of the locked bench byte for byte, 52,982 cycles each, in both
builds (about 40 s). With the proposed ``pclk`` moved by half a phase
(``PROPOSED=build/proposed/demo/trace-out``), its edges met ``clk`` edges, the
bench failed its distance check (``a pclk edge came 0.000 ns from a clk
edge``) and the traces of the two benches differed, so the target fails. The
grade's zero-delay trace with the proposed bench at 6.666 ns (``check-trace``
with ``BUILD=build/grade150``, run by hand) passes for 53,704 cycles.

Sign-off bench
--------------

On the first version we ran ``signoff run signoff/tga_top-grade150.toml
--only design,bench -j 2`` with an output folder of its own, in a scratch copy
of the tree whose ``tb/`` held the proposed files and whose ``eco/tb.patch``
was the rebased one, with the grade source made by ``make grade-source``. The
whole rehearsal with the final version is in runs/grade_ready.rst. The design check passed, and the twelve runs at
6.666 ns gave ``BENCH PASS``. The bench check still failed, on its pending
item alone::

    fail pending/run/test=line_rate: nothing fails under the pending row
    tga_*-grade150:bench:run/test=line_rate: remove the row

The check took 185 s with two builds at a time, and the runs 22.7 s of
simulation, the longest ``long_trial`` with 7.8 s. Sign-off saw the clocks it
expects (6.666 ns, and 20.0 ns for ``pclk``). The lock check was not run,
since ``--only`` left it out, and it would fail on the changed ``tb/``. The same
copy run with ``signoff/tga_top.toml`` and ``signoff/tga_top-eco1.toml --only
bench`` at 7.5 ns gave logs equal to those of a copy with the locked bench, but
for the added line, the ``$finish`` line number and the run times. An
instruction count of the runts run showed the proposed bench 2.5% slower than
the locked one.

Not run or open
---------------

- Coverage, mutants and the gate-level runs with the proposed files were run
  only in the rehearsal of the grade's sign-off (runs/grade_ready.rst), not
  for the release configurations.
- ``signoff/pending`` keeps the rows of the locked line-rate run while the
  lock holds the locked testbench.
- The release 1.1 verdict sweep probes every three ``pclk`` edges, a whole
  number of ``clk`` cycles only where m divides 3 (7.5, 6.666 and 6.0 ns).
  Nothing checks that. The 0.375 ns floor rejects the nearby periods 7.0, 8.0
  and 9.0 ns, but not every other one.
- At 6.666 ns the reset run's ``presetn`` case meets a waiting store access 6
  times in its 400 attempts (8 in 41 at 7.5 ns), with either bench, since its
  wait counts ``pclk`` cycles and the template load ``clk`` cycles.
- Weaknesses that the review found at every period, older than the proposal:
  the line-rate run passes a wheel two cycles fast a slot, and two mutants of
  the APB bridge (an access acknowledged although its request fell in the
  cycle that the register access completed, and a new request launched before
  the last acknowledge fell) pass ``test=resets``. A unit bench of the bridge,
  ``make check-bridge-race``, now sweeps APB resets across its accesses and
  runs transfers back to back at both periods (44,516 transfers at 7.5 ns,
  42,876 at 6.666 ns, no error). Neither mutant changes the bridge's ports
  there. The first raises a one-cycle acknowledge while the APB reset, at
  least four ``pclk`` cycles long, still holds the synchronizers, and the port
  activity is identical to the RTL's. The second changes the ports only where
  the acknowledge takes more than two ``pclk`` cycles to fall, a core period
  above 13.3 ns. The check's bad case runs it at 25 ns, where it is rejected.
- When the floor trips on an edge, the message still names T/(4m) as the
  expected distance.
