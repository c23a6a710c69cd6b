Clock trees, routing and GDS
============================

Both levels were taken from placement to GDS with the stage scripts of
``flow/``: clock tree with the constraints read again and setup and hold repair
at both corners, shift-mode hold repair, global routing with incremental
repair and antenna repair, fill without decap, detailed routing, extracted
timing at each mode and corner, and the KLayout merge. The whole flow from RTL
to both GDS takes about 2.5 minutes on 8 threads. Figures marked sign-off come
from ``signoff run --only`` on the DEF, the others from the flow's own
extracted reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - Overflow
     - Router DRC
     - Decided
   * - 1
     - ``tga_port``
     - detailed route
     - +0.43 ns (global route)
     - +0.10 ns
     - 0
     - 2,964
     - grid via rows
   * - 3
     - ``tga_port``
     - GDS
     - own +0.402, sign-off -0.103 ns
     - sign-off +0.076 ns
     - 0
     - 0
     - extraction rules
   * - 4
     - ``tga_port``
     - GDS
     - own +0.670, sign-off +0.796 ns
     - sign-off +0.062 ns
     - 0
     - 0
     - partition clean
   * - 5
     - ``tga_top``
     - global route
     - +0.352 ns (tree)
     - +0.099 ns
     - 7% of the die, up to 380%
     - not run
     - band height
   * - 7
     - ``tga_top``
     - GDS
     - own +0.563, sign-off +0.616 ns
     - sign-off +0.061 ns
     - 0
     - 0
     - top clean

Grid vias (runs 1 and 2). Every marker of the first detailed route was one
rule on TopVia1:

::

    violation type: Cut Spacing  srcs: net:VSS  bbox = (27.5100, 18.4300) - (27.9300, 18.6900) on Layer TopVia1

The Metal5 straps got a two-row via array to TopMetal1, and the rail below
got its own stack with one row at its centre, 0.26 um from the array (rule
0.42). Wider straps still gave two rows. One row of cuts between Metal5 and
TopMetal1 lands exactly on the stack's cuts, and the count went from 2,964 to
0 with the grid and IR checks still passing.

Extraction (run 3 to 4). Sign-off read -0.103 ns where the flow read +0.402
on the same path, the counter forwarding select into the read register, which
had two weak cells on long nets with 1.6 to 1.75 ns slews. The flow had
extracted with the platform's rules and 2 ohm vias. It now uses the kit's
rules and via resistance and scales capacitance by 1.12 and 0.88 at the slow
and fast corners, as sign-off does, and keeps data slews under 1.0 ns inside
the flow only. The flow is now the more pessimistic by about 0.08 ns.

Top congestion (run 5 to 6). Global routing failed under the template store.
The router found 1,102 nets that had to cross the edge of the area from
(1785.6, 43.2) to (2556.0, 972.0) um, where it counted 579 tracks, and ended
with congestion::

    [ERROR GRT-0116] Global routing finished with congestion.

The wires between the slices, the registers and the partitions' north pins
passed through about 50 um of rows under the memory. The rows under the
memories grew to 200 um, the band to 339 um and the die to 5,530 x 1,240 um,
and global and detailed routing then finished clean.

Later fixes before the whole sign-off runs:

* Constant nets. Sign-off failed slew on scan enable pins and tied resets
  (2.6 to 2.8 ns). Repair now runs with ``scan_en`` and ``test_mode`` free,
  and tie cells are shared by neighbours with at most 8 loads, which also
  saved 3,475 cells in the partition.
* Scan stitching recognised only 13 of the 95 ``pclk`` flops, because the
  database escapes brackets in names, so 82 were stitched among ``clk`` flops
  without a lockup latch. Functional repair also removed the shift-mode hold
  buffers (-1.77 ns in shift). Both were fixed.
* The hold margin went to 0.15 ns after a partition memory address came out
  at +0.02 ns.
* One Metal2 same-net marker that the router did not report went away after
  the route mending step was added. That it was the cure is not proven.

Not run here: LVS, the kit's extra and density DRC rules (both are in the
whole sign-off runs), and IR with the real supply feed points (sign-off feeds
the grid over every top strap).
