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

The top's supply is on TopMetal2 horizontal straps over the whole die. The
partitions take their supply on TopMetal1, from those straps. The static drop
limit of 3% per rail is shared as 2.0% inside a partition and 1.0% at the top.
