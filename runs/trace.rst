Trace comparison with extracted delays
======================================

The trace comparison (``make check-trace``) runs the workload test on the sky130
reference netlist and on the routed IHP netlists of both levels, each with its
kit's cell and memory models, and compares every port in every core cycle. Both
runs are zero-delay. We added a run of the routed IHP netlists with the delays and
timing checks extracted at the slow and at the fast corner, at 7.5 ns (133 MHz),
against the same sky130 trace. The runs below were made with the checks of commit
bedbe45 on the routed build of c741b32, 4 threads.

The simulator reads SDF, puts cell delays, wire delays and timing checks on the
kit's cell models and on the timed memory models, and reports how much of the file
it applied. The cell models have a specify block for every cell, with paths and
setup, hold, recovery, removal and width checks that match the SDF entries. The
memory models have their paths and checks only without ``FUNCTIONAL``, so the
annotated run reads them that way.

How the annotated run is made
-----------------------------

``flow/write_sdf.tcl`` links both routed netlists as one design, reads the top's
parasitics and the partition's for each of the four copies, and writes one SDF for
the whole chip, so every copy has its own delays and a net that crosses a partition
pin is timed whole. The slow run takes the late values and the fast run the early
ones. Arcs that timing leaves out, such as the clear arcs from the reset pins, are
written with their delays too.

The port constraints count from the mean clock arrival at the registers, while the
bench drives and samples the ports at its own edges. The script therefore also
writes the mean arrival of each clock, and ``tests/trace_sdf_tb.sv`` gives the chip
its clocks that much earlier than the bench (a copy of ``tb/tga_tb.sv``, changed by
``tests/trace_sdf.sed``, connects them). The chip's outputs are taken where the
bench samples them, just before the next rising edge of their own clock, which is
the value that the zero-delay trace shows at the falling clk edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, ``clk``
     - Mean arrival, ``pclk``
   * - slow (late values)
     - 2.135 ns
     - 0.374 ns
   * - fast (early values)
     - 0.823 ns
     - 0.145 ns

The first flop of each crossing synchronizer (``request``, ``acknowledge``,
``core_up``, ``irq``) samples the other clock at any time, and both flops of the two
reset synchronizers are released by the pin at any time. Their 24 data and release
checks are taken out of the SDF, and the models' zero limits stay. With them in, the
request synchronizer's first flop missed setup by 2 ps at 513 ns, went unknown, and
the first template write (0x1004) never completed.

The power-on reset falls 2.75 ns before the bench's first clk edge. Reset assertion
runs through the clear arcs, which the timer does not check, and the flops it clears
start paths that reach other flops at the first two edges, while the flop models
check their data pins even when held in reset. The check therefore leaves out the
trace lines and timing checks of the first two cycles (``TRACE_SDF_SETTLE_CYCLES``).
Every violation, before or after, makes its register unknown.

A corner passes only when every cell, cell delay and timing check of the file is
applied, no timing check fails after the first two cycles, the bench passes and the
trace is identical to the sky130 trace.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Annotation
     - Timing checks
     - Bench
     - Trace against sky130
     - Run time
   * - slow
     - complete
     - none failed from 15 ns on (132 setup before)
     - FAIL, 2 errors at cycle 1
     - identical for cycles 3 to 2,867, then differs
     - 110 s
   * - fast
     - complete
     - none failed from 15 ns on (48 setup before)
     - PASS
     - identical for cycles 3 to 2,867, then differs
     - 94 s

Both corners apply all 88,219 cells, 338,154 cell delays and 346,767 timing checks.
Of 244,484 wire delays, 244,472 are applied. The other 12 end at output ports and
are 2 ps or less. The 14 memory macros keep 22 path rows at the model's default,
their BIST clock paths, for which the Liberty has no arc. Those clocks are tied off.
Writing each SDF takes about 5 s, and each make target about 2 minutes with the
zero-delay check that it runs first.

::

   trace-sdf: slow annotation: PASS: 88219 cells, 338154 cell delays, 244472 of 244484 wires, 346767 timing checks
   trace-sdf: slow timing checks: PASS: no violation from 15000 ps on (132 before)
   trace-sdf: slow bench: FAIL
   trace-sdf: slow trace: first difference at cycle 2868: tx1 f9000102_f_0_1_1 / 00000000_0_0_0_1
   trace-sdf: slow trace: FAIL: the runs took different numbers of cycles (52980 and 52956)
   trace-sdf: fast bench: PASS
   trace-sdf: fast trace: first difference at cycle 2868: tx1 f9000102_f_0_1_1 / 00000000_0_0_0_1

The slow and fast traces are identical to each other in all 52,956 cycles after the
first two (``compare_traces.tcl`` on the two settled traces). The zero-delay check
passed on the same build, 52,982 cycles identical.

Trace difference at cycle 2,868
-------------------------------

Port 1 starts its first trial one cycle later than in the zero-delay run, and the
run ends 24 cycles sooner, at both corners. The cause is the latency of the APB
request synchronizer. The bench's ``pclk`` rises 0.625 ns before a ``clk`` edge
every third cycle. In the zero-delay run a request launched there is taken at that
``clk`` edge. In the layout the path from the clock pin of ``u_bridge.request`` to
the first flop of ``u_request_sync`` carries four delay cells (``hold10087`` to
``hold10090``) and takes 3.0 ns at slow and 1.2 ns at fast, while both flops get
their clocks within 0.2 ns of their clock's mean arrival. The request is therefore
taken one edge later. Up to cycle 2,880 this happened to 38 of 116 request rises
and 40 of 116 falls, exactly those launched at that phase, while ``pready`` kept its
timing in all 116 transfers. We did not trace which of the shifted requests moves
port 1's start.

This is the expected behaviour of a two-flop synchronizer, so the annotated trace
cannot match the zero-delay reference cycle for cycle with this bench. The check is
kept as it is and fails at both corners, a listed miss. The bench's own checks pass
at fast, and at slow all but the two below.

Bench errors at slow
--------------------

::

   ERROR 11.2 ns cycle 1: port 0 in core reset: tx_tvalid x rx_tready 0
   ERROR 11.2 ns cycle 1: port 3 in core reset: tx_tvalid x rx_tready 0

The core reset assertion passes through the top's reset synchronizer, the top's
reset tree, the partition's synchronizer and the partition's tree before it clears
``out_valid``. At slow ``tx0_tvalid`` and ``tx3_tvalid`` go low 10.47 and 10.68 ns
after ``rst_n`` falls, and the bench checks them 10.25 ns after it. At fast they are
low after 3.9 ns. Nothing times this latency, since assertion runs through the clear
arcs. With the clear arcs written as zero delay, as the timer leaves them, the slow
bench passed. Before their reset takes effect the outputs are unknown, as they are at
power-up.

Bad case
--------

``make check-trace-sdf-fails`` runs the slow corner with a 6 ns clock, where paths of
the ports' counters miss setup. The check was rejected as expected in 12 s (the run
stops at the 1,000th report row)::

   trace-sdf: bad timing checks: FAIL: 738 violations from 12000 ps on (262 before)
     19568448 ps $setup at trace_sdf_tb.bench.dut.u_port0.u_tx_counters.s2_base[28]$_DFFE_PP_ (sg13g2_sdfrbpq_1), short by 5 ps

What the runs show and leave out
--------------------------------

The zero-delay run shows the function of the routed netlists cycle for cycle
against the reference, the clock gating and the reset behaviour as the models
define them, and a trace without unknown values. It shows no setup or hold time, no
latency of a synchronizer or of reset assertion, no glitch and no unknown value from
a timing violation.

The annotated runs add the cell and wire delays of each corner, every setup, hold,
recovery, removal and width check of the cells and memories, and the unknown values
that a failed check makes. They leave out the following:

- the first two cycles of the power-on reset, as described above;
- the data checks of the four crossing synchronizers' first flops and the release
  checks of the two reset synchronizers;
- cycle-exact agreement with the reference after cycle 2,867;
- the memories' byte mask on reads, since the memory models check it on writes only,
  and 14 sets of negative limits, one per memory macro, that the simulator reports
  as infeasible;
- glitches, which no check looks for at the ports or on the clocks;
- the typical corner, the shift mode, other seeds and tests, and other phases
  between ``clk`` and ``pclk``.

Commands
--------

::

   make THREADS=4 check-trace-sdf-slow
   make THREADS=4 check-trace-sdf-fast
   make THREADS=4 check-trace-sdf-fails
   tclsh scripts/compare_traces.tcl build/checks/trace_sdf/slow_settled.txt build/checks/trace_sdf/fast_settled.txt

``make check-trace-sdf`` runs both corners. Each target first runs ``check-trace``,
whose sky130 trace it reads. ``make checks`` does not run them, since both corners
fail on the trace as described. The SDF, clock arrivals, logs, violation reports and
traces are in ``build/checks/trace_sdf/``.

Release build at 0d593bd
------------------------

Both corners ran again on the release build (runs/release.rst), with 3
simulator threads. At the slow corner the first run stopped at 3.85 ns on the
simulator's limit of 1,000 timing-check rows, all of them setup checks of the
first cycle, before the settling time. The limit was raised to 20,000 (commit
in tools/), and the run then finished.

.. list-table::
   :header-rows: 1

   * - Corner
     - Timing checks from 15 ns on
     - Bench
     - Trace against sky130
     - Simulation time
   * - slow
     - none (1,073 before)
     - PASS
     - identical to cycle 2,867, then differs; 52,956 cycles against 52,980
     - 141 s
   * - fast
     - none (155 before)
     - PASS
     - identical to cycle 2,867, then differs; 52,956 cycles against 52,980
     - 115 s

::

    trace-sdf: slow annotation: PASS: 86759 cells, 341538 cell delays, 243264 of 243270 wires, 346886 timing checks
    trace-sdf: slow timing checks: PASS: no violation from 15000 ps on (1073 before)
    trace-sdf: slow trace: first difference at cycle 2868: tx1 f9000102_f_0_1_1 / 00000000_0_0_0_1
    trace-sdf: slow trace: FAIL: the runs took different numbers of cycles (52980 and 52956)

The first difference is the same as on the earlier build, so the request
synchronizer's latency remains the cause as far as it was traced. The bench
error of the earlier slow run (the reset reaching ``tx0_tvalid`` after the
bench's sampling point) did not occur on this build. The check stays failing
and outside ``make checks``.

ECO build of release 1.1
------------------------

Release 1.1 removes the four delay cells ahead of the request synchronizer's
first stage (runs/eco.rst). ``make eco-trace-sdf`` on the ECO build of the
release 1.1 run (commit faa3b2a) then gave identical traces at both corners,
with every delay and timing check put on and no violation after the settling
time::

    trace-sdf: slow annotation: PASS: 87185 cells, 342261 cell delays, 243888 of 243894 wires, 347159 timing checks
    trace-sdf: slow timing checks: PASS: no violation from 15000 ps on (1096 before)
    trace-sdf: slow trace: PASS: 52980 cycles identical at every port
    trace-sdf: fast timing checks: PASS: no violation from 15000 ps on (132 before)
    trace-sdf: fast trace: PASS: 52980 cycles identical at every port

Each corner's simulation took about 3 minutes. The request now reaches the
synchronizer 2.2 ns earlier at the slow corner, and the trace no longer
differs from cycle 2,868 on, which fits the cause traced on the release build. The check is part of ``make
signoff`` for the ECO build. On the release 1.0 build it still fails as above.
