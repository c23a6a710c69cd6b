make signoff on a clean checkout beside its own load
====================================================

``make signoff`` starts the whole sign-off runs two at a time in the
background and makes the project's checks one after another beside them. The
bench checks (``eco2-bench``, and through it ``eco2-bench-netlists``,
``lowpower-bench`` and ``lowpower-bench-netlists``) hold each simulator run to
the budget that sign-off gives a run of the bench: 40 s on the RTL
(``designs/tga_top-eco2.json``) and, on routed netlists, 600 s.

Before: elapsed time
--------------------

Up to commit 7934e6e the check took the run's elapsed time from ``date``
before and after the simulator. A ``make signoff`` on a clean clone of
7934e6e, on a host of 8 cores and 23 GB, failed ``lowpower-function`` on a run
that had passed; its log is not kept on this host, and the lines are those
reported from it::

    signoff: make lowpower-function failed
    release 1.3.1 +test=long_trial: FAIL in 52.6 s (exit 0, build/lowpower/bench/release131-logs/long_trial.log)
    BENCH PASS
    eco2-bench: FAIL
    make[1]: *** [lowpower.mk:166: lowpower-bench] Error 2

The log of the run ends with ``test long_trial: 520884 cycles, 0 error(s)``
and ``BENCH PASS``. The load average stood at 14 to 15 on the 8 cores in the
quarter hour after the check. The same run was reported at 15.0 s by itself,
and at 24.3 s to 38.9 s beside one or two sign-off runs. ``lowpower-function`` made its nine
parts as prerequisites of one target without ``-k``, so the failure of
``lowpower-bench`` left the other eight unrun in that ``make signoff``.

The failure repeats here without the sign-off runs. ``make lowpower-bench`` at
7934e6e on cores 0 to 7 (``taskset -c 0-7``) of this 15-core host, with 16
busy loops started five seconds earlier on the same cores (script below)::

    release 1.3.1 +test=long_trial: FAIL in 59.9 s (exit 0, .../lowpower/bench/release131-logs/long_trial.log)
    BENCH PASS
    release 1.1 +test=long_trial: pass in 24.4 s, as with the locked bench
    eco2-bench: FAIL
    make: *** [lowpower.mk:166: lowpower-bench] Error 2

The other 23 runs passed or failed as listed, and the 13 bad cases were
rejected.

After: processor time
---------------------

From commit 862dcb1 each run's job script times the simulator with the
shell's ``time`` keyword (``TIMEFORMAT='%3R %3U %3S'``) and the check holds
the processor time, user and system time of the simulator and all that it
starts, to the same budget. Each line gives both times. A time file that is
not one line of three numbers leaves the processor time unknown, and the run
fails. ``make lowpower-function`` makes its nine parts in a sub-make with
``-k``, ``make signoff`` makes each of its checks with ``-k``, and
``capture-hold-builds`` checks all three tops before it fails.

The same load, the same command, at 862dcb1::

    release 1.3.1 +test=long_trial: pass in 24.6 s of processor time (55.4 s elapsed) (test long_trial: 520884 cycles, 0 error(s))
    release 1.1 +test=long_trial: pass in 10.3 s of processor time (26.2 s elapsed), as with the locked bench
    eco2-bench: PASS

and with nothing beside it on the same cores::

    release 1.3.1 +test=long_trial: pass in 22.3 s of processor time (19.7 s elapsed) (test long_trial: 520884 cycles, 0 error(s))
    release 1.1 +test=long_trial: pass in 9.3 s of processor time (7.8 s elapsed), as with the locked bench
    eco2-bench: PASS

The processor time grew by 10% where the elapsed time grew 2.8 times. The
simulator compiles and runs in more than one thread, so a run's processor time
is above its elapsed time on an idle host: the budget on processor time is the
stricter of the two there.

With the budget set to 5 s (``make eco2-bench ECO2_BENCH_SECONDS=5``) the
check failed 14 runs, each with a line such as::

    release 1.3.1 +test=long_trial: FAIL in 10.2 s of processor time (7.7 s elapsed), over 5 s of processor time (exit 0, .../release131-logs/long_trial.log)
    eco2-bench: FAIL

The load of both comparisons came from::

    for i in $(seq 16); do taskset -c 0-7 sh -c 'while :; do :; done' & done; sleep 5
    taskset -c 0-7 make lowpower-bench BUILD=...

After: make signoff on a clean checkout
---------------------------------------

``make signoff`` on a clean clone of 862dcb1 with an empty build folder, on
cores 0 to 7 (``taskset -c 0-7 make signoff``, so ``nproc`` gives 8) of this
host of 15 cores and 47 GB, started at 19:49:58 UTC. A clean clone of the same
commit ran ``.ci/run`` on the other seven cores (``taskset -c 8-14``, empty
HOME) in its first 37 minutes: 17 passed, 0 failed, 2219 s. The host's load
average, sampled each minute (268 samples, CI included while it ran), was 12.9
on the mean and 28.3 at its highest, at 20:02 among the builds.

It ended at 00:17:45 after 4 h 27 min 47 s (16067 s) with exit status 2.
The sign-off runs, from ``build/signoff/runs.log``::

    SIGNOFF PASS tga_port-spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN tga_port-lowpower (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tga_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tga_port-grade150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN tga_top-lowpower (not signed off): 31 passed; open: levels; not applicable: rebuilt, faults
    SIGNOFF PASS tga_top-eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tga_top-spares: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tga_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tga_top-grade150: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tga_top-eco1: 32 passed; not applicable: rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 1160 s
    SIGNOFF FAIL tga_port-lowpower (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL tga_top-lowpower (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults
    SIGNOFF PASS tga_top-eco2: 32 passed; not applicable: rebuilt, faults
    signoff: a sign-off run failed

The last three groups are the ``--release`` runs. Every run's ``record`` row
passed, 16 of 16 at the partitions and 17 of 17 at the tops, so the rebuilt
figures lie within the record's tolerance. The partition of release 1.4 is open
on its mutants, as listed in signoff/pending: ``fail all: 80 % (at least 85),
24 of 30 caught``. The ``--release`` runs of both release 1.4 levels fail on
these rows alone, and they alone make the command exit 2.

The checks' loop printed no ``signoff: make ... failed`` line. Each check, in
the order that the loop makes it, with the lines of the log that give its
outcome:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome in the log
   * - ``checks`` (release 1.0 build)
     - kit cells, reset-x (7 runs), assertion guards (5), bridge race and scan shift ``pass``; ``bench-period: PASS`` with its 3 bad cases rejected, ``flat-timing: PASS``, ``trace: PASS: 52982 cycles identical at every port``, ``tm2-spacing: PASS``, ``supply-feeds: PASS``
   * - ``eco-checks``
     - the same lines on ``build/checks-eco1``, every one ``pass`` or ``PASS``
   * - ``eco-trace-sdf``
     - ``trace-sdf: slow trace: PASS: 52980 cycles identical at every port``, the same at fast
   * - ``grade-checks``
     - the same lines on ``build/grade150/checks``; ``trace: PASS: 53704 cycles identical at every port``
   * - ``grade-trace-sdf``
     - ``trace-sdf: slow trace: PASS: 53702 cycles identical at every port``, the same at fast
   * - ``capture-hold-builds``
     - worst ``pclk->clk`` and ``clk->pclk`` hold at slow and fast on ``tga_top``, ``tga_top-eco1`` and ``tga_top-grade150`` (no limit; -1.377 / -0.630 ns on ``tga_top-eco1``, -1.647 / -0.730 ns on ``tga_top-grade150``), exit 0
   * - ``spares-checks``
     - the same lines on ``build/spares/checks``, with ``spares tga_port: pass`` and ``spares tga_top: pass``
   * - ``spares-trace-sdf``
     - ``trace-sdf: slow trace: PASS: 52980 cycles identical at every port``, the same at fast
   * - ``spares-capture-hold``
     - worst hold -1.314 / -0.635 ns (no limit); ``capture-hold with the top's nets left without parasitics: rejected as expected``
   * - ``eco2-checks``
     - the same lines on ``build/checks-eco2``, every one ``pass`` or ``PASS``
   * - ``eco2-trace-sdf``
     - ``trace-sdf: slow trace: PASS: 52980 cycles identical at every port``, the same at fast
   * - ``eco2-masks``, ``eco2-masks-fails``
     - ``mask-diff: 5 of 13 masks changed: Metal1 Via1 Metal2 Via2 Metal3``; ``masks of the ECO with Metal1 held: rejected as expected``
   * - ``eco2-wires-fails``
     - ``the ECO wiring stage with a path of a changed net left out: rejected as expected``
   * - ``eco2-bench``
     - ``eco2-bench: PASS``; ``release 1.3.1 +test=long_trial: pass in 6.2 s of processor time (10.4 s elapsed)``
   * - ``eco2-bench-netlists``
     - ``eco2-bench: PASS``; ``release 1.3.1 +test=long_trial: pass in 55.0 s of processor time (64.3 s elapsed)`` (budget 600 s)
   * - ``eco2-capture-hold``
     - worst hold -1.311 / -0.634 ns (no limit); the bad case rejected as expected
   * - ``eco2-irq-pulse``
     - ``irq-pulse: pass``; its 5 bad register blocks rejected as expected
   * - ``check-probe-sweep``, ``check-probe-sweep-fails``
     - ``probe-sweep: 1027368 probes and 0 misreads in 9 runs``, ``probe-sweep: PASS``; ``probe-sweep with one refusal branch of release 1.3.1 left at read data 0: rejected as expected``
   * - ``lowpower-checks``
     - the same lines on ``build/lowpower/checks`` with the spare counts, and ``store-controls: PASS`` on both netlists of the top
   * - ``lowpower-trace-sdf``
     - ``trace-sdf: slow trace: PASS: 52980 cycles identical at every port``, the same at fast
   * - ``lowpower-capture-hold``
     - worst hold -1.735 / -0.769 ns (no limit); the bad case rejected as expected
   * - ``lowpower-function``
     - all nine parts ran: ``lowpower-bench`` ``eco2-bench: PASS`` with ``release 1.3.1 +test=long_trial: pass in 18.5 s of processor time (45.4 s elapsed)``; ``lowpower-bench-netlists`` ``eco2-bench: PASS`` (long_trial 54.2 s of processor time, 100.8 s elapsed); ``trace: PASS: 52982 cycles identical at every port`` against release 1.3.1 and its bad case rejected; ``probe-sweep: PASS on release 1.4`` (342456 probes, 0 misreads); ``lowpower-equivalence: PASS: tga_port`` and ``PASS: tga_top units trial_ctrl csr trial_log``, the crossed-bits case rejected; ``counter-queue 1.4: pass``, ``counter-queue 1.3.1: pass``, its 3 bad cases rejected
   * - ``lowpower-gate-enables``
     - ``gate-enables: PASS: 113 gates at the slow corner`` (partition), ``PASS: 125 gates`` (top)
   * - ``eco2-spef-connect-signoff`` (after the runs)
     - ``spef-connect: pass``: 785 of 812 changed nets joined in each of the three sign-off parasitics files, 0 open (27 of one pin); ``spef-connect with one load cut off: rejected as expected``

The run of ``lowpower-bench`` in this ``make signoff`` is the case of the
failure above: ``long_trial`` on release 1.4 took 45.4 s of elapsed time,
over the 40 s that the check held elapsed time to until 7934e6e, and 18.5 s of
processor time.
