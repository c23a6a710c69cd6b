Whole sign-off of the partition
===============================

The sign-off command ran every check on ``tga_port`` at commit 960c600
(``STREAMS`` = 10), after ``make port-gds port-route views top-gds top-route``
had rebuilt both levels from that commit in an empty build folder (1 minute 34
seconds on 8 threads). The run took 12 minutes on 8 threads. Two earlier whole
runs passed as well: at commit 613dc3c (eleven streams, before the tie-cell
sharing and the route mending step) with setup +0.442 ns and hold +0.103 ns,
and at commit 0ccd6eb (eleven streams) with +0.589 ns and +0.134 ns.

::

    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS tga_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.681 ns
   * - Hold slack, func, fast corner
     - +0.119 ns
   * - Setup and hold slack, shift
     - +28.140 ns (slow), +0.119 ns (fast)
   * - Clock latency, skew, port skew, clock slew
     - 1.272 ns, 0.162 ns, 0.090 ns, 60 ps
   * - Placed cells (no fill), cell area, utilization
     - 17,851, 384,261 um2, 56.6%
   * - Core
     - 1,309.0 x 816.5 um
   * - Wire length, router violations, DRC
     - 1,094,828 um, 0, 0
   * - Power on the workload, IR drop
     - 15.5 mW, 0.033%
   * - Lines, branches, mutants, control mutants
     - 100%, 97.6%, 86.7%, 85%
   * - Simulation time of the twelve bench runs
     - 23.2 s

The first run of all, on commit 20a7b81, failed design
(the partition's description did not list the top's memories, which its bench
reads), equiv and rtl (the scan flops swapped in by the flow were compared
with ``scan_en`` free) and record (no row yet). The description gained the
memories, and an ``[[inserted]]`` entry declares the scan insertion with
``scan_en`` held at 0. equiv then passed in 11 s and rtl in 54 s, five compare
points of the checker's bit-error count resting on 20,000 random cycles. A
second run was stopped because its worktree changed under it.

The placed cell count after routing (17,851) is above the 15,918 of
placement, because the clock tree, hold buffers and antenna diodes come
later. ``STREAMS`` was set on the placement count, as the plan asks.

Not judged here: flat timing with the top (see the project's own checks) and
the partition's Liberty against its layout.
