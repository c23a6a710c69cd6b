Release 1.3 build
=================

Release 1.3 is commit f716190 (tag v1.3): the release 1.1 function built
again at 133 MHz with spare clusters in the base layers of both levels
(specification, Release 1.3: spare cells; runs/spares.rst for the plan as
built and its development). Its spares build is the one that development
commit 1d2b673 gave, stage for stage; no file of the spare flow changed
between them.

Run
---

A clean clone of f716190 with an empty build folder, 8 threads:

- ``make spares-gds spares-sky130``: releases 1.0 (for the drop-in pins) and
  both spares levels from RTL to GDS, and the sky130 reference, in 4 minutes.
- ``make spares-signoff SIGNOFF_FLAGS=--record``: the partition's whole
  sign-off, then the top's, then ``make spares-checks`` and ``make
  spares-trace-sdf`` on the same build, 74 minutes in all (the top's DRC took
  47 of them).
- ``make spares-signoff-release``: ``signoff run --release`` at both, in runs
  of their own (a run with ``--release`` compares its figures with the record
  and cannot write it), 23 minutes. A copy of the lock stood beside the clone
  for these runs, so that sign-off's ``lock`` check ran (``LOCK PASS``); the
  record runs before them had none, so ``lock`` was not applicable there.
- ``make spares-handoff`` on the same build, 6 minutes.

Verdicts::

    SIGNOFF PASS tga_port-spares: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tga_top-spares: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS tga_port-spares: 31 passed; not applicable: rebuilt, levels, faults      (--release)
    SIGNOFF PASS tga_top-spares: 32 passed; not applicable: rebuilt, faults               (--release)
    PASS  record       17 of 17 items passed, 0 s                                           (--release, top)

The record runs wrote no change into runs/signoff.csv: every figure equals
the one recorded from the build of 1d2b673.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``tga_port-spares``
     - release 1.1 partition
     - ``tga_top-spares``
     - release 1.1 top (ECO)
   * - Setup, func, slow
     - +0.835 ns
     - +0.807 ns
     - +0.589 ns
     - +0.426 ns
   * - Hold, func, fast
     - +0.116 ns
     - +0.099 ns
     - +0.110 ns
     - +0.055 ns
   * - Placed cells
     - 18,140
     - 17,595
     - 23,440
     - 22,987
   * - Cell area (sign-off's figure)
     - 388,170 um2 (+1.9%)
     - 380,755 um2
     - 418,180 um2 (+1.7%)
     - 411,005 um2
   * - Power on the workload
     - 15.23 mW
     - 15.16 mW
     - 71.57 mW
     - 70.90 mW
   * - Static IR drop
     - 0.040%
     - 0.039%
     - 0.451%
     - 0.428%
   * - Timed endpoints
     - 17,096
     -
     - 22,216
     -

The release 1.1 columns are those of the record of the spares build's development (runs/spares.rst), from runs/release.rst. The rebuild wins back
0.163 ns of the 0.249 ns of setup that the release 1.1 ECO lost against
release 1.0 (+0.675 ns).

Project checks
--------------

``make spares-checks`` passed every check, each line as printed::

    kit-cells ihp: pass
    kit-cells sky130: pass
    kit-cells rtl: pass
    reset-x rtl / netlist, from the unknown start and random starts 1 to 3: pass (8 runs)
    assert-guard update_kept, due_kept, runt_kept, rate_latency_bound, held_while_stalled: pass
    bench-period: PASS
    scan-shift tga_port: pass
    scan-shift tga_top: pass
    flat-timing: PASS (func slow setup +0.528 ns, func fast hold +0.114 ns)
    trace: PASS: 52982 cycles identical at every port
    tm2-spacing: PASS
    supply-feeds: PASS
    bridge-race 7.5 ns / 6.666 ns: pass
    spares tga_port: pass
    spares tga_top: pass

``make spares-trace-sdf``, the workload on the routed netlists with the
extracted delays of each corner against the sky130 reference::

    trace-sdf: slow annotation: PASS: 89042 cells, 348334 cell delays, 248235 of 248247 wires, 349394 timing checks
    trace-sdf: slow timing checks: PASS: no violation from 15000 ps on (887 before)
    trace-sdf: slow bench: PASS
    trace-sdf: slow trace: PASS: 52980 cycles identical at every port
    trace-sdf: fast annotation: PASS: 89042 cells, 348334 cell delays, 248235 of 248247 wires, 349410 timing checks
    trace-sdf: fast timing checks: PASS: no violation from 15000 ps on (98 before)
    trace-sdf: fast bench: PASS
    trace-sdf: fast trace: PASS: 52980 cycles identical at every port

Hand-off
--------

``make spares-handoff`` on the same build, after the sign-off: all 25
read-backs passed (GDS, LEF and Liberty views, parasitics, the standalone
constraints of both modes at each corner, and both routed netlists proved
equal to the RTL), the trace comparison held for 52,982 cycles, and the
MANIFEST names commit f716190 with no changed file in the working tree
(runs/handoff.rst).

Released builds
---------------

The release 1.0 levels built in this run (for the drop-in pins) equal those of
release 1.2.1's clean build of 9d9219f: the same synthesis netlists, routed
netlists and DEFs, byte for byte, at both levels. Between 9d9219f and
f716190 no flow script of releases 1.0 to 1.2.1 changed but the Makefile,
which gained the spare stage that only a spares build runs, and the ECOs' cone
script. ``make eco-gds`` on the same clone afterwards (1.5 minutes) rebuilt
the release 1.1 ECO with that script: its synthesis netlist, routed netlist
and DEF equal those of 9d9219f's build byte for byte, and its GDS too but for
the dates (``scripts/gds_digest.py``). The grade was not rebuilt.

Bad cases and capture hold
--------------------------

Both were run afterwards on the same build folder, from a new clone at commit
cb6eba5, which adds the two targets. The stages were not run again, but the
final views of both spares levels were: their rules compare dates, and the
new clone's scripts were newer. The DEFs, routed netlists and SPEFs came out
byte for byte as before (compared with a copy taken before), and the GDS
files equal but for their dates (``scripts/gds_digest.py``). The signed-off
GDS files were put back afterwards, since sign-off finds a partition by the
digest of its GDS. ``make spares-checks-fails`` (1.3 minutes): every one of
the 13 bad cases was rejected, those of kit cells (netlist and RTL), reset,
assertion guard, testbench period, scan shift, flat timing (uncertainty and
missing parasitics), trace, TopMetal2 spacing, supply feeds, bridge race and
spare count. ``make spares-capture-hold`` (13 seconds)::

    capture-hold: tga_top slow pclk->clk worst -1.314 ns u_bridge.request -> u_bridge.u_request_sync.meta/D (48 endpoints, 1 below 0, next +0.604 ns u_bridge.request_wdata[7] -> u_bridge.access_wdata[7]/D)
    capture-hold: tga_top slow clk->pclk worst +2.224 ns u_csr.irq -> u_bridge.u_irq_sync.meta/D (36 endpoints, 0 below 0, next +2.232 ns u_bridge.core_up -> u_bridge.u_core_up_sync.meta/D)
    capture-hold: tga_top fast pclk->clk worst -0.635 ns u_bridge.request -> u_bridge.u_request_sync.meta/D (48 endpoints, 1 below 0, next +0.179 ns u_bridge.request_addr[3] -> u_bridge.access_addr[3]/D)
    capture-hold: tga_top fast clk->pclk worst +0.928 ns u_csr.irq -> u_bridge.u_irq_sync.meta/D (36 endpoints, 0 below 0, next +0.935 ns u_bridge.core_up -> u_bridge.u_core_up_sync.meta/D)
    capture-hold with the top's nets left without parasitics: rejected as expected

The request synchronizer's first stage misses hold as in release 1.1 (-1.377
and -0.630 ns there), and it is still the only path that does. The
integration notes (Capture) carry the rows.
