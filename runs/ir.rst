IR drop at the real supply feeds
================================

The whole sign-off runs at 960c600 passed the IR check at 0.033% in the
partition and 0.034% at the top. By default the sign-off command feeds a net
over all of its pin shapes, and at both levels the pins are the top straps
along their whole length, so those figures say almost nothing about the grid.
We now feed each level only where its supply can actually arrive:

* ``tga_top`` at both ends of each TopMetal2 strap, on the west and east die
  edges (40 points on VDD, 42 on VSS), because the top's signals take the
  layers up to TopMetal1 and the chip reaches TopMetal2 only there.
* ``tga_port`` where the top's TopMetal2 straps cross its TopMetal1 straps of
  the same net (238 points on VDD, 252 on VSS). The four partitions stand at
  y = 37.8 um in orientation N and meet the straps at the same places, so one
  list serves all of them.

``scripts/supply_feeds.py`` derives the points from the special wires of
build/tga_top/final.def and build/tga_port/final.def. It writes
``signoff/tga_top.feeds.toml`` and ``signoff/tga_port.feeds.toml``, which the
configurations include next to their limits (``include`` takes a list). A
crossing counts only where the top's DEF has a TopVia2 cut inside it.

Runs
----

All runs used the build of the whole sign-off runs at 960c600 (the same two
DEFs), ``signoff run ... --only ir -v`` with its own ``--out`` under build/.
Before means the configuration of a5e1f41, after means that of 9e3ad88. Power is
the workload's at the typical corner, 15.51 mW for a partition and 72.5 mW for
the top with its partitions.

.. list-table::
   :header-rows: 1

   * - Level, net
     - Before
     - After
     - Worst node after, place (um)
   * - ``tga_port`` VDD
     - 0.0317% (0.380 mV)
     - 0.0320% (0.384 mV)
     - ``clkbuf_5_15__f_clk`` (263.76, 672.33), as before
   * - ``tga_port`` VSS
     - 0.0326% (0.391 mV)
     - 0.0333% (0.399 mV)
     - ``u_rx_counters.rd_data[12]$_DFFE_PP0P_`` (738.66, 782.16), as before
   * - ``tga_top`` VDD
     - 0.0343% (0.412 mV)
     - 0.411% (4.94 mV)
     - ``clkbuf_leaf_7_clk`` (2,605.20, 989.85); before ``block_antenna_582``
       (3,512.88, 937.44)
   * - ``tga_top`` VSS
     - 0.0317% (0.380 mV)
     - 0.355% (4.25 mV)
     - ``clkbuf_leaf_117_clk`` (2,577.48, 1,129.84), as before

::

    PASS  ir           2 of 2 items passed, 183 s
            pass drop/VDD: 0.41142 % (at most 1), 4.94 mV at clkbuf_leaf_7_clk (2605.2, 989.852)
            pass drop/VSS: 0.35458 % (at most 1), 4.25 mV at clkbuf_leaf_117_clk (2577.48, 1129.84)
            note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 42 points of power.sources

The partition hardly moves, because its 4 um TopMetal1 straps are fed every
60 um along their length. The top's worst nodes lie in the band near the
middle of the die, the farthest point from both edges along the 5,436 um
straps. The partitions' own supply node at the top (``u_port1``, one of the two
inner ones) drops 4.07 mV on VDD and 3.60 mV on VSS. Added to the partition's
own drop, that is about 0.37% and 0.33% of the 3% per rail.

The grid was not changed. The top keeps 0.59 points of its 1.0% share on VDD
and the partition nearly all of its 2.0%, so the TopMetal2 straps stay 4.5 um
wide at a 60 um pitch and the partition's straps as they are. The flow was not
run again. ``make check-tm2-spacing CHECK_BUILD=0`` passed on
build/tga_top/final.gds (41 TopMetal2 shapes, none wider than 5.0 um), and
``make check-tm2-spacing-fails`` rejected its bad case.

Partition power in a top run with ``--only``
--------------------------------------------

At the top each partition counts with the power of its own whole run under
build/signoff. A run with ``--only`` found none that had judged this GDS
(``--only levels`` says so) and took the partitions at 0 W, which left
10.5 mW, the top's own logic. With the feeds the top then dropped 0.358% on
VDD and 0.355% on VSS. For the figures above the top ran from an uncommitted
copy of signoff/tga_top.toml that adds ``[power] macro_mw.tga_port =
15.507108``, the partition's figure from ``--only power,ir`` on the same
build. That brings the top to 72.5 mW, as in the whole run, and the before
figures equal the whole run's. A whole run finds the partition's own run and
needs no such line.

Generator faults
----------------

The generator stops with ``supply-feeds: FAIL`` and exit 1 on each bad input
we gave it:

* the partition's DEF given as the top: ``no TopMetal2 layer``
* a top DEF without its TopMetal2 straps: ``no TopMetal2 strap of VDD``
* a top DEF with one TopVia2 array over ``u_port0`` removed:
  ``VDD crossing at (105.1,83.09;109.1,87.59) over tga_port u_port0 has no TopVia2 cut``
* a top DEF with ``u_port2`` raised by 10.08 um:
  ``meets the top's straps at other places than the first instance``
* a feeds file with one point moved, under ``--check``:
  ``differs from the feed points of the layouts``
* a missing DEF: ``no layout``

Not checked
-----------

* No whole sign-off was run with the feeds, so the figures are from ``--only``
  runs, and the top's from the copy with the partition power written in.
* The top and a partition are solved apart, with ideal sources at the
  crossings inside the partition, and the two drops are added. The top's
  solve shows each partition as one node, so the spread of its current over
  the crossings is seen only in the partition's own run.
* The drop from the chip's supply to the die edge, bumps on the straps and
  current density are not judged.
* The generator and its ``--check`` have no make target yet, so they were run
  by hand.
