Release 1.4 build
=================

Release 1.4 is the function of release 1.3.1 with 53 more clock gates in the
partition and 24 more at the top (specification, Release 1.4: power), built in
full at both levels on release 1.3's flow with its spare clusters, four scan
chains a level and release 1.3's routed DEFs for outline and pins. The power
changes are ``lowpower/rtl.patch``, applied after the patches of ``eco/`` and
``eco2/``. The testbench is the locked one of release 1.3.1.

Where the power went
--------------------

The breakdowns of release 1.3's partition and release 1.3.1's top are
``runs/power/tga_port-spares.rst`` and ``runs/power/tga_top-eco2.rst``
(``make power-breakdown`` on the whole runs of the record run of b6149eb). On
the workload, which runs trials for about 8% of its time, flops clocked in
every cycle took 10.03 of the partition's 15.23 mW and the clock tree 4.36;
the 2,230 flops behind release 1.3's gates took 0.08 mW. At the top the 1,024
ungated flops took 5.38 of its own 10.66 mW and the tree 3.99. The logic
outside flops, tree and memories was 0.09 mW at the partition and 0.31 at the
top, so the plan gates flops and leaves cell sizes, multiplexers and repair
buffers alone.

Build
-----

A clean clone of 6c50420 with an empty build folder and 8 threads:
``make lowpower-gds lowpower-sky130`` built release 1.0 (for its pins), both
spares levels of release 1.3, both release 1.4 levels and the sky130 reference
of the release 1.4 RTL in 3 minutes 48 seconds. The flow's final timing on
extracted wires:

.. list-table::
   :header-rows: 1

   * - Level
     - func setup, slow
     - func hold, fast
     - shift hold, fast
   * - tga_port
     - +0.949 ns
     - +0.126 ns
     - +0.126 ns
   * - tga_top
     - +0.325 ns
     - +0.127 ns
     - +0.125 ns

Four builds came before it on the development tree, each changed by what the
one before showed:

- Compare gates on the counters' first pipeline stage and second write stage
  crowded the receive counters' memory pins. Global route overflowed there and
  the memory read path missed setup by 2.4 ns (GR estimate, -0.97 ns
  extracted). The first stage stays clocked and the second gates on a flag of
  the first stage's load. After this the partition met +0.63 ns.
- A hold repair on extracted wires at the fast corner follows detailed routing
  (``flow/route_hold.tcl``), since the incremental route behind the repair on
  estimated wires moved wiring of the gated trees and left w1 to w2 of the
  receive counters 24 ps short.
- The chip's flat timing (``make lowpower-checks``) missed the core reset
  synchronizer's removal check in shift mode by 0.114 ns, since the port budget
  counts from the mean arrival over the partitions' flops. The top's hold repair
  then gave that synchronizer's clock pins 0.35 ns of hold uncertainty, but it
  reads the functional constraints, which hold no check from ``rst_n``, so the
  setting acted only on the synchronizer's own meta-to-held path. The check
  passed again at 6c50420, a build that also changed the RTL and the gated
  trees, and nothing in the flow held that margin. The second layout of the top
  repairs it in shift mode (runs/release14_top.rst).
- Sign-off's netlist runs from random start states failed, and so did the RTL
  from the same states: groups gated on their own change had no reset, and gated
  groups with an asynchronous reset took no reset edge in a two-state run that
  starts in reset. The first got a settling flag, the second a gate that is also
  open during the reset, with each group's own load condition kept.
- The register block's decode registers and the slices' template bus registers
  went back to the free clock, because behind a gate they started the top's
  longest paths late (-0.209 and -0.008 ns).

Sign-off
--------

Whole runs on the clean clone, pulled to 253fe81 (the pending list), with
``--record`` and a copy of the lock beside it:

::

    SIGNOFF OPEN tga_port-lowpower (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN tga_top-lowpower (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record

The partition took 10 minutes and the top 35. Both runs wrote their
figures to runs/signoff.csv for the first time. The only check that does not
pass is the partition's mutation test, which the pending list holds: 24 of the
30 mutants drawn were caught (80%, limit 85%). Three survivors lie in entries 3
and 4 of the counters' update queue, which release 1.4 gives registers and gates
of their own. The locked bench never queues more than two updates
(``make queue-depth``: largest count 2 in each of the twelve runs), so nothing
it runs can see them. A stuck-at-1 in the receive input gate's compare only
opens the gate more often. Release 1.3's draw left one queue survivor. The unit
bench of the queue (``make check-counter-queue``) fills both queue depths to
full on the release 1.4 and 1.3.1 RTL, and ``make check-counter-queue-fails``
finds each of the three queue mutants (1,982, 1,783 and 1,498 mismatches). The
top's ``levels`` check is open only because the partition's run is.

The ``--release`` runs, in folders of their own on the same build, allow
nothing open, so they fail on the same two rows and on nothing else, with every
recorded figure met (12 and 11 minutes)::

    SIGNOFF FAIL tga_port-lowpower (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tga_top-lowpower (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s      (tga_port-lowpower)
    PASS  record       17 of 17 items passed, 0 s      (tga_top-lowpower)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Limit
     - tga_port-lowpower
     - tga_top-lowpower
   * - Power on the workload
     - 13.70 / 64.40 mW
     - 3.673 mW (release 1.3: 15.231)
     - 21.627 mW (release 1.3.1: 71.585)
   * - Setup, func, slow / typ / fast
     - >= 0
     - +0.951 / +2.316 / +2.858 ns
     - +0.360 / +2.488 / +3.140 ns
   * - Hold, func, slow / typ / fast
     - >= 0
     - +0.384 / +0.235 / +0.130 ns
     - +0.377 / +0.219 / +0.126 ns
   * - Setup / hold, shift, slow / fast
     - >= 0
     - +27.982 / +0.130 ns
     - +19.121 / +0.124 ns
   * - Static IR drop
     - 2.0% / 1.0%
     - 0.030%
     - 0.279%
   * - Placed cells, cell area, utilisation
     -
     - 17,820, 387,737 um2, 56.9% (release 1.3: 18,142, 388,169 um2)
     - 24,242, 429,140 um2, 76.8% (release 1.3.1: 23,444, 418,185 um2)
   * - Outline, pins, pin order (frozen against release 1.3)
     - holds
     - holds
     - holds
   * - Clock latency / skew
     -
     - 1.327 / 0.206 ns (release 1.3: 1.208 / 0.139)
     - 2.265 / 0.288 ns (release 1.3.1: 2.081 / 0.255)
   * - Coverage, lines / branches
     - >= 90%
     - 100% / 93.7%
     - 99.7% / 96.0%
   * - Mutants, all / control
     - >= 85% / 70%
     - 80% / 90%, open (pending)
     - 90% / 90%
   * - Gate-level runs, both netlists, random starts 1 to 3 and all ones
     - all pass
     - 24 of 24
     - 24 of 24

Power
-----

By group and by unit, before and after: ``runs/power/release14_tga_port.rst``
and ``runs/power/release14_tga_top.rst`` (``make power-compare``, the earlier
runs from the record run of b6149eb). The breakdowns of release 1.4 are
``runs/power/tga_port-lowpower.rst`` and ``runs/power/tga_top-lowpower.rst``.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate
     - Measured (sign-off, by unit)
   * - Counter arrays, template bank, partition inputs
     - 4.0 mW
     - 3.66 mW in the counters and template bank, the input registers in the
       level's share
   * - Receive checker
     - 2.4 mW
     - 2.40 mW
   * - Frame generator, skid buffer, shaper
     - 2.35 mW
     - 2.33 mW
   * - Clock tree behind the new gates (the level's cells)
     - about 2.5 mW
     - 3.19 mW, with the input registers
   * - Partition in all
     - 11.2 mW
     - 11.56 mW (15.23 to 3.67)
   * - Top's own cells
     - 4.2 mW
     - 3.73 mW (10.66 to 6.93)
   * - Chip
     - 49 mW
     - 49.96 mW (71.59 to 21.63)

The flow's own estimate on the workload (``make lowpower-estimate`` on the
development build of the same commit, the flops counted as sign-off counts
them) gave 3.94 mW for the partition after the clock tree and 2.30 mW after
placement, which has no tree yet; the top's own cells came to 6.99 and
4.19 mW. The
partition's clock gates' enables meet setup by at least 1.307 ns at the slow
corner and the top's new ones by 1.203 ns (``make lowpower-gate-enables``,
113 and 125 gates, 53 and 24 of them new).

Function
--------

Every run below is on the build of the clean clone. The clone was made at
6c50420 and pulled forward as the checks landed, none of which changed a stage
input: ``make lowpower-checks`` and the gate enables ran at 6c50420, the two
benches at 7600e0b, the rest of ``lowpower-function``, the trace with delays
and capture hold at 253fe81, and the hand-off at 6d2e351. The queue's unit
bench and depth ran on the development build of 6d2e351, whose routed DEFs and
netlists are the same files.

- ``make lowpower-bench``: the twelve runs of the locked bench pass on the
  release 1.4 copy with release 1.3.1's answers, release 1.1 still fails as
  listed, and the 13 planted faults are found. ``make lowpower-bench-netlists``:
  the same twelve runs pass on the routed netlists of both release 1.4 levels.
- ``make lowpower-trace-release``: the trace of every port of the routed
  release 1.4 chip on the workload, without delays, equals that of the routed
  release 1.3.1 chip, 52,982 cycles; one changed value is found
  (``-fails``).
- ``make lowpower-trace-sdf``: the same trace with extracted delays and timing
  checks, 52,980 cycles identical at both corners, no timing check violated
  after the first 15 ns.
- ``make lowpower-probe-sweep``: 342,456 release probes against core, APB and
  both resets on the release 1.4 RTL at 7.5, 6.666 and 25 ns, no misread.
- ``make lowpower-equivalence``: the partition's netlist from the release 1.4
  RTL is equivalent to the release 1.3.1 RTL from a reset. The top's whole
  netlist found no relation within 955 s, so its three changed units (the
  controller with its slices and loader, the register block, the trial log)
  were each proved against their release 1.3.1 modules. A netlist with two bits
  crossed is rejected.
- ``make lowpower-checks``: kit cells, reset from unknown and from random starts,
  assertions, the bench at 6.666 ns, scan shift through every chain, the chip's
  flat timing, the trace against the sky130 reference, TopMetal2 spacing, supply
  feeds, the bridge race and the spare lists all pass.
- ``make lowpower-checks-fails`` on the development build of the same files:
  every bad case of the project's checks is rejected (kit cells, reset from
  unknown, assertions, bench period, scan shift, flat timing, trace, TopMetal2
  spacing, supply feeds, bridge race, spares).
- ``make lowpower-capture-hold``: the request synchronizer misses hold in a
  capture of both clocks by 1.621 / 0.762 ns (slow / fast), against release
  1.3's 1.314 / 0.635 ns on the same path. No limit applies.

Hand-off
--------

``make lowpower-handoff`` on the same build wrote ``build/lowpower/handoff``:
GDS, LEF, Liberty at three corners, netlists, SPEF at three corners,
constraints by mode and corner and DEF of both levels, the chip's SDF at each
corner, the sky130 reference and the trace log, 38 views, 36 byte for byte
their build files. All 25 read-backs passed, and ``make lowpower-handoff-fails``
rejected a copy without the typical SDF and with two netlist bits crossed.

Not done
--------

- ``make signoff`` over every release, which now runs both release 1.4
  configurations, was not run in this session: the release 1.4 runs, with the
  development builds before them, left no room for its four hours.
- The top's equivalence with release 1.3.1 stands on its units, not its whole
  netlist.
