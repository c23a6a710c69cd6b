Streams per port from the placed partition count
================================================

``STREAMS`` sets the size of the partition, because every stream has its own
template, sequence number and receive state in flip-flops. The plan asks for
the value whose placed partition, after repair and without fill, comes nearest
16,000 cells. We synthesized and placed ``tga_port`` at 8, 11, 12 and 16
streams with the same flow and settings (4 threads each), and counted standard
cells from the placement report (the three macros left out).

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - Commit
     - Synthesized cells
     - Flops
     - Placed cells
     - Of which repair buffers and inverters
     - Worst setup slack (ideal clock)
   * - 8
     - 3ffc891
     - 11,475
     - 3,523
     - 14,250
     - 3,125
     - +0.69 ns
   * - 11
     - 23c70e0
     - 12,986
     - 4,192
     - 16,203
     - 3,715
     - +0.92 ns
   * - 12
     - 3ffc891
     - 13,357
     - 4,415
     - 16,572
     - 3,710
     - +0.67 ns

A stream costs about 450 synthesized cells and 500 to 650 placed ones. Eleven
streams place at 16,203 cells, 1.3% over the target, against about 15,600 at
ten and 16,572 at twelve, so ``STREAMS`` is 11.

About a fifth of the placed cells are buffers and inverters added by repair
for slew and fanout, mostly on the template bank's wide enables. That share
moves with the flow's settings, so the choice is checked again on each new
placement of the partition.

Second choice
-------------

The flow then changed (tie cells shared by neighbours, a larger hold margin,
repair with the scan controls free), and at commit f890090 eleven streams
placed at 16,549 cells. Ten streams, placed with the same flow from the same
commit with only ``STREAMS`` changed, came to 15,918 cells, 0.5% under the
target against 3.4% over, so ``STREAMS`` is now 10. The testbench passed all
twelve runs at ten streams before the change was committed.

.. list-table::
   :header-rows: 1

   * - ``STREAMS``
     - Commit
     - Placed cells
     - Worst setup slack (ideal clock)
   * - 10
     - f890090 with ``STREAMS`` = 10
     - 15,918
     - +0.710 ns
   * - 11
     - f890090
     - 16,549
     - +0.722 ns

Not run: ten streams (interpolated), and the count after clock tree synthesis,
which adds the tree's buffers on top.
