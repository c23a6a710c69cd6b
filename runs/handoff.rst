Hand-off views
==============

``make handoff THREADS=4`` ran at commit 91f6f07 on a copy of the routed build
of both levels, whose layout stages were reused because their inputs had not
changed. Earlier runs of the target on that copy had written the partition's
final DEF, GDS and timing, the top's views, parasitics and timing, and the
sky130 reference again, so the last run found them up to date and spent its
time on the trace comparison and the read-back. It took 2 minutes 17 seconds
and left 25 files and a MANIFEST in ``build/handoff/``. The only tracked files
that differed from the commit were the two limits files copied from the lock.

::

    # Catskill-TGA hand-off from commit 91f6f07
    # tracked files changed in the working tree: signoff/tga_port.limits.toml signoff/tga_top.limits.toml
    # size in bytes, sha256, file, what made it
      24507274  2ec45d13d8f7...  tga_port/tga_port.gds  routed DEF streamed with the cell and block GDS by KLayout (flow/merge_gds.py)
        116977  0c53886fd617...  tga_port/tga_port.lef  abstract of the routed database by the router (flow/abstract.tcl)
        625754  a0f0e1bb73ec...  tga_port/tga_port_slow.lib  timing model of the routed database at the slow corner by the router (flow/abstract.tcl)
      26646527  da41f4cbddb9...  tga_port/tga_port_slow.spef  extraction of the routed database at the slow corner by the router (flow/extract.tcl)
      63460966  7269f18ac426...  tga_top/tga_top.gds  routed DEF streamed with the cell and block GDS by KLayout (flow/merge_gds.py)
        998486  ed370e74b8a8...  tga_top/tga_top_slow.lib  timing model of the routed database at the slow corner by the router (scripts/block_views.tcl)
       9620392  b56903be77f4...  sky130/tga_top.v  sky130 reference netlist at 12 ns by synthesis (make sky130)
           317  ab16d33a1816...  checks/trace.log  trace comparison of the sky130 reference and the routed netlists (make check-trace)

The trace comparison passed on the routed netlists:

::

    trace: 52982 cycles in build/checks/trace/sky130.txt, 52982 in build/checks/trace/ihp.txt
    trace: 0 cycles with an unknown port value in build/checks/trace/ihp.txt
    trace: PASS: 52982 cycles identical at every port

Read-back
---------

Each view was read once by a tool that did not write it (``make
handoff-readback``, log in ``build/handoff/checks/readback.log``). All 13
read-backs passed.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - What was held
     - Result
   * - GDS of both levels
     - KLayout
     - one top cell of the level's name, a cell for each of the DEF's masters
       and none empty, a drawn layer for each metal and cut that the DEF routes
       on, outline equal to the DEF's die and the LEF's size
     - partition 340 cells, 56 masters, Metal1 to TopMetal1, 1,329.12 x
       839.16 um. Top 380 cells, 63 masters, Metal1 to TopMetal2, 5,456.64 x
       1,228.50 um
   * - partition LEF and Liberty, each corner
     - OpenROAD
     - LEF, Liberty and netlist with the same 245 signal pins, the top's routed
       netlist linked with them and its parasitics, slack within 10 ps of the
       flow's own final timing
     - see below
   * - partition parasitics, each corner
     - OpenROAD
     - read with the partition's own netlist, no node left unmatched, slack
       within 10 ps of the flow's own final timing
     - see below
   * - top LEF and Liberty, each corner
     - OpenROAD
     - LEF, Liberty and netlist with the same 416 signal pins, linked in a chip
       of one instance with the top's constraints
     - see below
   * - top parasitics, each corner
     - OpenROAD
     - read with the top's netlist in the partition's read-back above
     - no node left unmatched
   * - routed netlists
     - the equivalence checker
     - routed netlist against the RTL, scan held off, scan outputs taken off
       both. At the top the partitions are boxes compared at their pins
     - partition and top equivalent

.. list-table::
   :header-rows: 1

   * - Design as read back, func mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Flow's own final timing (ns)
   * - top with the partition's view and the top's parasitics
     - slow
     - +0.529
     - +0.264
     - +0.527, +0.264
   * -
     - typ
     - +2.309
     - +0.151
     - not reported
   * -
     - fast
     - +3.000
     - +0.079
     - +3.000, +0.079
   * - partition with its own parasitics
     - slow
     - +0.634
     - +0.332
     - +0.633, +0.331
   * -
     - typ
     - +2.095
     - +0.205
     - not reported
   * -
     - fast
     - +2.693
     - +0.121
     - +2.693, +0.121
   * - chip of one top on the top's view, ideal clocks
     - slow
     - +1.432
     - +0.457
     - not comparable
   * -
     - typ
     - +2.532
     - +0.262
     - not comparable
   * -
     - fast
     - +3.171
     - +0.156
     - not comparable

The two timers part by at most 2 ps.

The equivalence checker proved both routed netlists equal to the RTL, with
``scan_en`` and ``test_mode`` held at 0 and from a reset. The partition was run
with ``rst_n`` held for four ``clk`` cycles and three boxes (its memories)
compared at their pins, in 4 seconds. The top was run with both resets held,
six boxes (four partitions and two memories) and the guard against pulses off,
since it has two clocks, in 8 seconds. At the top the checker dropped the
106,107 fill cells and let off the 976 antenna diodes, which only load a net.
The first partition's scan inputs were put back on the scan pins in the checked
copy, as in the RTL (``tools/README.rst``).

Bad inputs
----------

``make handoff-readback-fails`` gave each read-back one bad copy, and each was
rejected:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - partition GDS cut at 10 MB
     - ``readback-gds: FAIL: ... tga_port.gds cannot be read: Unexpected end-of-file (position=9999996, ...)``
   * - partition LEF cut at line 2,000
     - ``[ERROR ODB-0292] LEF data from ... tga_port.lef is discarded due to errors``
   * - partition slow Liberty cut at line 3,000
     - ``[ERROR STA-0164] ... tga_port_slow.lib line 3001, syntax error``
   * - fast parasitics given as the slow ones
     - setup WNS +0.740 ns against the flow's +0.633 ns, ``the read-back differs from the flow's timing``
   * - partition netlist with ``tx_tdata[0]`` and ``tx_tdata[1]`` crossed
     - ``readback-equivalence: FAIL: tga_port, exit 1``, the checker having found
       ``tx_tdata[0]`` different

With the hand-off folder missing, every read-back failed on its first file
(exit 1 or 2). An early version of the target, whose command lines could not
be started, failed every GDS and view read-back with exit 127.

Found on the way
----------------

The copied build held top views written before the top was last routed, with
an earlier die. The GDS read-back, first run by hand on the build as copied,
stopped on them:

::

    readback-gds: outline GDS 0.000 0.000 5456.640 1228.500, DEF 0.000 0.000 5456.640 1228.500, LEF 0.000 0.000 5529.600 1239.840 um
    readback-gds: FAIL: the GDS outline differs from the LEF size

``make handoff`` then wrote the top's views, parasitics and final timing again
from the routed database, and the read-back passed.

The top's constraints drive ``clk`` and ``pclk`` with an ``sg13g2_buf_4``, so
its views are now written through ``scripts/block_views.tcl``, which keeps that
driver off the clock ports as the partition's constraints do when
``TIMING_VIEW`` is set. The written constraints were seen without the clock
drivers (219 driving-cell lines against 221). A slow view written with the
drivers was byte for byte the same as one without, so the router's view writer
does not count the driver into the arcs here.

The view writer warns that it leaves out path exceptions with ``-through`` or
``-to``, which in the top are the bounds between ``pclk`` and ``clk``. The
integration notes list this.

Not checked
-----------

* KLayout both streamed and read back the GDS. The read-back holds it to the
  DEF and LEF as text, not to KLayout's own reading of the DEF. DRC and LVS
  were not run on the hand-off GDS. The whole sign-off runs at 960c600 ran them
  on a layout built from the same RTL, constraints and flow.
* The views were timed in the ``func`` mode only. The ``shift`` constraints
  were copied, not read back.
* The top's views were timed only in a chip of one instance with ideal clocks,
  so their slack is that of the port paths and cannot be compared with the
  routed top.
* The view's latest ``clk`` insertion at the slow corner (2.259 ns) lies
  0.25 ns below the latest register of the routed report (2.506 ns). The cause
  was not found.
* The typical corner has no final timing of the flow, so its read-back is held
  to nothing but a clean read and a slack.
* The trace comparison leaves out ``scan_out``, as in ``runs/checks.rst``.

Release build at 0d593bd
------------------------

``make handoff THREADS=4`` ran again at commit 0d593bd, on a copy of the two
routed levels of the release build. The stamps of every layout stage matched
the copy, and the checkout's files were dated before it, so no stage and none
of the final DEF, GDS or timing was redone. The run wrote the top's views and
parasitics at the three corners and the sky130 reference, then ran the trace
comparison and the read-back, in about 3 minutes. The MANIFEST lists 25 files:

::

    # Catskill-TGA hand-off from commit 0d593bd
    # tracked files changed in the working tree: none
    # size in bytes, sha256, file, what made it

The trace comparison passed with 52,982 identical cycles and no unknown port
value. All 13 read-backs passed:

::

    readback gds tga_port: pass (build/readback/gds_tga_port.log)
    readback gds tga_top: pass (build/readback/gds_tga_top.log)
    readback views tga_port slow: pass (build/readback/views_tga_port_slow.log)
    readback parasitics tga_port slow: pass (build/readback/parasitics_tga_port_slow.log)
    readback views tga_top slow: pass (build/readback/views_tga_top_slow.log)
    readback views tga_port typ: pass (build/readback/views_tga_port_typ.log)
    readback parasitics tga_port typ: pass (build/readback/parasitics_tga_port_typ.log)
    readback views tga_top typ: pass (build/readback/views_tga_top_typ.log)
    readback views tga_port fast: pass (build/readback/views_tga_port_fast.log)
    readback parasitics tga_port fast: pass (build/readback/parasitics_tga_port_fast.log)
    readback views tga_top fast: pass (build/readback/views_tga_top_fast.log)
    readback netlist tga_port: pass (build/readback/equivalence_tga_port.log)
    readback netlist tga_top: pass (build/readback/equivalence_tga_top.log)

The GDS read-back found 340 cells and 55 masters in the partition and 380
cells and 62 masters at the top, with the outlines of the earlier build. Both
routed netlists were proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Design as read back, func mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Flow's own final timing (ns)
   * - top with the partition's view and the top's parasitics
     - slow
     - +0.609
     - +0.202
     - +0.608, +0.202
   * -
     - typ
     - +2.637
     - +0.110
     - not reported
   * -
     - fast
     - +3.221
     - +0.056
     - +3.221, +0.056
   * - partition with its own parasitics
     - slow
     - +0.731
     - +0.341
     - +0.730, +0.343
   * -
     - typ
     - +2.454
     - +0.220
     - not reported
   * -
     - fast
     - +2.916
     - +0.102
     - +2.916, +0.103
   * - chip of one top on the top's view, ideal clocks
     - slow
     - +2.048
     - +0.429
     - not comparable
   * -
     - typ
     - +2.915
     - +0.247
     - not comparable
   * -
     - fast
     - +3.393
     - +0.148
     - not comparable

``make handoff-readback-fails THREADS=4`` rejected each of the five bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - partition GDS cut at 10 MB
     - ``readback-gds: FAIL: ... tga_port.gds cannot be read: Unexpected end-of-file (position=9999996, ...)``
   * - partition LEF cut at line 2,000
     - ``readback-views: FAIL: tga_port slow: ... tga_port.lef: ODB-0292``
   * - partition slow Liberty cut at line 3,000
     - ``readback-views: FAIL: tga_port slow: ... tga_port_slow.lib: STA-0164``
   * - fast parasitics given as the slow ones
     - setup WNS +0.843 ns against the flow's +0.730 ns, ``the read-back differs from the flow's timing``
   * - partition netlist with ``tx_tdata[0]`` and ``tx_tdata[1]`` crossed
     - ``readback-equivalence: tga_port not proved, exit 1``, the checker having
       found ``tx_tdata[0]`` different

The top's ``clk`` pin now loads 0.024 pF in the slow view, against 0.110 pF at
91f6f07, and the edge at the pin is 0.061 ns instead of 0.188 ns. The root
inverter of the ``clk`` tree stands about 15 um below the pin in this layout,
where it stood about 340 um below it before. The integration notes take their
clock, tree and scan figures from this run.

The points of the earlier Not checked list still hold. The view's latest
``clk`` insertion at the slow corner is now 2.272 ns against 2.414 ns at the
latest register of the routed report, 0.14 ns apart, and the cause was not
found.

Standalone constraints at 7837bb0
---------------------------------

The hand-off at 0d593bd copied the committed constraints, which source the
sign-off command's helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``.
The helper is not part of the hand-off, so chip integration could not read
them. ``scripts/standalone_sdc.tcl`` now writes, for each level, mode and
corner, a copy in which the helper's file and calls are replaced by the early
and late rising arrival at the helper's reference register, measured in the
router on the routed database with the hand-off's parasitics of that corner.
The copies are per corner because the arrival moves by more than a
nanosecond (``clk`` at the top: 2.196 ns late at slow, 0.948 ns at fast). The
committed constraints are unchanged.

``make handoff THREADS=4`` ran at commit 7837bb0, with no tracked file changed,
on a copy of the two routed levels of the release build at 0d593bd. No layout
stage was redone. The run wrote the twelve standalone constraint files, ran the
trace comparison (52,982 identical cycles, no unknown port value) and the
read-back, in 4 minutes 49 seconds. The MANIFEST lists 33 files, the twelve
constraint files in place of the four committed ones. All 25 read-backs passed, the
twelve new ones among them:

::

    readback constraints tga_port func slow: pass (build/readback/constraints_tga_port_func_slow.log)
    readback constraints tga_port func typ: pass (build/readback/constraints_tga_port_func_typ.log)
    readback constraints tga_port func fast: pass (build/readback/constraints_tga_port_func_fast.log)
    readback constraints tga_port shift slow: pass (build/readback/constraints_tga_port_shift_slow.log)
    readback constraints tga_port shift typ: pass (build/readback/constraints_tga_port_shift_typ.log)
    readback constraints tga_port shift fast: pass (build/readback/constraints_tga_port_shift_fast.log)
    readback constraints tga_top func slow: pass (build/readback/constraints_tga_top_func_slow.log)
    readback constraints tga_top func typ: pass (build/readback/constraints_tga_top_func_typ.log)
    readback constraints tga_top func fast: pass (build/readback/constraints_tga_top_func_fast.log)
    readback constraints tga_top shift slow: pass (build/readback/constraints_tga_top_shift_slow.log)
    readback constraints tga_top shift typ: pass (build/readback/constraints_tga_top_shift_typ.log)
    readback constraints tga_top shift fast: pass (build/readback/constraints_tga_top_shift_fast.log)

Each standalone file was read by OpenROAD, which did not write it, in a
session without the helper, with ``source`` refused, on the level's hand-off
netlist and parasitics (the top with the partition's view). Every file loaded
with no error or warning, left no clock ideal, and timed the level:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup WNS, hold WNS read (ns)
     - Flow's own final timing (ns)
     - Port paths read: input setup, hold, output setup, hold (ns)
     - Generator, without the common-path credit (ns)
   * - ``tga_port``, ``func``
     - slow
     - +0.731, +0.341
     - +0.730, +0.343
     - +1.616, +0.417, +2.450, +0.412
     - +1.616, +0.416, +2.449, +0.413
   * -
     - typ
     - +2.454, +0.219
     - not reported
     - +2.454, +0.219, +2.979, +0.230
     - +2.454, +0.220, +2.979, +0.230
   * -
     - fast
     - +2.916, +0.102
     - +2.916, +0.103
     - +2.916, +0.113, +3.282, +0.126
     - +2.916, +0.114, +3.282, +0.126
   * - ``tga_port``, ``shift``
     - slow
     - +28.357, +0.341
     - +28.357, +0.343
     - +28.357, +0.417, +28.536, +0.412
     - +28.357, +0.416, +28.537, +0.413
   * -
     - typ
     - +28.962, +0.219
     - not reported
     - +28.962, +0.219, +29.029, +0.230
     - +28.961, +0.220, +29.030, +0.230
   * -
     - fast
     - +29.281, +0.102
     - +29.281, +0.103
     - +29.281, +0.113, +29.306, +0.126
     - +29.281, +0.114, +29.306, +0.126
   * - ``tga_top``, ``func``
     - slow
     - +0.609, +0.202
     - +0.608, +0.202
     - +1.597, +0.453, +2.103, +0.407
     - +1.598, +0.453, +2.101, +0.408
   * -
     - typ
     - +2.637, +0.110
     - not reported
     - +2.637, +0.253, +2.960, +0.253
     - +2.637, +0.253, +2.959, +0.253
   * -
     - fast
     - +3.221, +0.056
     - +3.221, +0.056
     - +3.221, +0.150, +3.435, +0.147
     - +3.221, +0.150, +3.436, +0.147
   * - ``tga_top``, ``shift``
     - slow
     - +19.089, +0.202
     - +19.089, +0.202
     - +24.057, +0.414, +27.603, +0.407
     - +24.054, +0.413, +27.601, +0.408
   * -
     - typ
     - +19.354, +0.110
     - not reported
     - +26.254, +0.233, +28.460, +0.253
     - +26.253, +0.233, +28.459, +0.253
   * -
     - fast
     - +19.499, +0.056
     - +19.499, +0.056
     - +27.518, +0.142, +28.935, +0.147
     - +27.518, +0.143, +28.936, +0.147

The whole-design slack agrees with the flow's final reports within 2 ps. The
read-back allows 10 ps, as the other read-backs do, because the two timers part
by a few picoseconds while a file of another corner moves the port paths by
hundreds. The port paths are held to the generator's own timing of the routed
layout with the helper, with the credit for the common clock path left out,
also within 10 ps, and agreed within 3 ps. That credit is what the values
cannot carry. Through its reference pin the flow's timer gives an output path
credit for the clock path that the launching register shares with the
reference register, up to 31 ps here (partition, slow, output setup 2.480
against 2.449 ns and hold 0.444 against 0.413 ns). Input paths get no credit in
either form. The whole-design slack may therefore lie below the flow's by the
largest credit that the generator measured, plus the 10 ps.

``make handoff-readback-fails THREADS=4`` rejected all eight bad inputs, the
five earlier ones and three new ones:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - partition ``func`` slow constraints replaced by the committed file, which
       sources the helper
     - ``tga_port.func.slow.sdc, 27 the constraints source /opt/signoff/sdc.tcl, which the hand-off does not hold``
   * - the same file without its ``clk_late_arrival`` line
       (``tests/cases/standalone_sdc_missing_value.sed``)
     - ``tga_port.func.slow.sdc, 40 can't read "clk_late_arrival": no such variable``
   * - the fast corner's file read at the slow corner
     - ``the port paths differ from the generator's (2.375 -0.224 1.965 1.057 against 1.616 0.416 2.449 0.413)``

The last case shows why one file per corner is needed. With the fast arrivals
the partition's input hold reads -0.224 ns at the slow corner, where it has
0.416 ns.

Timing views, one corner a session
----------------------------------

Both view rules write each corner in a session of its own, and the logs of
the views in this build show only that corner's libraries read (the top's with
the partition's view of the same corner). The Makefile now also passes
``CORNERS`` as that one corner, so a ``CORNERS`` in the caller's environment
cannot load two, and the top's view of a corner depends on the partition's view
of the same corner. The fast views carry fast delays. First entry of the clock
to output table (smallest slew and load) in ns:

.. list-table::
   :header-rows: 1

   * - View, pin
     - slow
     - typ
     - fast
   * - ``tga_port``, ``tx_tdata[0]``
     - 1.929
     - 1.206
     - 0.801
   * - ``tga_port``, ``cnt_rd_valid``
     - 1.873
     - 1.166
     - 0.771
   * - ``tga_port``, ``scan_out[0]``
     - 2.155
     - 1.331
     - 0.871
   * - ``tga_top``, ``tx0_tdata[0]``
     - 2.833
     - 1.807
     - 1.235
   * - ``tga_top``, ``prdata[0]``
     - 0.813
     - 0.511
     - 0.342
   * - ``tga_top``, ``scan_out[0]``
     - 3.727
     - 2.336
     - 1.553

The fast figures are 0.40 to 0.44 of the slow ones at both levels, so neither
fast view holds the slow delays.

Crossing bounds and the top's views
-----------------------------------

The view writer warns in each of the top's view logs that it leaves out
exceptions with ``-through`` or ``-to``. We listed the related clock of every
timing arc in ``tga_top_slow.lib`` and ``tga_top_fast.lib``. Each pin is timed against one clock (APB pins,
``presetn``, ``scan_in[1]`` and ``scan_in[2]`` against ``pclk``, the stream
pins, ``rst_n``, ``scan_in[0]``, ``scan_in[3]`` and ``scan_out`` against
``clk``), and no arc runs from pin to pin. The bounds between ``clk`` and
``pclk`` therefore act only between registers inside the top, which no view
carries, and the integration notes say so instead of adding them.

Insertion gap of the top's view
-------------------------------

The 0.14 ns between the view's latest ``clk`` insertion at the slow corner
(2.272 ns at the 0.063 ns edge of the chip of one top) and the latest register
of the routed report (2.414 ns) comes from two things that the routed report
counts and the view does not: the 1.05 late derate of the constraints and the
delay of the ``sg13g2_buf_4`` on the ``clk`` pin. Timed without derates, the
latest register (``u_trial_ctrl.g_slice[1].u_slice.fill_phase[7]``) is at
2.299 ns, of which 0.031 ns is the pin's driver, leaving 2.268 ns from the pin.
The view gives 2.270 ns at the pin's 0.061 ns edge. The view's earliest
insertion (1.690 ns) lies 0.15 ns below the earliest register (1.841 ns from
the pin without derates), and was not traced.

Hold between the clocks in capture
----------------------------------

No mode times hold between ``pclk`` and ``clk`` flops. To see how a capture
that pulses both clocks together stands on this build, the top's standalone
shift constraints of each corner were read with ``set_case_analysis 1`` on
``scan_en`` changed to 0, which leaves both clocks at 40 ns in phase with
``test_mode`` at 1 and the functional inputs open. OpenROAD timed the top's
hand-off netlist with the partition's view and the top's parasitics, and
reported the hold paths from ``pclk`` to ``clk``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst hold, ``pclk`` to ``clk`` (ns)
     - Endpoint
   * - slow
     - +0.498
     - ``u_bridge.u_request_sync.meta`` (from ``u_bridge.request`` through four
       delay cells)
   * - typ
     - +0.270
     - ``u_bridge.u_request_sync.meta``
   * - fast
     - +0.168
     - ``u_bridge.access_wdata[6]``

From ``clk`` to ``pclk`` the worst hold was +1.933 ns at the slow corner. The
check was run by hand on the hand-off files and is not part of any make target,
so a later layout can lose the margin unseen.

Not checked
~~~~~~~~~~~

* The standalone constraints were read back by OpenROAD only, not by the
  chip's own timer.
* The read-backs of the LEF and Liberty views and of the partition's
  parasitics still time with the committed constraints, now taken from the
  checkout since the hand-off no longer holds them, and so with the helper.
* The typical corner has no final timing of the flow, so its read-back is held
  to the generator's port paths and to a clean read only.
* The generator and the flow measure the port paths with the same timer, so a
  fault that both share would not show. The read-back by OpenROAD is the
  second opinion.
* With the committed constraints and the helper, OpenROAD times an output's
  hold against the reference register's early arrival, where the flow's timer
  takes the late one. On the partition at the slow corner the output hold of
  ``tx_tdata[25]`` reads 0.537 ns in OpenROAD and 0.444 ns in the flow.
  Sign-off times in OpenROAD with the same helper, so its output hold figures
  can lie up to the reference register's spread (0.125 ns in the partition,
  0.209 ns at the top, slow) above the flow's. This was not checked in a
  sign-off run. The standalone values use the late arrival, as the flow does.
* A level's build folder (``HANDOFF_BUILD_<level>``) must hold the views and
  the final reports under the flow's names. The top's routed database is named
  by ``TOP_DB`` and its source copy by ``CHECK_SOURCE``, which ``make
  eco-handoff`` sets for the ECO.

Release 1.1
-----------

``make THREADS=4 eco-handoff`` ran on the build of the release 1.1 run
(runs/release.rst, commit faa3b2a) and wrote ``build/handoff-eco1``: the
partition's files of release 1.0, and the changed top's GDS, LEF, Liberty and
parasitics per corner, netlist and standalone constraints per mode and corner,
written from the ECO's routed database with its patched constraints, with the
sky130 reference of the patched RTL. It took 4.8 minutes. All 25 read-backs
passed, the top's netlist proved against the patched RTL, and the trace
comparison passed on the routed netlists (52,982 cycles identical). Lines for
the changed top:

::

    readback-views: tga_top slow: chip of one top on its view, func: setup WNS 2.108 ns, hold WNS 0.429 ns
    readback-views: tga_top fast: chip of one top on its view, func: setup WNS 3.434 ns, hold WNS 0.148 ns
    readback-views: tga_top func fast: tga_top on its netlist and parasitics, func: setup WNS 3.219 ns, hold WNS 0.046 ns
    readback-views: tga_top func fast: the flow's own timing of the routed layout: setup WNS 3.219 ns, hold WNS 0.047 ns
    readback netlist tga_top: pass

The top's standalone shift constraints carry the ECO's line that leaves out
the hold check of the request synchronizer's first stage. The bad cases of
``make handoff-readback-fails`` read the release 1.0 hand-off and were not run
on this one.

150 MHz grade
-------------

``make grade-handoff THREADS=4`` wrote the hand-off of release 1.2 to
``build/grade150/handoff`` from the grade build in ``build/grade150``, whose
levels were routed at commit ec8f5d9 (last routed stage ``12_route_repair``).
The run was made from a copy of the checkout at ec8f5d9 with the simulator's
timescale change of 7dd9f8e and this change applied. The pin placement of
835a402 was left out of that copy because its floorplan inputs would have
redone every layout stage of the grade. The stamps of every stage matched, so
the run wrote only the standalone constraints, the top's views and the
hand-off, in 3 minutes 25 seconds.

Three things stood in the way on the grade:

* The trace comparison failed at 6.666 ns. ``pready`` rose one cycle later in
  the IHP run at cycle 422, and the runs took 53,805 and 53,716 cycles. The bench names no timescale and took the IHP cell models' 10 ps,
  so its clock ran at 6.66 ns in the IHP run and at 6.666 ns in the sky130 run,
  and the crossings parted by a cycle. The simulator now takes 1 ns/1 ps for
  every file (``tools/README.rst``).
* The read-backs of the views and of the partition's parasitics read the
  checkout's constraints at 7.5 ns. The partition's slow read-backs came out
  about 0.835 ns above the flow's setup slack, the difference of the periods
  (0.961 against 0.125 ns with the top, 1.236 against 0.401 ns alone), and
  failed. The chip of one top has no flow figure to be held to, so it passed
  at 7.5 ns (setup 2.226 ns at slow). ``scripts/readback_views.tcl`` now reads
  the folder that ``CONSTRAINTS`` names, which the Makefile sets to the build's
  own source copy (``$(SOURCE)constraints``). The bad case that sources the
  helper copies from there too.
* The hand-off's trace comparison shared ``build/grade150/checks`` with
  ``make grade-checks``, and a run of that target rewrote the trace files
  within a minute of the hand-off's own. The hand-off now keeps them in
  ``build/grade150/checks-handoff``.

The MANIFEST lists 33 files, the same set as the release's hand-off. Each
level has its GDS, LEF, netlist, Liberty and parasitics at slow, typ and fast,
and standalone constraints of both modes at the three corners. The sky130
reference netlist, the trace log and the read-back log complete the list. The
standalone constraints carry the grade's 6.666 ns period and crossing bounds.

The trace comparison passed at 6.666 ns with 53,805 cycles identical at every
port and no unknown value. All 25 read-backs passed. The GDS read-back found
342 cells and 57 masters in the partition and 381 cells and 63 masters at the
top, with the release outlines (1,329.12 x 839.16 um and 5,456.64 x
1,228.50 um). Both routed netlists were proved equal to the grade's RTL.

.. list-table::
   :header-rows: 1

   * - Design as read back, func mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Flow's own final timing (ns)
   * - top with the partition's view and the top's parasitics
     - slow
     - +0.127
     - +0.368
     - +0.125, +0.368
   * -
     - typ
     - +1.652
     - +0.228
     - not reported
   * -
     - fast
     - +2.324
     - +0.131
     - +2.323, +0.131
   * - partition with its own parasitics
     - slow
     - +0.402
     - +0.350
     - +0.401, +0.350
   * -
     - typ
     - +1.700
     - +0.241
     - not reported
   * -
     - fast
     - +2.131
     - +0.124
     - +2.132, +0.124
   * - chip of one top on the top's view, ideal clocks
     - slow
     - +1.392
     - +0.490
     - not comparable
   * -
     - typ
     - +2.158
     - +0.282
     - not comparable
   * -
     - fast
     - +2.558
     - +0.166
     - not comparable

The twelve standalone constraint files loaded with no error or warning. Their
slack lies within 2 ps of the flow's, except the partition's hold at fast in
both modes (0.116 against 0.124 ns). That path is an output, which loses the
26 ps of common-path credit that the generator measured there. The port paths
agreed with the generator's within 2 ps.

From the same copy, the grade's own make rejected all eight bad inputs on the
grade's views::

    make --no-print-directory GRADE=150 BUILD=build/grade150 SOURCE=build/grade150/src/ \
        ROUTED=12_route_repair CHECK_SOURCE=build/grade150/src/ handoff-readback-fails THREADS=4

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - partition GDS cut at 10 MB
     - ``readback-gds: FAIL: ... tga_port.gds cannot be read: Unexpected end-of-file (position=9999998, ...)``
   * - partition LEF cut at line 2,000
     - ``readback-views: FAIL: tga_port slow: ... tga_port.lef: ODB-0292``
   * - partition slow Liberty cut at line 3,000
     - ``readback-views: FAIL: tga_port slow: ... tga_port_slow.lib: STA-0164``
   * - fast parasitics given as the slow ones
     - setup WNS +0.671 ns against the flow's +0.401 ns, ``the read-back differs from the flow's timing``
   * - partition netlist with ``tx_tdata[0]`` and ``tx_tdata[1]`` crossed
     - ``readback-equivalence: tga_port not proved, exit 1``, the checker having
       found ``tx_tdata[0]`` different
   * - partition ``func`` slow constraints replaced by the grade's committed
       file, which sources the helper
     - ``tga_port.func.slow.sdc, 27 the constraints source /opt/signoff/sdc.tcl, which the hand-off does not hold``
   * - the same file without its ``clk_late_arrival`` line
     - ``tga_port.func.slow.sdc, 40 can't read "clk_late_arrival": no such variable``
   * - the fast corner's file read at the slow corner
     - ``the port paths differ from the generator's (1.818 -0.322 1.165 1.181 against 0.926 0.454 1.614 0.389)``

For the release and the ECO, ``CONSTRAINTS`` is ``constraints``, and ``make -n``
of ``handoff-readback`` and ``handoff-readback-fails`` gives the same command
lines as before apart from that setting. The script before and after the
change gave the same log on the partition's views in ``build/handoff-eco1`` at
slow. ``make handoff`` and ``make eco-handoff`` were not run.

The grade with the release pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` at commit b83d518, on the build of that commit with the
release pins in place, made the hand-offs of the release levels and of the
grade in one run (15 minutes at 4 threads, beside a whole sign-off run). All
25 read-backs of each passed, 50 in all, and both trace comparisons held:
52,982 cycles for the release at 7.5 ns and 53,805 for the grade at 6.666 ns.
The top read back on the grade partition's views gave setup +0.276 ns at slow
and hold +0.126 ns at fast, against the flow's +0.274 and +0.126 ns. The
grade's bad inputs were rejected on the build before the pins, as above, and
were not run again.

Release 1.2.1
~~~~~~~~~~~~~

``make grade-handoff`` ran on the build that release 1.2.1 signed off (the
clean checkout of 9d9219f, after its whole sign-off), in 6 minutes at 8
threads beside the grade's ``--release`` runs. All 25 read-backs passed and
the trace comparison held for 53,704 cycles at 6.666 ns. The top read back on
the grade partition's views gave setup +0.306 ns at slow and hold +0.113 ns at
fast, as the flow's own timing does. The MANIFEST names
commit 9d9219f and runs/signoff.csv as changed in the working tree, which the
sign-off's ``--record`` had just written with the figures that are committed.
The release and ECO hand-offs, whose builds are unchanged, were not made
again, and the bad inputs were not run again.

Release 1.3
~~~~~~~~~~~

``make spares-handoff`` ran on the build that release 1.3 signed off (the
clean checkout of f716190, after its whole sign-off and ``--release`` runs),
in 5 minutes at 8 threads. All 25 read-backs passed and the trace comparison
held for 52,982 cycles. The MANIFEST names commit f716190 and no changed file
in the working tree. The views are in ``build/spares/handoff``; the bad
inputs were not run again.

Not checked
~~~~~~~~~~~

* The first grade hand-off above is of the build before 835a402. The second,
  with the release pins, replaces it.
* The ECO's routed top in ``build/tga_top-eco1`` was rebuilt after
  ``build/handoff-eco1`` was written. That hand-off's partition views at slow
  still read 0.441 ns of setup slack, where the flow's final report now gives
  0.323 ns (0.439 ns when the hand-off was written), so the read-back fails and
  the ECO's hand-off must be made again too.
* The points of the earlier Not checked lists hold for the grade as well.
