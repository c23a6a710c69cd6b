Runs
====

Each row is one run that decided something. Slack is at the slow corner in
the ``func`` mode unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - streams.rst
     - ``tga_port``, 8 streams
     - 3ffc891
     - detailed placement
     - +0.691
     - 0
     - ideal clock
     - not routed
     - not run
     - 317,164
     - 14,250
   * - streams.rst
     - ``tga_port``, 12 streams
     - 3ffc891
     - detailed placement
     - +0.665
     - 0
     - ideal clock
     - not routed
     - not run
     - 387,679
     - 16,572
   * - placement.rst
     - ``tga_port``, 11 streams
     - 23c70e0
     - detailed placement
     - +0.921
     - 0
     - -0.536 (ideal clock)
     - not routed
     - not run
     - 371,417
     - 16,203
   * - placement.rst
     - ``tga_top``
     - working tree
     - detailed placement
     - +0.509
     - 0
     - -0.537 (ideal clock)
     - not routed
     - not run
     - 577,919
     - 35,551
   * - streams.rst
     - ``tga_port``, 10 streams
     - 960c600
     - detailed placement
     - +0.710
     - 0
     - ideal clock
     - not routed
     - not run
     - 357,584
     - 15,918
   * - routing.rst
     - ``tga_port``, 11 streams
     - working tree
     - GDS
     - +0.796 (sign-off)
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 395,470
     - 17,597
   * - routing.rst
     - ``tga_top``
     - working tree
     - GDS
     - +0.511 (sign-off)
     - 0
     - +0.076
     - 0
     - 0 (router)
     - 420,357
     - 23,635
   * - signoff-port.rst
     - ``tga_port``, 10 streams
     - 960c600
     - whole sign-off, PASS
     - +0.681
     - 0
     - +0.119
     - 0
     - 0
     - 384,261
     - 17,851
   * - signoff-top.rst
     - ``tga_top``
     - 960c600
     - whole sign-off, PASS
     - +0.574
     - 0
     - +0.076
     - 0
     - 0
     - 423,715
     - 23,973
   * - band.rst
     - ``tga_top``, band at density 0.95
     - d99cd49
     - GDS, sign-off checks by group
     - +0.662 (sign-off)
     - 0
     - +0.126
     - 0
     - 0 (router)
     - 409,046
     - 21,657
   * - partition_density.rst
     - ``tga_port``, density 0.90
     - bebc9d0
     - GDS, sign-off checks by group
     - +0.689 (sign-off)
     - 0
     - +0.121
     - 0
     - 0 (router)
     - 380,570
     - 17,366
   * - ir.rst
     - both levels, feed points at the die edge and the crossings
     - 9e3ad88
     - IR on the layouts of 960c600
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 384,261 / 423,715
     - 17,851 / 23,973
   * - handoff.rst
     - both levels, hand-off views and their read-back
     - 91f6f07
     - views of the routed levels
     - +0.529 (read-back, flat)
     - 0
     - not timed
     - 0
     - not run
     - not measured
     - not measured
   * - handoff.rst
     - both levels, standalone constraints of the release build read back
     - 7837bb0
     - hand-off of the routed levels
     - +0.609 (read-back, top)
     - 0
     - +0.202
     - 0
     - not run
     - not measured
     - not measured
   * - trace.rst
     - ``tga_top`` with its partitions, simulated with SDF at slow and fast
     - bedbe45
     - routed, simulated
     - no setup check failed
     - not measured
     - no hold check failed
     - not measured
     - not run
     - not measured
     - not measured
   * - release.rst
     - ``tga_port``
     - 22767fe
     - whole sign-off, PASS; project checks stopped on reset-x
     - +0.807
     - 0
     - +0.099
     - 0
     - 0
     - 380,755
     - 17,595
   * - release.rst
     - ``tga_top``
     - 22767fe
     - whole sign-off, PASS
     - +0.675
     - 0
     - +0.070
     - 0
     - 0
     - 405,317
     - 22,561
   * - release.rst
     - ``tga_port``
     - 0d593bd
     - whole sign-off, PASS; every project check passed
     - +0.807
     - 0
     - +0.099
     - 0
     - 0
     - 380,755
     - 17,595
   * - release.rst
     - ``tga_top``
     - 0d593bd
     - whole sign-off, PASS; every project check passed
     - +0.675
     - 0
     - +0.070
     - 0
     - 0
     - 405,317
     - 22,561
   * - release.rst
     - ``tga_port``, ``--release``
     - 0d593bd
     - release, PASS
     - +0.807
     - 0
     - +0.099
     - 0
     - 0 (main rules)
     - 380,755
     - 17,595
   * - release.rst
     - ``tga_top``, ``--release``
     - 0d593bd
     - release, PASS
     - +0.675
     - 0
     - +0.070
     - 0
     - 0 (main rules)
     - 405,317
     - 22,561
   * - proof.rst
     - ``rx_checker`` with the receive counter queue
     - 4879abf
     - proof by k-induction (depth 9) and PDR, PASS
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
     - not measured
   * - eco.rst
     - ``tga_top-eco1``, development runs
     - working tree
     - ECO routed; trace comparison and ``equiv`` failed, later repair and
       parasitics faults (listed in the record)
     - -2.016 to +0.439 (flow)
     - up to -67.1
     - +0.034 to +0.057 (flow)
     - 0
     - 0
     - not measured
     - not measured
   * - eco.rst
     - ``tga_top-eco1``
     - faa3b2a
     - ECO routed, whole sign-off, PASS; every project check passed
     - +0.426
     - 0
     - +0.055
     - 0
     - 0
     - 411,005
     - 22,987
   * - release.rst
     - ``tga_port``, ``tga_top``, ``tga_top-eco1``
     - faa3b2a
     - whole sign-off of all three, PASS
     - +0.807, +0.675, +0.426
     - 0
     - +0.099, +0.070, +0.055
     - 0
     - 0
     - 380,755, 405,317, 411,005
     - 17,595, 22,561, 22,987
   * - release.rst
     - ``tga_port``, ``tga_top``, ``tga_top-eco1``, ``--release``
     - faa3b2a
     - release, PASS at all three
     - +0.807, +0.675, +0.426
     - 0
     - +0.099, +0.070, +0.055
     - 0
     - 0 (main rules)
     - 380,755, 405,317, 411,005
     - 17,595, 22,561, 22,987
   * - grade_census.rst
     - ``tga_port``, ``tga_top``, ``tga_top-eco1`` timed at 6.666 ns
     - 533f4e1
     - routed release levels, period cut in the timer only
     - -0.104, -0.226, -0.511
     - not measured
     - not timed
     - 0
     - not run
     - 380,755, 405,317, 411,005
     - 17,595, 22,561, 22,987
   * - grade.rst
     - ``tga_port``, ``tga_top``, period and bounds cut to 6.666 ns only
     - working tree at 533f4e1
     - GDS
     - -0.115, -0.076
     - -0.241, -0.076
     - +0.103, +0.131
     - 0
     - 0 (router)
     - not measured
     - not measured
   * - grade.rst
     - ``tga_port-grade150``, ``tga_top-grade150``, memories clocked ahead, repair on extracted wires
     - ec8f5d9
     - GDS; partition's whole sign-off FAIL on frozen pins and record
     - +0.401, +0.125 (flow); +0.497 (partition, sign-off)
     - 0
     - +0.124, +0.131 (flow); +0.120 (partition, sign-off)
     - 0
     - 0
     - 378,500 (partition, sign-off)
     - not measured
   * - grade.rst
     - ``tga_port-grade150``, ``tga_top-grade150``, release pins
     - 835a402
     - GDS
     - +0.953, +0.274 (flow)
     - 0
     - +0.125, +0.126 (flow)
     - 0
     - 0 (router)
     - not measured
     - not measured
   * - release.rst, grade.rst
     - all five configurations, ``--record``
     - b83d518
     - whole sign-off: PASS at the three release configurations, OPEN at
       ``tga_port-grade150``, FAIL at ``tga_top-grade150`` (gatesim from
       random start 3, since listed)
     - +0.807, +0.675, +0.426, +1.006, +0.345
     - 0
     - +0.099, +0.070, +0.055, +0.123, +0.132
     - 0
     - 0
     - 380,755, 405,317, 411,005, 378,273, 416,258
     - 17,595, 22,561, 22,987, 17,383, 23,057
   * - grade.rst
     - ``tga_port-grade150``, ``tga_top-grade150``, ``--release``
     - b83d518 build
     - release, FAIL on the open items
     - +1.006, +0.345
     - 0
     - +0.123, +0.132
     - 0
     - 0 (main rules)
     - 378,273, 416,258
     - 17,383, 23,057
   * - release.rst
     - ``tga_top-grade150``, run again with the gatesim case listed
     - f889dbb, build of b83d518
     - whole sign-off, OPEN
     - +0.345
     - 0
     - +0.132
     - 0
     - 0
     - 416,258
     - 23,057
   * - assert_guard.rst
     - ``tga_port``, ``tga_top``, ``tga_top-eco1`` on the guarded RTL
     - 325550d
     - whole sign-off, PASS at all three, record check passing
     - +0.807, +0.675, +0.426
     - 0
     - +0.099, +0.070, +0.055
     - 0
     - 0
     - 380,755, 405,317, 411,005
     - 17,595, 22,561, 22,987
   * - grade_ready.rst
     - ``tga_top-grade150``, PDK memory Liberty and 0.30 ns margin, first build, proposed testbench (rehearsal)
     - 2c434b7 copy
     - whole sign-off stopped: ``crossings`` FAIL, a synchronizer's first stage feeding a scan lockup latch
     - +0.348 (flow)
     - 0
     - +0.108 (flow)
     - 0
     - 0 (router)
     - not measured
     - not measured
   * - grade_ready.rst
     - ``tga_top-grade150``, the same with the scan stitch fixed, started beside the partition's run (rehearsal)
     - f423eae copy
     - whole sign-off: ``drc`` FAIL, 1,024 off-grid Metal1 pins of the kit's SRAM cell read flat inside the partitions; stopped before its verdict
     - the build of the next row
     - 0
     - the build of the next row
     - 0
     - 1,024 (read flat)
     - not measured
     - not measured
   * - grade_ready.rst
     - ``tga_port-grade150``, ``tga_top-grade150``, proposed testbench, PDK memory Liberty and 0.30 ns margin (rehearsal, not a sign-off)
     - f423eae copy
     - whole sign-off, PASS at both
     - +1.006, +0.354
     - 0
     - +0.123, +0.124
     - 0
     - 0
     - 378,273, 410,463
     - 17,383, 22,710
   * - grade_ready.rst
     - ``tga_top-grade150``, repair on extracted wires at 0.40 ns, stopped before detailed routing
     - f423eae copy (equal to the 9d9219f build)
     - incremental global route, 5 cells resized or moved, 14 nets routed again
     - +0.480 (flow, estimate on the changed nets)
     - 0
     - +0.358 (slow, flow)
     - 1 gcell edge by one track
     - not routed
     - 5,014,549 (with macros)
     - 22,716
   * - release.rst
     - all five configurations, release 1.2.1
     - 9d9219f
     - whole sign-off, PASS at all five, record written, every project check passing
     - +0.807, +0.675, +0.426, +1.006, +0.354
     - 0
     - +0.099, +0.070, +0.055, +0.123, +0.124
     - 0
     - 0
     - 380,755, 405,317, 411,005, 378,273, 410,463
     - 17,595, 22,561, 22,987, 17,383, 22,710
   * - spares.rst
     - ``tga_port-spares``, ``tga_top-spares``, revised spare plan
     - 1d2b673 (development), clean build
     - whole sign-off and ``--release``, PASS at both
     - +0.835, +0.589
     - 0
     - +0.116, +0.110
     - 0
     - 0
     - 388,170, 418,200
     - 18,140, 23,440
   * - spares.rst
     - ``tga_top-eco2``, metal ECO with 161 spares, development build
     - bfa0ed6
     - ECO stage and final timing; sixteen sign-off checks, PASS
     - +0.367 (flow)
     - 0
     - +0.368 (slow, flow)
     - 0
     - 0 (router)
     - no cell changed
     - 0 added, 0 moved
   * - spares.rst
     - ``tga_top-eco2``, metal ECO with 161 spares, proposed testbench (rehearsal, not a sign-off)
     - 595d9f3 copy
     - whole sign-off, OPEN on the listed miss only
     - +0.391
     - 0
     - +0.110
     - 0
     - 0
     - 418,185
     - 0 added, 0 moved
   * - release13.rst
     - ``tga_port-spares``, ``tga_top-spares``, release 1.3
     - f716190 (tag v1.3), clean build
     - whole sign-off and ``--release``, PASS at both; hand-off read back
     - +0.835, +0.589
     - 0
     - +0.116, +0.110
     - 0
     - 0
     - 388,170, 418,180
     - 18,140, 23,440
   * - spares.rst
     - ``tga_top-eco2``, scratch layouts with every other wire held, routed up to Metal3, Metal4 or Metal5 (not kept)
     - development working tree
     - scratch routing only
     - not timed
     - not timed
     - not timed
     - 0
     - 10 to 137 violations of the ECO's nets left
     - no cell changed
     - 0 added, 0 moved
   * - spares.rst
     - ``tga_top-eco2`` on Metal1 to Metal3, 160 spares, proposed testbench (rehearsal, not a sign-off)
     - b062269 copy
     - whole sign-off, OPEN on the listed miss only; 5 masks changed
     - +0.202
     - 0
     - +0.110
     - 0
     - 0
     - 418,185
     - 0 added, 0 moved
   * - spares.rst
     - ``tga_top-eco2``, 163 spares, spare map weighted by slack (experiment, not kept)
     - 8cc5501 with a changed copy of the map script
     - ECO stage and the flow's timing
     - +0.188 (flow)
     - 0
     - +0.114 (flow)
     - 0
     - 0 (router check of the stage)
     - 418,185
     - 0 added, 0 moved
   * - spares.rst
     - ``tga_top-eco2`` on Metal1 to Metal3, 163 spares, revised proposed testbench (rehearsal, not a sign-off)
     - 8265f2f copy
     - whole sign-off, SIGNOFF PASS with no pending row; 5 masks changed
     - +0.177
     - 0
     - +0.110
     - 0
     - 0
     - 418,185
     - 0 added, 0 moved
   * - release131.rst
     - every release, ``make signoff``: eight configurations, ``tga_top-eco2`` also with ``--release`` (record run of release 1.3.1)
     - b6149eb
     - whole sign-off of all eight, SIGNOFF PASS, every project check passing
     - +0.177 (``tga_top-eco2``)
     - 0
     - +0.110
     - 0
     - 0
     - 418,185
     - 0 added, 0 moved
   * - release131.rst
     - ``tga_port-spares``, ``tga_top-eco2`` and its ``--release`` run on a clean clone of the release commit
     - 4caa7d5, moved to 4275497
     - whole runs of both and ``--release`` of the top, SIGNOFF PASS, record compared; hand-off read back
     - +0.177
     - 0
     - +0.110
     - 0
     - 0
     - 418,185
     - 0 added, 0 moved
   * - release14.rst
     - ``tga_port-lowpower``, first build with compare gates on the counters' first and second write stages
     - 20f111f (development)
     - routed; sign-off power only
     - -0.974
     - -4.774
     - -0.009
     - 429 edges, all with free tracks
     - 0
     - not read
     - not read (power 3.309 mW)
   * - release14.rst
     - ``tga_port-lowpower`` and ``tga_top-lowpower`` whole runs on a clean clone, build of 6c50420
     - 253fe81
     - whole runs, SIGNOFF OPEN (partition: mutants; top: levels), record written; hand-off read back
     - +0.951 / +0.360
     - 0
     - +0.130 / +0.126
     - 0
     - 0
     - 387,737 / 429,140
     - 17,820 / 24,242 placed
   * - release14_top.rst
     - ``tga_top-lowpower`` second layout: store controls cleared at a clk edge, removal check repaired in shift mode
     - 77fa9ce
     - whole run SIGNOFF OPEN (levels), record written; ``--release`` fails on levels alone; hand-off read back
     - +0.273
     - 0
     - +0.125
     - 6,841 edges over adjusted capacity, all with free tracks
     - 0
     - 438,528
     - 25,367 placed
   * - signoff_clean.rst
     - every release, ``make signoff`` on a clean clone on eight cores (``taskset -c 0-7``): ten configurations and three ``--release`` runs, bench budgets on processor time
     - 862dcb1
     - whole sign-off of all ten: SIGNOFF PASS but release 1.4 (OPEN, listed), every ``record`` row met, every project check passing; exit 2 on the release 1.4 ``--release`` runs
     - not read (record met)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
