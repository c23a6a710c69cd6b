First placement of both levels
==============================

Both levels were synthesized, floorplanned, scan-swapped, gridded, placed,
repaired and legalized at 7.5 ns with the slow corner (1.08 V, 125 C), ideal
clocks, placement parasitics, 5% derates and the full uncertainty. The
partition ran at commit 23c70e0, the top from the working tree of the same
hour (its RTL had uncommitted edits in flight). No clock tree was built.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (without buffers)
     - Registers
     - Placed cells
     - Worst setup slack
     - TNS
     - Worst hold slack (ideal clock)
     - Utilization
   * - ``tga_port``
     - 12,986 (11,963)
     - 4,192
     - 16,203
     - +0.921 ns
     - 0
     - -0.536 ns
     - 53.9%
   * - ``tga_top``
     - 28,194 (26,619)
     - 4,430
     - 35,551
     - +0.509 ns
     - 0
     - -0.537 ns
     -

Global placement left the partition at -1.66 ns and the top at -5.72 ns
(TNS -193 ns) before repair, and repair brought both positive. The worst
paths are SRAM reads, as the plan expects: the receive counter array into
its read register in the partition (+0.921 ns), and the template store into
the loader's data register at the top (+0.509 ns). The counter
read-modify-write loop is not among them. The hold misses are the SRAM data
inputs, which need about 0.9 ns of hold and wait for the clock tree and hold
repair.

Outline
-------

The partition outline is derived by the floorplan script from the
synthesized netlist, counting every flop at its scan twin's area:

::

    outline: 12986 cells of 351863 um2 with 4192 scan flops and the ties, memories 220660 um2
    outline: (351863 + 220660) / 0.52 = core 1101006 um2
    outline: core 1327.20 x 827.82 um, aspect 1.60, die 1347.36 x 850.50 um

The top holds the four partitions with 20 um channels, a band 230 um tall for
its own logic and memories, and a 30 um column at each end that joins the
power straps over the south buffer rows to the band. Its die is 5,529.60 x
1,130.22 um.

Top placement
-------------

The first top placement missed by 1.03 ns. The placer had spread band logic
into the south buffer rows, and the worst path (a search slice's size index to
``trial_frame_bytes``) ran from the band down to the rows and back, with an
a21oi driving 0.25 pF. A placement blockage over the buffer rows during global
placement, removed before the port buffers go in, took the top to +0.48 ns and
then +0.51 ns.

Size
----

The chip places at about 4 x 16,203 + 35,551 = 100,400 cells against the
plan's 78,000. The partition is on its target. The top is 2.5 times its
estimate of 14,000: synthesis gives 28,194 cells, and about 8,000 repair
buffers come on the long wires of a 5.5 mm die. Four 18 x 32 threshold
products (about 1,500 cells each), the register pages (1,364 writable bits)
and about 600 registers in each search slice make most of the synthesized
count. The reduction is open.

Not run: the fast corner, the shift mode after a tree, and IR drop.
