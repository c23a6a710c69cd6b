Placement density of the partition
==================================

The partition synthesizes to 12,689 cells and placed at 15,918, so placement
added about 3,230 cells net, four times over in the chip. We counted them by
class with ``scripts/added_cells.tcl``, which runs in the router's shell on a
placed or routed database (``IN_DB``) against the synthesized netlist
(``REFERENCE``), for either level. ``BLOCKS`` names the hardened blocks of the
top and is empty for the partition. ``make added-cells-tga_port`` (or
``added-cells-tga_top``) runs it on a level's placed database, or on
``ADDED_DB`` where that is set.

Run on the top's placed database of d99cd49 with ``BLOCKS=tga_port``, the
script gives the figures of ``runs/band.rst`` again. The baseline is the build
folder at commit 96f7811, placed at a target density of 0.62. Rebuilt from
the floorplan, it gives the same 15,918 cells. Every trial was built from that
folder with 4 threads, and its figures come from the flow's reports.

Where the cells come from
-------------------------

Most of the cells are not repair of long wires. They come from ties, from
the fanout limit of 8 on a few wide nets, and from port buffers:

* Ties. About 3,660 flop reset pins are tied high, since the kit has no flop
  without a reset. Global placement puts a tie beside each load, and
  ``flow/share_ties.tcl`` merges the ties of one kind in a 30 um bin, up to
  eight loads each. At 0.62 this left 838 ties on flop pins, 4.4 loads each,
  against a floor of 458. The 574 memory pins that the RTL ties off (BIST
  inputs, bit masks, unused write data) get one tie each, because repair
  splits every tie net that reaches a memory pin. This count does
  not depend on the placement.
* Wide nets. ``scan_en`` has 4,028 loads and took 692 buffers, where the
  fanout limit alone sets 575. The core reset behind its test-mode bypass mux
  (``_09223_/X``) has 307 loads and took 72. Twenty-seven other nets, most of
  them unnamed gate outputs, have 66 to 159 loads and took 569 buffers, 10 to
  33 each.
* Buses with many loads, such as ``tpl_data`` (32 bits of about 45 loads,
  about 8 buffers a bit over up to 1,480 um) and ``u_rx_counters.w1_data``.
* Port buffers on every pin (243), which the partition keeps.

The 966 buffers of synthesis are removed and replaced by these trees. Over
the 400 nets with the largest trees at 0.90, the fanout limit alone accounts
for 1,673 of the 2,365 buffers.

.. list-table::
   :header-rows: 1

   * - Added at placement
     - Density 0.62 (96f7811)
     - Density 0.90
   * - Port buffers
     - 243
     - 243
   * - Ties on flop pins (pins held)
     - 838 (3,662)
     - 729 (3,662)
   * - Ties on memory pins
     - 574
     - 574
   * - Buffers on nets of over 64 loads
     - 1,333
     - 1,315
   * - Buffers on other port nets
     - 42
     - 43
   * - Buffers on the partition's own nets
     - 1,235
     - 1,165
   * - Rebuilt logic
     - 58
     - 44
   * - Removed (synthesis buffers, rebuilt cones)
     - -1,094
     - -1,081

The nets with the most buffers at 0.90, with the figures at 0.62 in
brackets:

.. list-table::
   :header-rows: 1

   * - Net or bus
     - Buffers
     - Loads
     - Longest tree (um)
   * - ``scan_en``
     - 701 (692)
     - 4,028
     - 1,987 (2,085)
   * - ``tpl_data``, 32 nets
     - 266 (270)
     - about 45 each
     - 1,279 (1,480)
   * - Core reset, after the bypass mux
     - 64 (72)
     - 307
     - 1,563 (1,806)
   * - ``u_rx_counters.w1_data``, 32 nets
     - 50 (55)
     -
     - 845 (1,050)
   * - ``u_tx_counters.rd_data``, 29 nets
     - 31 (31)
     -
     - 973 (1,029)

Trials
------

The cell area is 0.544 of the free core area, so at 0.62 the placer spread
the logic over nearly the whole core. A higher density gathers the logic
more tightly, which should fill the tie bins and shorten the trees. We
tried 0.75 and 0.90 for that reason. The trees kept their length, because the
memories and pins fixed by the frozen floorplan span the core, so the buffers
barely moved, and most of the gain came from the ties.

Because the wide trees were built by the virtual repair of timing-driven
global placement while the cells still overlapped (overflow 0.185), we also
had the repair stage plan every buffer tree anew on the final positions
(``repair_design -pre_placement``). It built a larger ``scan_en`` tree (725
buffers) and was dropped.

The ties on flop pins still hold 5.0 loads each at 0.90, so the last trial
widened the merge bin of ``flow/share_ties.tcl`` from 30 um to 45 um, which
holds about twice the flops. It was run on a copy of the tree and is not part
of this change, because that script also serves the top.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cells
     - Worst slack, TNS at placement (ns)
     - Global route: edges over the adjusted capacity (tracks)
   * - Density 0.62 (baseline)
     - 15,918
     - +0.710, 0
     - 152 (402), no overflow
   * - Density 0.75
     - 15,789
     - +0.685, 0
     - 125 (271), no overflow
   * - Density 0.90
     - 15,721
     - +0.709, 0
     - 119 (230), no overflow
   * - Density 0.90, trees planned anew at repair
     - 15,775
     - +0.645, 0
     - 65 (101), no overflow
   * - Density 0.90, 45 um tie bins
     - 15,602
     - +0.710, 0
     - 91 (176), no overflow

Result
------

``place_density`` in ``flow/tga_port/config.tcl`` went from 0.62 to 0.90.
The outline, the settings shared with the top and the timing targets are
unchanged. ``make port-gds port-route views THREADS=4`` took 42 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.62 (96f7811)
     - Density 0.90
   * - Placed cells
     - 15,918
     - 15,721
   * - Clock tree: latency, skew, wire
     - 1.22 to 1.41 ns, 183 ps, 132,881 um
     - 1.13 to 1.29 ns, 159 ps, 106,153 um
   * - Routed cells without fill, decap and antenna diodes
     - 17,851
     - 17,366
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Setup, func, slow corner (flow, sign-off)
     - +0.561, +0.681 ns
     - +0.626, +0.689 ns
   * - Hold, func, fast corner (flow, sign-off)
     - +0.136, +0.119 ns
     - +0.128, +0.121 ns
   * - Wire length, cell area (sign-off)
     - 1,094,830 um, 384,261 um2
     - 957,640 um, 380,570 um2
   * - Chip placed cells (four partitions and the top's 19,076)
     - 82,748
     - 81,960

The flow's final timing lines of the change::

    final: func slow setup 0.626 (tns 0.000) hold 0.350 (tns 0.000)
    final: func fast setup 2.764 (tns 0.000) hold 0.128 (tns 0.000)

The sign-off figures of the baseline are those of the whole run at 960c600
in ``runs/signoff.csv``. Those
of the change come from ``signoff run signoff/tga_port.toml --only
slack,electrical,placement,routing`` on the routed partition, in which all
four checks passed (42, 19, 3 and 6 items). The 45 um tie bins, routed on the
copy, gave 17,236 routed cells, setup +0.614 ns and hold +0.104 ns in the
flow's final timing, and no router violations.

At 0.90 the chip comes to 81,960 placed cells, 60 over the 81,900 that is 5%
above the plan's 78,000. The 45 um tie bins would bring the partition to
15,602 and the chip to 81,484 before the top's own ties are counted.

The 45 um bins were then taken for both levels (commit 749177a), because a tie
net of eight loads within 45 um is still short and its slew low. With the
receive flow control of commit 443aec3 as well, the build of both levels
places the partition at 15,556 cells and the top at 19,015, so the chip
places at 4 x 15,556 + 19,015 = 81,239 cells, 4.2% above 78,000. The flow's
final timing of that build::

    tga_port  final: func slow setup 0.730 (tns 0.000) hold 0.343 (tns 0.000)
    tga_port  final: func fast setup 2.916 (tns 0.000) hold 0.103 (tns 0.000)
    tga_top   final: func slow setup 0.608 (tns 0.000) hold 0.202 (tns 0.000)
    tga_top   final: func fast setup 3.221 (tns 0.000) hold 0.056 (tns 0.000)

Not checked
-----------

In the trials themselves the top was not rebuilt against the new partition
views. The whole sign-off, the kit's DRC and LVS
decks, antenna, IR drop and equivalence were not run on the change. Its
wire length (-12.5%) and cell area (-1.0%) will move the ``record`` check
against ``runs/signoff.csv`` until that file is updated from a whole run.
