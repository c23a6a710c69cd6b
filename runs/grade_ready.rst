150 MHz grade made ready to sign off
====================================

Release 1.2 left both grade configurations open on the locked testbench's
line-rate run, on a gate-level case before the first reset and on the trace
with extracted delays. The testbench proposal (runs/proposed_bench.rst) and
the guarded assertions (runs/assert_guard.rst) answer them. This record
covers two questions on the grade's layout from the review of release 1.2,
the build that follows from them, and a rehearsal of the grade's sign-off with
the proposed testbench in place. Router runs used 4 or 8 threads as stated,
one corner a session.

Memory Liberty
--------------

Review case G10 noted that the template store reports capacitance over the
platform copy of its Liberty. The flow takes a view from the flow's platform
where one exists and from the PDK otherwise (``flow/libs.tcl``, and
``memory_lib`` in the Makefile for synthesis). Sign-off's own timing scripts
show what it reads.

.. list-table::
   :header-rows: 1

   * - Memory
     - Level
     - Flow (synthesis and layout)
     - Sign-off
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - partition
     - PDK
     - PDK
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - partition
     - PDK
     - PDK
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - top, trial log
     - PDK
     - PDK
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - top, template store
     - platform copy
     - a copy equal to the PDK's, byte for byte at every corner

The platform copy and the PDK's file differ in one line at each corner: the
read data bus ``A_DOUT`` has ``max_capacitance : "6.4e-14"`` in the platform
copy and ``0.064`` in the PDK's. The library counts capacitance in pF, so the
platform copy's limit is zero in effect, and sign-off mends that line before it
reads the view. Repair in the flow saw every read pin of the template store
over its limit, and warned at stages 6, 8 and 10 of both the release and the
grade top::

    [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met
    at 64 driver(s), such as u_trial_ctrl.u_loader.u_store.u_macro/A_DOUT[32].

The released builds are left as they are. A grade build with
``GRADE_MEMORY_VIEWS=kit`` reads the PDK's Liberty for every memory, in
synthesis and in the layout. Stages 5 to 10 of the grade top, rerun from the
released floorplan with that change alone, lost the warnings, 0.19% of the
cell area and 402 cells, and ended global routing with +0.598 ns of setup
slack against +0.033 ns.

Against the PDK's limits, the routed grade levels of release 1.2 (sign-off's
parasitics, ``report_check_types``, no violator at any corner):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst transition, slow / typ / fast (limit)
     - Worst capacitance, slow / typ / fast (limit 64 fF)
   * - ``tga_port-grade150``
     - ``u_rx_counters.u_ram.u_macro/B_DIN[27]`` 0.334 / 0.200 / 0.119 ns
       (0.595 / 0.476 / 0.380 ns)
     - ``u_calendar.u_macro/A_DOUT[15]`` 23.8 / 21.8 / 19.8 fF
   * - ``tga_top-grade150``
     - ``u_store.u_macro/A_DIN[19]`` 0.273 / 0.174 / 0.111 ns
       (0.595 / 0.476 / 0.380 ns)
     - ``u_log.u_macro/A_DOUT[20]`` 16.1 / 14.8 / 13.6 fF

The other half of G10 still holds in the grade: against the flow's own 1.0 ns
data slew limit the grade partition has three pins over it (``_11988_/B`` and
``_11987_/B`` at 1.063 ns, ``rebuffer6962/X`` at 1.052 ns), and the top none.
Neither limit is a sign-off limit.

Weak inverters on the CSR read path
-----------------------------------

The grade top's worst setup path at sign-off, the CSR read into
``u_bridge.rdata_hold[10]`` (+0.345 ns), spends 1.79 ns in four small
inverters. Two are ``inv_2`` and two ``inv_1``, not four of drive 1 as
runs/grade.rst first said. All four were created with these masters by the
setup repair behind the clock tree, and no later stage resized them. Their
loads at each repair stage, from the stage's own estimate, and on extracted
wires:

.. list-table::
   :header-rows: 1

   * - Cell
     - After the tree (estimate)
     - Global route (estimate)
     - Extracted
   * - ``rebuffer7782``, ``inv_2``
     - 94 fF, 0.359 ns
     - 84 fF, 0.334 ns
     - 113 fF, 0.429 ns
   * - ``rebuffer7783``, ``inv_1``
     - 36 fF, 0.410 ns
     - 39 fF, 0.379 ns
     - 39 fF, 0.421 ns
   * - ``rebuffer7985``, ``inv_2``
     - 98 fF, 0.284 ns
     - 82 fF, 0.240 ns
     - 135 fF, 0.378 ns
   * - ``rebuffer7986``, ``inv_1``
     - 51 fF, 0.475 ns
     - 36 fF, 0.357 ns
     - 67 fF, 0.575 ns
   * - Path slack
     - +0.768 ns
     - +1.012 ns
     - +0.274 ns
   * - Setup margin of that repair
     - 0.05 ns
     - 0.20 ns
     - 0.05 ns

The repair's reports give the cause. The path met its margin at every repair
stage, so no stage worked on it: the estimates before routing read these long
nets up to 40% light, and the one repair that sees the extracted loads found
nothing to do (``worst slack max 0.274``, ``RSZ-0098 No setup violations
found``, ``route repair: 0 cells added, resized or moved``). No other bound
catches the cells. Their slews (0.23 to 0.46 ns) are far under the 1.0 ns limit
of the constraints, their loads far under the library's 300 and 600 fF, and
no drive-1 cell is barred. The cause is where repair stops, a setting of the
flow.

``GRADE_ROUTE_REPAIR_MARGIN`` sets the margin of the grade top's repair on
extracted wires. Judged on that repair and its incremental global route, from
the released routed top and stopped before detailed routing:

.. list-table::
   :header-rows: 1

   * - Margin
     - Cells changed
     - ``rebuffer7986``
     - ``rdata_hold[10]``
     - Worst CSR read
     - Worst setup
   * - 0.05 ns (release 1.2)
     - 0
     - ``inv_1``
     - +0.274 ns
     - +0.274 ns
     - +0.274 ns
   * - 0.30 ns
     - 1 resized
     - ``inv_4``
     - +0.593 ns
     - +0.370 ns
     - +0.345 ns
   * - 0.40 ns
     - 3
     - ``inv_4``
     - +0.593 ns
     - +0.426 ns
     - +0.345 ns, 1,436 nets torn up
   * - 0.60 ns
     - 4
     - ``inv_4``
     - +0.593 ns
     - +0.426 ns
     - +0.345 ns, 2,895 nets torn up

Above +0.345 ns the worst path is a scan input's budget into the APB reset
synchronizer, which sizing cannot mend, so a larger margin only tears up more
routes. We take 0.30 ns. Barring ``inv_1`` and ``buf_1`` from repair was also
tried on stages 5 to 10. It removed the named cells, but the weakness moved to
drive-2 repeaters and drive-1 gates, and the clock group lost 0.2 ns through a
changed tree, so it was not taken.

The next grade build
--------------------

Both options were built together on commit f423eae (8 threads), the partition
and the top from synthesis, with ``make GRADE_MEMORY_VIEWS=kit
GRADE_ROUTE_REPAIR_MARGIN=0.30 grade-gds`` in a scratch copy. The partition's
memories have only the PDK's views, so its build equals release 1.2's byte for
byte. The top, by stage, at the slow corner (the flow's own figures):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 grade top
     - Next build
   * - Detailed placement, setup
     - +0.547 ns
     - +0.678 ns
   * - Clock tree and repair, setup / hold
     - +0.585 / +0.143 ns
     - +0.611 / +0.143 ns
   * - Global route and repair, setup / hold
     - +0.033 / +0.148 ns
     - +0.654 / +0.119 ns
   * - Gcell edges over the adjusted capacity at global route
     - 3,977
     - 2,013
   * - Extracted, before the repair on extracted wires
     - +0.274 ns
     - +0.306 ns
   * - Repair on extracted wires
     - nothing to do at 0.05 ns
     - nothing to do at 0.30 ns
   * - Cell area after routing
     - 5,020,304 um2
     - 5,014,509 um2
   * - Capacitance warnings of repair (RSZ-9601)
     - 3 stages
     - none

With the PDK's memory view the top's global routing lost half its congestion
and ended with +0.62 ns more setup slack. On extracted wires the worst path
had +0.306 ns, above the 0.30 ns margin, so the repair on extracted wires had
nothing to do in this build, and the margin did not act.

The first build of these options failed sign-off's ``crossings`` check: the
scan stitch had put ``u_bridge.u_irq_sync.meta``, a synchronizer's first
stage, last in a chain's ``pclk`` segment, where it fed the lockup latch. The
stitch already kept such a flop from a chain's end, and now keeps it from the
end of the ``pclk`` segment too (commit 7f2ab9f). The release, ECO and
release 1.2 grade chains were unchanged by that. The same build also showed
that the options, given on make's command line, reached the release levels'
stages through the environment; they now reach grade builds only (commit
f423eae).

The CSR read path in this build has +0.432 ns at sign-off (the build's worst
setup path, +0.354 ns, is the enable of the trial controller's totals clock
gate; this paragraph first gave the CSR path that figure), through other
cells, and still carries small ones: an ``inv_2`` on 218 fF (0.454 ns), a
``buf_1`` on 61 fF (0.389 ns) and an ``inv_1`` (0.357 ns). The estimates still
read its nets light, and a margin above the extracted slack is what makes the
repair act on them. The next build would take the margin to 0.40 ns, which on
the release 1.2 top sized three cells and routed 1,436 nets again, and judge
it on the extracted layout.

Rehearsal of the grade's sign-off
---------------------------------

This is a rehearsal, not a sign-off. A scratch copy of commit f423eae held the
proposed testbench files (``proposed/tb``, ``proposed/eco/tb.patch`` and
``proposed/tests/trace_sdf_tb.sv``) in place of the locked ones, and a copy of
the lock beside it held the same files, with the locked limits unchanged
(``signoff lock``: LOCK PASS). The grade's pending rows for the bench,
``gatesim``, coverage and mutants were taken out. The grade was built with
both options as above. ``signoff run`` (version 1.6d) ran on
``tga_port-grade150`` and ``tga_top-grade150`` side by side, with
``--record`` so that the copy's figures were written rather than compared
with main's. The project's trace comparison with extracted delays ran on the
same build at both corners (``make grade-trace-sdf``, 2 threads).

::

    PASS  coverage     3 of 3 items passed, 307 s
    PASS  gatesim      24 of 24 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  drc          3 of 3 items passed, 2453 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tga_port-grade150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tga_top-grade150: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, func, slow / hold, fast
     - +1.006 / +0.123 ns
     - +0.354 / +0.124 ns
   * - Bench, twelve runs at 6.666 ns
     - 12 of 12
     - 12 of 12
   * - Gate-level runs, both netlists, random starts 1 to 3 and all ones
     - 24 of 24
     - 24 of 24
   * - Coverage, lines / branches
     - 100% / 97.66%
     - 99.75% / 98.20%
   * - Mutants, all / control
     - 86.7% / 85%
     - 96.7% / 95%
   * - Power on the workload
     - 16.53 mW
     - 77.6 mW
   * - Static IR drop
     - 0.047%
     - 0.489%
   * - Placed cells, cell area
     - 17,383, 378,273 um2
     - 22,710, 410,463 um2
   * - ``frozen``: ports, pins, pin order, outline against the release DEF
     - holds
     - holds

The trace with extracted delays, which release 1.2 could not hold, matched the
sky130 reference at both corners, with every delay and timing check applied
and none violated after the power-on reset::

    trace-sdf: slow trace: PASS: 53702 cycles identical at every port
    trace-sdf: fast trace: PASS: 53702 cycles identical at every port

Against release 1.2's grade top, the next build places 347 fewer cells
(22,710), has 1.4% less cell area and draws 77.6 mW against 78.5 mW, with
setup +0.354 ns against +0.345 ns and hold +0.124 ns against +0.132 ns.

The partition and the top ran side by side, as ``make signoff`` does not, and
three attempts did not stand. The first two were stopped, once for the
review's fixes to the proposed testbench and once for the scan stitch fault
above. In the third the top's ``drc`` failed with 1,024 markers of
``metal1_pin_Offgrid`` inside the partitions, all in the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV``, whose Metal1 pin shapes lie on a 1 nm grid. The top
had started before the partition's own run had passed ``drc`` and ``lvs``, so
sign-off read the partition flat instead of as a checked black box. The run
above started after the partition's had passed, and notes the partition as
such. The kit's SRAM layout, read flat, breaks that rule, and only a flat
read sees it, since sign-off takes the kit's macros as black boxes.

Not run in the rehearsal: ``--release``, the project's other checks on this
build, and the hand-off.

A 0.40 ns margin on the signed-off build
----------------------------------------

The grade's settings are now those of the rehearsed build: the PDK's memory
Liberty and a 0.30 ns margin on the repair on extracted wires, given by the
grade's make with no option (commit 84f50a4). The build that release 1.2.1
signs off equals the rehearsed one byte for byte (runs/release.rst).

The CSR read path of that build still runs through three small cells. The
repair on extracted wires was run again on the rehearsal's routed top, which
the signed-off build equals, with a 0.40 ns margin, from its
``11_detail_route`` database and stopped after the
incremental global route, before detailed routing, with the 0.30 ns margin
beside it as the control (4 threads, slow corner, the flow's own extraction;
the nets that the repair touched are timed on its estimate). The CSR path
through ``u_csr.sel_index[0]`` to ``u_bridge.rdata_hold[10]``:

.. list-table::
   :header-rows: 1

   * - Cell on the path
     - Load (extracted)
     - 0.30 ns margin
     - 0.40 ns margin
   * - ``_12972_``
     - 229 fF
     - ``inv_2``, 0.475 ns
     - ``inv_8``, 0.204 ns
   * - ``rebuffer3760``
     - 62 fF
     - ``buf_1``, 0.395 ns
     - ``buf_1``, 0.385 ns
   * - ``remap7081``
     - 33 fF
     - ``inv_1``, 0.358 ns
     - ``inv_1``, 0.358 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.30 ns margin
     - 0.40 ns margin
   * - Cells resized or moved
     - 0
     - 5 (``_12972_`` to ``inv_8``, ``rebuffer5678`` ``buf_2`` to ``buf_8``,
       three NOR gates to drive 2, three of them moved by up to 16 um)
   * - Nets routed again
     - 0
     - 14
   * - Gcell edges over the adjusted capacity after the incremental route
     - none
     - 1, by one track
   * - Worst setup, slow
     - +0.306 ns
     - +0.480 ns, on the repair's estimate for the changed nets
   * - Worst hold, slow
     - +0.358 ns
     - +0.358 ns
   * - Cell area
     - 5,014,509 um2
     - 5,014,549 um2
   * - Power, the flow's estimate at slow
     - 41.9500 mW
     - 41.9517 mW

The larger margin removes the ``inv_2`` on 229 fF, but the ``buf_1`` and the
``inv_1`` stay, and the path then meets the margin through them. It costs 14
rerouted nets, one gcell edge over its adjusted capacity and a little power.
Since the cells do not all go and other figures lose, the 0.40 ns margin is
not taken, and the grade keeps 0.30 ns. The sign-off's +0.432 ns on this path
stands. Removing the ``buf_1`` and the ``inv_1`` needs a repair that sees the
path's extracted loads and is asked for more than the margin, not a larger
margin alone.
