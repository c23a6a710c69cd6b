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
