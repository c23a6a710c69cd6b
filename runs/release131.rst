Release 1.3.1 build
===================

Release 1.3.1 is the metal ECO of the routed release 1.3 top (runs/spares.rst,
Release 1.3.1 made ready for the lock), signed off with its locked testbench
(``eco2/tb.patch`` and ``eco2/model.patch``, runs/eco2_bench.rst). Its record
run is ``make signoff SIGNOFF_FLAGS=--record``, which signs off every release
in one command.

Record run
----------

A clean clone of b6149eb with an empty build folder, 8 threads, and a copy of
the lock beside the clone so that sign-off's ``lock`` check ran::

    make signoff SIGNOFF_FLAGS=--record

The target built every level of every release from RTL to GDS in 9.5 minutes:
release 1.0, the release 1.1 ECO on its routed top, both levels of the 150 MHz
grade, both spares levels of release 1.3 and the metal ECO of release 1.3.1 on
the routed spares top. It then ran the eight whole sign-offs two at a time,
each partition ahead of its tops, and ``tga_top-eco2`` again with ``--release``
into a folder of its own once its record run had passed. The project's checks
of every build ran beside the sign-off runs. The whole target took
3 hours 2 minutes (10,907 s), and ended with
``signoff: every run and check passed``.

::

    SIGNOFF PASS tga_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tga_port-spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tga_port-grade150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tga_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tga_top-eco1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS tga_top-grade150: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS tga_top-eco2: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS tga_top-spares: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS tga_top-eco2: 32 passed; not applicable: rebuilt, faults             (--release)
    PASS  record       17 of 17 items passed, 0 s                                     (--release)

The partitions took 18 to 20 minutes each and the tops 50 to 58 minutes, most
of it in the kit's extra DRC rules (3,008 s at ``tga_top-eco2``). The
``--release`` run took 15 minutes, since sign-off leaves the extra rules out
of a release run above 10,000 cells.

Each run with ``--record`` writes its figures to runs/signoff.csv. The seven
configurations of releases 1.0 to 1.3 wrote no change: every figure equals
the one recorded before. ``tga_top-eco2`` wrote its 15 figures for the first
time (commit 4caa7d5).

Every level of releases 1.0 to 1.3 came out as in its own release run: the
routed netlists and DEFs of the release 1.0 levels, the release 1.1 ECO and
both spares levels are byte for byte those of release 1.3's clean build of
f716190, and their GDS files equal those files but for the dates
(``scripts/gds_digest.py``). The grade's partition equals an earlier build of
commit f889dbb. Its top does not, since the grade top's build settings and
scan stitch changed between that commit and release 1.2.1 (84f50a4, 7f2ab9f),
and no build of release 1.2.1 itself was kept to compare with. Its recorded
figures, written by release 1.2.1's own run, were met unchanged.

The ECO
-------

The ECO's routed netlist and DEF are byte for byte those of the rehearsal of
8265f2f, and its GDS equals that one but for the dates, at the same thread
count.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 top (f716190)
     - ``tga_top-eco2`` (b6149eb)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, whole run and ``--release``
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets routed again (sign-off's count)
     -
     - 804
   * - Spares used
     -
     - 163 of 476
   * - Masks changed (``make eco2-masks``)
     -
     - 5 of 13: Metal1, Via1, Metal2, Via2, Metal3
   * - Setup, func, slow / typ / fast
     - +0.589 / +2.647 / +3.227 ns
     - +0.177 / +2.646 / +3.227 ns
   * - Hold, func, slow / typ / fast
     - +0.360 / +0.215 / +0.110 ns
     - +0.358 / +0.215 / +0.110 ns
   * - Setup / hold, shift, slow
     - +19.218 / +0.360 ns
     - +19.217 / +0.358 ns
   * - Wire length, vias
     - 2,155,889 um, 189,550
     - 2,186,713 um, 192,352
   * - Power on the workload, static IR drop
     - 71.57 mW, 0.451%
     - 71.59 mW, 0.453%
   * - Coverage, lines / branches; mutants, all / control
     -
     - 99.755% / 98.221%; 96.7% / 95%
   * - DRC, LVS, equivalence, crossings, frozen layers
     - clean
     - clean, 13 of 13 frozen items

The checks of the ECO top's record run, each with its count of items passed
(sign-off's report of the run on b6149eb)::

    PASS lock 2, design 14, size 2, structure 7, placement 3, antenna 1, grid 7,
         crossings 8, parasitics 3, electrical 19, slack 48, corners 12, equiv 6,
         constrained 19, clocks 16, exceptions 3, sdc 23, macros 15, frozen 13,
         rtl 6, routing 6, bench 16, power 4, gatesim 24, lvs 12, coverage 3,
         ir 2, mutants 2, drc 3, levels 1, goals 3
    N/A  rebuilt (no view listed), faults (none listed), record (figures written)

Project checks
--------------

The checks of ``make signoff`` on the same build, every one passing:

- ``checks``, ``eco-checks``, ``grade-checks``, ``spares-checks`` and
  ``eco2-checks`` (kit cells, resets from unknown and random starts, assertion
  guard, testbench period, scan shift, flat timing, trace, TopMetal2 spacing,
  supply feeds, bridge race), 113 check lines passing and none failing.
  Flat timing of the ECO: func slow setup +0.133 ns, func fast hold +0.114 ns,
  shift slow setup +19.212 ns.
- The trace with extracted delays at both corners on the release 1.1 ECO, the
  grade, the spares build and the ECO of release 1.3.1. On the last::

    trace-sdf: slow annotation: PASS: 89042 cells, 348334 cell delays, 248235 of 248247 wires, 349395 timing checks
    trace-sdf: slow timing checks: PASS: no violation from 15000 ps on (906 before)
    trace-sdf: slow trace: PASS: 52980 cycles identical at every port
    trace-sdf: fast timing checks: PASS: no violation from 15000 ps on (89 before)
    trace-sdf: fast trace: PASS: 52980 cycles identical at every port

- ``make eco2-masks`` and its bad case, ``make eco2-wires-fails``::

    mask-diff: 5 of 13 masks changed: Metal1 Via1 Metal2 Via2 Metal3
    masks of the ECO with Metal1 held: rejected as expected
    the ECO wiring stage with a path of a changed net left out: rejected as expected
    Error: eco2_wires.tcl, 108 eco2-wires: 1 opens in the wiring as written back

- ``make eco2-bench`` on the RTL and with ``ECO2_BENCH_NETLISTS=1`` on the
  routed netlists (the ECO and the release 1.3 top, each with the release 1.3
  partition), both PASS: the twelve runs pass on release 1.3.1, four runs of
  release 1.1 (RTL) and of the release 1.3 netlist fail with their listed
  messages and report an older release at each of the 30 probe points, and
  each of the 13 bad cases is rejected by its own error line (RTL runs only).
- Capture hold at every top, each figure equal to its earlier record (release
  1.0 +0.497 / +0.168 ns, release 1.1 -1.377 / -0.630 ns, grade -1.647 /
  -0.730 ns, release 1.3 -1.314 / -0.635 ns, slow / fast), and on the ECO for
  the first time::

    capture-hold: tga_top-eco2 slow pclk->clk worst -1.311 ns u_bridge.request -> u_bridge.u_request_sync.meta/D (48 endpoints, 1 below 0, next +0.604 ns u_bridge.request_wdata[7] -> u_bridge.access_wdata[7]/D)
    capture-hold: tga_top-eco2 slow clk->pclk worst +2.229 ns u_csr.irq -> u_bridge.u_irq_sync.meta/D (36 endpoints, 0 below 0)
    capture-hold: tga_top-eco2 fast pclk->clk worst -0.634 ns u_bridge.request -> u_bridge.u_request_sync.meta/D (48 endpoints, 1 below 0, next +0.181 ns u_bridge.request_addr[3] -> u_bridge.access_addr[3]/D)
    capture-hold: tga_top-eco2 fast clk->pclk worst +0.929 ns u_csr.irq -> u_bridge.u_irq_sync.meta/D (36 endpoints, 0 below 0)

  The ECO changes no path of the bridge, so the request synchronizer's first
  stage misses hold in a capture of both clocks as in releases 1.1 and 1.3.
- ``make eco2-irq-pulse``: pass, and all five bad cases rejected.
- ``eco2-spef-connect-signoff`` after the runs, every changed net joined,
  driver to every load, in the flow's two and sign-off's three parasitics
  files, and a net cut by hand rejected::

    spef-connect: 812 changed nets, 163 of them only in build/tga_top-eco2/final.def
    spef-connect: build/signoff/tga_top-eco2/parasitics/slow_1p08V_125C.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent
    spef-connect: build/signoff/tga_top-eco2/parasitics/typ_1p20V_25C.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent
    spef-connect: build/signoff/tga_top-eco2/parasitics/fast_1p32V_m40C.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent
    spef-connect with one load cut off: rejected as expected

The probe sweep (``check-probe-sweep``) joined ``make signoff``'s checks in
9b5ea1b, after this run's commit, and was run on its own on the main build
(runs/eco2_bench.rst).

Release commit
--------------

Release 1.3.1 is tag v1.3.1, commit 4275497. Between b6149eb and 4275497 the
commits add the probe sweep (9b5ea1b), the hand-off of the ECO (28221c5,
4275497), the ECO's own synthesis netlist as a prerequisite of its sign-off
targets (e835b64), the bench's record and the recorded figures of
``tga_top-eco2`` (4caa7d5). None of them changes an input of any stage.

A second clean clone with an empty build folder, 8 threads, and the lock
beside it. The clone was made at 70d3a4b and moved forward as the commits
landed, each move changing no input of a stage: the levels were built at
70d3a4b, the ECO's synthesis netlist at e835b64, the sign-off runs started at
4caa7d5 (whose record holds the figures of ``tga_top-eco2``), and the clone was
moved to 4275497, which changes only the hand-off's make include, in the first
minutes of the ECO top's whole run::

    make spares-gds spares-sky130 eco2-gds eco2-sky130      # 70d3a4b
    make build/tga_top-eco2/1_synth.v                       # e835b64
    make signoff-release-tga_top-eco2                       # 4caa7d5, then 4275497

The levels took 4.7 minutes and gave the same routed netlists, DEFs,
partition views and ECO synthesis netlist as the record run, byte for byte,
and GDS files equal but for the dates. ``signoff-release-tga_top-eco2`` runs
the partition's whole run, the ECO top's whole run and then the ECO top's
``--release`` run::

    SIGNOFF PASS tga_port-spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tga_top-eco2: 32 passed; not applicable: rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s                                     (--release)
    SIGNOFF PASS tga_top-eco2: 32 passed; not applicable: rebuilt, faults             (--release)

The whole run took 53 minutes (DRC 3,162 s) and the ``--release`` run 15.

Without ``--record`` the whole runs compare their figures with the record
(``record`` passed at both). Every figure of the ECO top's report equals the
record run's, the simulation time aside, and its inputs differ only in the
GDS files' dates.

``make eco2-handoff`` and ``make eco2-handoff-fails`` on the same build at
4275497 (5.5 minutes): 40 files in ``build/handoff-eco2``, 25 read-backs
passing (GDS of both levels, LEF and Liberty at three corners, the
partition's parasitics, the standalone constraints of both modes at three
corners, both netlists proved equal to the patched RTL), the trace of 52,982
cycles identical, and every file equal to its build file. The abstract
(``tga_top.lef``) is byte for byte that of release 1.3. The MANIFEST begins::

    # Catskill-TGA hand-off from commit 4275497
    # tracked files changed in the working tree: none
    handoff-check: PASS: 40 views in build/handoff-eco2: 38 equal to their build files byte for byte, 0 GDS equal but for dates, 2 written by the hand-off itself; MANIFEST lists exactly these 40 files with their sizes and digests
    the hand-off check with the typical SDF removed and the netlist altered: rejected as expected

Its first try on this build stopped before any copy: the hand-off kept the
partition's standalone constraints from being remade, which also kept them
from being made on a build without release 1.3's hand-off. 4275497 makes them
in the spares build first.

``make eco2-picture`` on the same build drew the same picture, pixel for pixel
(doc/tga_top_eco2_change.png).

Not run or not checked
----------------------

- Capture hold has no limit, and the miss at the request synchronizer stands
  as in release 1.1 (integration notes, Capture).
- The probe sweep runs the RTL of the bridge and register block, not the
  netlists (runs/eco2_bench.rst, Weaknesses of the sweep).
- Releases 1.0 to 1.3 were signed off again in the same run, but their
  hand-offs were not made again.
