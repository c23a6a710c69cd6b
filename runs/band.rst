Placement of the top's band
===========================

The top synthesizes to 14,751 cells but placed at 19,840, so placement
added about 5,100 cells net. We counted them by class with
``scripts/added_cells.tcl``, which compares a placed or routed database with
the synthesized netlist and traces every new buffer back to the driver that
synthesis made. The baseline is the build of commit a5b4a9d, whose top layout
is the one signed off at 960c600. The change is commit d99cd49, built from
that baseline with 4 threads. The figures below come from the flow's reports
unless marked sign-off.

Where the cells come from
-------------------------

At 0.55 the placer spread the band's logic over about 3 mm at the centre of
the 5.4 mm band. Most added cells are buffers on the band's own nets, and many
of them are single buffers on nets of a few loads that run 300 to 1,000 um.
Three nets take a third of all buffers, and for them the fanout limit of 8
sets most of the count: ``scan_en`` has 3,677 loads and needs at least 525
buffers, the core reset behind its test-mode bypass mux has 2,922 loads and
needs at least 417, and each bit of the APB write data (``access_wdata``) goes
to 44 to 70 register loads and needs at least 6.

.. list-table::
   :header-rows: 1

   * - Added at placement
     - Density 0.55 (a5b4a9d)
     - Density 0.95 (d99cd49)
   * - Port buffers
     - 414
     - 418
   * - Tie cells (after sharing)
     - 549
     - 459
   * - Lockup latches
     - 2
     - 2
   * - Buffers on nets of over 64 loads
     - 1,311
     - 1,188
   * - Buffers on nets between the band and the partitions
     - 339
     - 333
   * - Buffers on other port nets
     - 4
     - 2
   * - Buffers on the band's own nets
     - 3,127
     - 2,585
   * - Rebuilt logic
     - 245
     - 244
   * - Removed (synthesis buffers, rebuilt cones)
     - -902
     - -906

The nets with the most buffers after the change, with the figures at 0.55 in
brackets:

.. list-table::
   :header-rows: 1

   * - Net or bus
     - Buffers
     - Nets
     - Longest tree (um)
   * - ``scan_en``
     - 609 (728)
     - 1
     - 4,507
   * - Core reset, after the bypass mux
     - 528 (530)
     - 1
     - 4,523
   * - ``u_bridge.access_wdata``
     - 301 (347)
     - 32
     - 1,330
   * - Slices' ``cnt_rx_q`` and ``cnt_tx_q`` into the verdict unit
     - 223 (230)
     - 185
     - 1,680
   * - Verdict unit's ``threshold``
     - 72 (85)
     - 17
     - 811
   * - Template store read data
     - 64 (65)
     - 64
     - 73
   * - ``u_port0`` and ``u_port3`` counter data to their slices
     - 140 (125)
     - 124 (73)
     - 1,804

Of these only the counter data of the two outer partitions grew, because the
slices' capture registers now stand nearer the centre.

Placement by data flow
----------------------

We first placed the band as its block diagram suggests, each search slice
over its partition's north pins, the verdict unit and the sequencer between
them, and the bridge and registers under the pin window. The netlist is flat,
so only registers and clock gates keep their hierarchical names
(``u_trial_ctrl.g_slice[k].u_slice.*``, ``u_csr.g_page[k].*``,
``u_trial_ctrl.*``, ``u_bridge.*``). Each gate joined the group whose
registers alone it feeds, which grouped 13,577 cells and left 1,155 shared
gates free. The groups went into regions (``odb::dbRegion_create``) after the
scan swap, which rebuilds every flop and would drop it from its group.

Counted over these groups, each slice has 150 nets to its partition, but 321
to the register read path and bridge, 166 to its register page and 161 to
the verdict unit, besides about 115 shared with each other slice. A slice
over its partition therefore pulls about five times more wire across the band
than it saves, and every trial came out worse. Every region type also acts as
a fence at legal placement, so the buffers that repair adds later, which
belong to no group, were pushed out of the regions by up to 1,950 um. Regions
cut into stripes 30 um wide with 15 um channels did not stop that.

.. list-table::
   :header-rows: 1

   * - Trial
     - Density
     - Placed cells
     - Worst slack (ns)
     - Wire after legalizing (um)
     - Largest legalizing move (um)
   * - No regions
     - 0.55
     - 19,840
     - +1.199
     - 2,312,000
     - 20
   * - Slices over their partitions, 500 um wide
     - 0.55
     - 22,752
     - -0.085
     - 4,070,000
     - 1,444
   * - Slices over their partitions, 160 um wide
     - 0.55
     - 21,481
     - +0.424
     - 3,463,000
     - 1,668
   * - Pages, read path and bridge under the pin window
     - 0.70
     - 20,531
     - -4.806
     - 3,275,000
     - 677
   * - The same region in stripes
     - 0.85
     - 19,526
     - -0.325
     - 2,529,000
     - 755
   * - Slice and page over each partition, verdict unit beside the window,
       bridge under it, all in stripes
     - 0.95
     - 23,151
     - -0.556
     - 4,696,000
     - 1,950
   * - No regions
     - 0.70
     - 19,426
     - +1.268
     - 2,068,000
     - 48
   * - No regions
     - 0.85
     - 19,234
     - +1.371
     - 1,913,000
     - 44
   * - No regions
     - 0.95
     - 19,076
     - +1.357
     - 1,816,000
     - 42

The band is about a quarter full, so the placer's target density alone sets
how far the logic spreads. Raising it kept the slices, pages, read path and
verdict unit within about 2 mm of the window, with only each slice's
partition-side registers out over its partition. No regions were kept, and
``place_density`` in ``flow/tga_top/config.tcl`` went from 0.55 to 0.95.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.55 (a5b4a9d)
     - Density 0.95 (d99cd49)
   * - Synthesized cells
     - 14,751
     - 14,751
   * - Placed cells, added at placement
     - 19,840, 5,991
     - 19,076, 5,231
   * - Worst setup slack and TNS at placement (ideal clocks)
     - +1.199 ns, 0
     - +1.357 ns, 0
   * - Global route: gcell edges over the adjusted capacity (tracks)
     - 4,494 (5,721), no overflow
     - 2,982 (3,483), no overflow
   * - Clock tree buffers, hold and other repair behind the tree
     - 1,052, 2,162
     - 893, 1,688
   * - Routed cells without fill and antenna diodes
     - 22,997
     - 21,657
   * - Router violations, wiring faults (rings of Metal1)
     - 0, 16
     - 0, 2
   * - Setup, func, slow corner (flow, sign-off)
     - +0.442, +0.574 ns
     - +0.606, +0.662 ns
   * - Hold, func, fast corner (flow, sign-off)
     - +0.074, +0.076 ns
     - +0.126, +0.126 ns
   * - Wire length, cell area (sign-off)
     - 2,617,450 um, 423,715 um2
     - 2,057,062 um, 409,046 um2
   * - IR drop (sign-off)
     - 0.034%
     - 0.039%

The sign-off figures of the baseline are those of the whole run at 960c600.
Those of the change come from ``signoff run --only`` with placement,
electrical, slack, clocks and routing (all passed; clock latency 2.02 ns, skew
0.34 ns, port skew 0.17 ns), and power with IR, on the routed top of d99cd49.
The detailed router's first pass met more violations at 0.95 (13,002 against
9,573) but cleared them in the first optimization pass, where the baseline
needed five. ``make
check-floorplan`` passes. The die is unchanged.

Not run on the change: the whole sign-off, the kit's DRC and LVS decks,
antenna, equivalence and flat timing of the chip. Its figures will move the
``record`` check against ``runs/signoff.csv`` (wire length -21%, cell area
-3.5%) until that file is updated from a whole run.
