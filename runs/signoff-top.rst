Whole sign-off of the top
=========================

The sign-off command ran every check on ``tga_top`` at commit 960c600, on the
same build as the partition's passing run, with 8 threads. It took 35
minutes, most of them in the kit's extra DRC rules.

::

    PASS  crossings    8 of 8 items passed
    PASS  slack        48 of 48 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2111 s
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tga_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.574 ns
   * - Hold slack, func, fast corner
     - +0.076 ns
   * - Setup and hold slack, shift
     - +18.860 ns (slow), +0.076 ns (fast)
   * - Clock latency, skew, port skew, clock slew
     - 2.142 ns, 0.335 ns, 0.217 ns, 56 ps
   * - Placed cells of the top's own logic (no fill), cell area, utilization
     - 23,973, 423,715 um2, 76.7%
   * - Die
     - 5,456.6 x 1,228.5 um
   * - Wire length, router violations, DRC
     - 2,617,450 um, 0, 0
   * - Power on the workload (partitions included), IR drop
     - 72.5 mW, 0.034%
   * - Lines, branches, mutants, control mutants
     - 99.7%, 98.2%, 96.7%, 95%
   * - Throughput, final read to calendar write (goals)
     - 100%, 9 cycles

The top's slack is timed with the partitions' Liberty views, which leave out
the paths inside them. Flat timing of the whole chip is the project's own
check (runs/checks.rst).

Earlier top run
---------------

The first whole run, at commit 613dc3c, failed five checks, all on the
configuration:

::

    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_1
    fail unlisted/func: 88 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.meta (pclk), ...
    fail input_delay/shift: presetn, rst_n: no [[timing.port]] gives input_ns
    fail macros: 4 of 980 macro inputs differ from the synthesised netlist: u_port0/scan_in[0], ...

The lockup latch of the chain that passes from ``pclk`` to ``clk`` flops went
under ``[[allow]]``. Each crossing got its scheme: the request, acknowledge and
interrupt synchronizers, the two reset synchronizers, the core-up flag, and
the request and read-data registers as qualified data. The reset pins got a
shift-mode budget after the constraints timed them against the 40 ns clocks
(runs/checks.rst). The partitions' scan inputs, which the chain rewires and
which act only in shift, are held at 0 together with ``scan_en`` for the
equivalence checks. A run at 0ccd6eb then stopped on that last entry, written
at first as a port name (``u_port*/scan_in*`` matches no port). With the hold
form the checks passed in 11 and 22 s, and the whole run at 960c600 passed.

Not judged here: the partitions' insides (checked at their own level and by
flat timing), IR with the real supply feed points, and the kit's density
rules.
