Integration notes
=================

``tga_top`` is a hard block with the four MAC neighbours along its south edge
and the APB host to the north. These notes give what chip integration needs
beyond the interface description.

South edge pin order
--------------------

All eight stream interfaces leave the die on the south edge, port 0 at the
west. Within a port the transmit group lies west of the receive group, and
each group follows its MAC's pin order from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - transmit, port N
     - ``txN_tdata[0]`` to ``txN_tdata[31]``, ``txN_tkeep[0]`` to
       ``txN_tkeep[3]``, ``txN_tlast``, ``txN_tvalid``, ``txN_tready``
   * - receive, port N
     - ``rxN_tdata[0]`` to ``rxN_tdata[31]``, ``rxN_tkeep[0]`` to
       ``rxN_tkeep[3]``, ``rxN_tlast``, ``rxN_tuser``, ``rxN_tvalid``,
       ``rxN_tready``

Each stream pin on the die edge lies directly below the matching pin of its
partition, so the top's wiring on the streams is a short vertical run through
the port-buffer row. The MAC must therefore present its pins in the same
order. The partitions use the same order on their own south edges (transmit in
the west half, receive in the east half).

North edge
----------

``clk``, ``pclk``, ``rst_n``, ``presetn``, the APB pins, ``irq``, ``scan_en``,
``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]`` sit in a window at the
centre of the north edge, between the template store (west) and the trial log
(east).

Clocks and resets
-----------------

* ``clk`` is 133 MHz and ``pclk`` 50 MHz, with no phase relation in
  functional mode. In scan shift both are 25 MHz and in phase.
* Both resets are asynchronous, active low, and must be held low for at least
  80 ns (4 ``pclk`` cycles). Either may be asserted alone, see the
  specification.
* ``test_mode`` must be 0 in functional operation, because it bypasses the
  reset synchronizers.

Stream interface timing
-----------------------

The MACs are adjacent, so each stream pin has an external delay budget of
3.0 ns of the 7.5 ns cycle. ``txN_tready`` goes straight from the pin to the
transmit skid buffer through port buffers only. Every other stream pin is
driven by, or sampled by, a register in the partition.

Power
-----

The block takes VDD and VSS on horizontal TopMetal2 straps that cross the
whole die, and these straps are its supply pins. The block's signals use the
layers up to TopMetal1, so the chip can reach the straps only at their west and
east ends on the die edge, unless bumps land on them. We sign off the static
drop with exactly that feed. The limit of 3% per rail is shared as 2.0% inside
a partition and 1.0% at the top, because the two drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Extent
   * - ``tga_top``
     - TopMetal2
     - horizontal
     - 4.5
     - 60.0, VDD 10.0 above VSS (5.5 um gap)
     - whole die, 20 VDD and 21 VSS straps, supply pins
   * - ``tga_top``
     - TopMetal1
     - vertical
     - 4.0
     - 75.6
     - band and south rows, never over a partition
   * - ``tga_top``
     - Metal1
     - horizontal
     - 0.44
     - rows
     - standard-cell rails
   * - ``tga_port``
     - TopMetal1
     - vertical
     - 4.0
     - 75.6, VDD 37.8 east of VSS
     - full core height, 17 VDD and 18 VSS straps, supply pins
   * - ``tga_port``
     - Metal5
     - horizontal
     - 2.2
     - 30.24
     - whole core, over the memories too
   * - ``tga_port``
     - Metal1
     - horizontal
     - 0.44
     - rows
     - standard-cell rails

The top's TopMetal2 straps join each partition's TopMetal1 straps of the same
net by TopVia2 arrays wherever they cross.

Feed points
~~~~~~~~~~~

* ``tga_top``: both ends of every TopMetal2 strap, half a strap width in from
  the end. The straps end 10.08 um inside the west and east die edges
  (x = 10.08 and 5,446.56 um), which gives 40 points on VDD and 42 on VSS.
* ``tga_port``: every crossing of a top TopMetal2 strap with a partition
  TopMetal1 strap of the same net, 14 along each strap, which gives 238 points
  on VDD and 252 on VSS. All four partitions stand at y = 37.8 um in the same
  orientation, so one list serves all four.

The points are kept in ``signoff/tga_top.feeds.toml`` and
``signoff/tga_port.feeds.toml``, which each level's configuration includes.
``scripts/supply_feeds.py`` writes both from the routed DEFs of the two levels
and must be run again, from the repository root with ``$PYTHON_EXE``, after
either layout changes. With ``--check`` it compares the files with the layouts
instead. It stops with an error when a level has no strap of a net, a top strap
stops short of the die edges, a crossing has no TopVia2 cut, or the partitions
meet the straps at different places.

Spacing to the block's straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR requires a TopMetal2 line wider than 5.0 um to keep
5.0 um from any line beside which it runs for more than 50 um. No TopMetal2
line of the block is wider than 5.0 um, so the rule can only be triggered by
the chip's own lines:

* A wide chip line parallel to the block's straps must stay 5.0 um from them.
  The outermost straps (VSS) lie 13.09 um inside the south die edge and
  10.91 um inside the north one, so a line that stays outside the die meets
  the rule.
* The VDD and VSS straps of a pair are 5.5 um apart. Chip feeds that continue
  the straps beyond the die edge and are wider than 5.0 um must keep at least
  5.0 um between each other wherever they run side by side for more than
  50 um.

Drop at the assumed feeds
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Drop
     - Share
     - Worst node and place (um)
   * - ``tga_port``
     - VDD
     - 0.032% (0.38 mV)
     - 2.0%
     - ``clkbuf_5_15__f_clk`` (263.76, 672.33)
   * - ``tga_port``
     - VSS
     - 0.033% (0.40 mV)
     - 2.0%
     - ``u_rx_counters.rd_data[12]`` flop (738.66, 782.16)
   * - ``tga_top``
     - VDD
     - 0.411% (4.94 mV)
     - 1.0%
     - ``clkbuf_leaf_7_clk`` (2,605.20, 989.85)
   * - ``tga_top``
     - VSS
     - 0.355% (4.25 mV)
     - 1.0%
     - ``clkbuf_leaf_117_clk`` (2,577.48, 1,129.84)

At the top the partitions' own supply node drops at most 4.07 mV on VDD and
3.60 mV on VSS (``u_port1``). Added to a partition's own drop, a cell inside a
partition sees about 0.37% on VDD and 0.33% on VSS of the 3% per rail.

The figures come from ``signoff run signoff/NAME.toml --only ir`` with the
configurations of commit 8eba7d3, on the layouts of the whole sign-off runs at
960c600, at the typical corner (1.2 V) with the workload's power: 15.51 mW in
each partition and 72.5 mW for the top with its partitions. The run record is
runs/ir.rst. The drop from the chip's supply to the die edge is not part of
these figures, because the feed points are taken as ideal.
