Whole sign-off of the partition
===============================

The sign-off command ran every check on ``tga_port`` at commit 613dc3c, after
``make port-gds views top-gds`` had rebuilt both levels from that commit (8
threads for sign-off, 6 for the flow). It took 12 minutes.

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
   * - Setup slack, func, slow / typical / fast
     - +0.442 / +2.428 / +2.914 ns
   * - Hold slack, func, slow / typical / fast
     - +0.387 / +0.222 / +0.103 ns
   * - Setup and hold slack, shift, slow
     - +28.197 / +0.387 ns
   * - Clock latency, skew, port skew, clock slew
     - 1.234 ns, 0.334 ns, 0.263 ns, 60 ps
   * - Placed cells (no fill), cell area
     - 21,823, 427,389 um2
   * - Core, utilization
     - 1,327.2 x 827.8 um, 59.0%
   * - Wire length, vias, router violations
     - 1,148,442 um, 141,198, 0
   * - Power on the workload, IR drop
     - 15.2 mW, 0.051% (0.61 mV)
   * - Lines, branches, mutants, control mutants
     - 100%, 97.6%, 86.7%, 85%

Two runs came before this one. The first, on commit 20a7b81, failed design
(the partition's description did not list the top's memories, which its bench
reads), equiv and rtl (the scan flops swapped in by the flow were compared
with ``scan_en`` free) and record (no row yet). The description gained the
memories, and an ``[[inserted]]`` entry declares the scan insertion with
``scan_en`` held at 0. equiv then passed in 11 s and rtl in 54 s, five compare
points of the checker's bit-error count resting on 20,000 random cycles. A
second run was stopped because its worktree changed under it.

The placed cell count after routing (21,823) is above the 16,203 of
placement, because the clock tree (711 buffers), hold buffers, antenna diodes
and tie cells come later. ``STREAMS`` was set on the placement count, as the
plan asks.

Not judged here: flat timing with the top (see the project's own checks) and
the partition's Liberty against its layout.
