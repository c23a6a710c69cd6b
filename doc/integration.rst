Integration notes
=================

``tga_top`` is a hard block with the four MAC neighbours along its south edge
and the APB host to the north. These notes give what chip integration needs
beyond the interface description.

The measured figures below come from ``make handoff`` on the release build at
commit 0d593bd, whose read-back log is quoted in ``runs/handoff.rst``. The
standalone constraints and the checks of the timing views were added at commit
4ead8f9 and run on a copy of the same routed build. The layout is the routed
top of that build, die 5,456.64 x 1,228.50 um, partitions
1,329.12 x 839.16 um. The supply drop alone comes from other runs, the whole
sign-off runs at commit 22767fe, whose routed DEFs are the same files as those
of 0d593bd (see Power).

Release 1.1
-----------

Release 1.1 hands off the top changed by ECO 1 (``make eco-handoff``, into
``build/handoff-eco1``) beside the release 1.0 partition, whose files are the
same as in release 1.0. The die, pins, pin order, partitions, memories, power
grid and every released cell's place are those of release 1.0. For chip
integration the change shows in four places:

- ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits 15:8 (interface description, Global
  registers). ``irq`` is still one flop in ``clk`` through the same two-flop
  synchronizer to ``pclk``.
- Scan chain 2 holds 16 more flops: its top segment has 910 flops and the
  whole chain 4,882. The other chains, the lockup latches and the chain order
  through the partitions are unchanged.
- The shift constraints leave out the hold check of the request
  synchronizer's first stage, whose D input is not captured in shift. The
  standalone shift constraints of the top in the hand-off carry that line.
- An APB request reaches ``clk`` about 2.2 ns sooner at the slow corner, so
  with extracted delays the chip behaves cycle for cycle as at zero delay
  (runs/eco.rst).

The figures in the rest of these notes are those of release 1.0. The top's
timing views and standalone constraints of release 1.1 come from the ECO
build, and their read-back is recorded in runs/handoff.rst.

Release 1.2: 150 MHz grade
--------------------------

Release 1.2 is the release 1.1 function with ``clk`` at 6.666 ns, built in
full at both levels in ``build/grade150``, and handed off with ``make handoff``
into ``build/grade150/handoff``. It is a drop-in for release 1.1. Both levels
keep the release outlines, every signal pin in its place, layer and shape (each
grade floorplan reads them from the routed release DEF), the partitions in the
same row, the supply pins and the power grid. Nothing in the chip moves for
it, and no pin is excepted from the frozen check. The chip changes in these
places:

- ``clk`` runs at 6.666 ns, with the same 225 ps and 50 ps of uncertainty. The
  stream pins keep their 3.0 ns budgets and the APB pins their 10 ns.
- The partition clocks its three memories from the trunk of its own tree,
  about 1 ns ahead of its registers. This stays inside the partition and its
  timing views.
- Software computes the slot time of a line-rate trial in 6.666 ns cycles:
  646 sixteenths for 60-byte frames, where release 1.1 uses 574.
- The top's scan chains hold 898, 898, 898 and 895 flops of its own (release
  1.1: 894, 894, 910 and 891), each followed by the partitions' 993, 993, 993
  and 992, since the grade's top is stitched afresh.
- The request synchronizer's first stage misses hold in a capture that pulses
  both clocks, as in release 1.1 (see Capture), and the test program must mask
  it.

The grade's clock arrivals, from the read-back of its hand-off (``make
handoff`` at commit b83d518, ``build/grade150/readback/views_tga_port_<corner>.log``),
are measured as in Insertion delay below. Inside a partition the early end is
its memories' clock pins, which the grade clocks from the trunk.

.. list-table::
   :header-rows: 1

   * - Corner
     - At the partitions' ``clk`` pins (ns)
     - Inside a partition, from its view (ns)
     - At the partitions' registers and memories (ns)
     - At the top's 3,496 flops (ns)
     - At the top's two memories (ns)
     - ``pclk`` at the top's 95 flops (ns)
   * - slow
     - 0.765 to 0.942
     - 0.470 to 1.589
     - 1.235 to 2.531
     - 2.477 to 3.058
     - 2.470 to 2.815
     - 0.345 to 0.396
   * - typ
     - 0.495 to 0.624
     - 0.300 to 1.003
     - 0.795 to 1.627
     - 1.566 to 1.961
     - 1.573 to 1.804
     - 0.213 to 0.250
   * - fast
     - 0.342 to 0.443
     - 0.206 to 0.672
     - 0.549 to 1.115
     - 1.049 to 1.330
     - 1.056 to 1.224
     - 0.139 to 0.171

The figures in the rest of these notes are those of release 1.0 unless a
table names the grade.

Release 1.2.1
-------------

Release 1.2.1 signs the grade off. Its partition is release 1.2's byte for
byte; its top is built again with the memories' PDK Liberty and a 0.30 ns
margin on the repair on extracted wires, with the same outline, pins, pin
order and partitions. Its hand-off is ``build/grade150/handoff`` from the
build of commit 9d9219f. The clock arrivals in the table above are those of
release 1.2's build and were not measured again for release 1.2.1; the top's
views in its hand-off give its own. The top's scan chains hold 4,870, 4,870,
4,870 and 4,863 flops with the partitions'. Nothing else changes for the chip.

Release 1.3
-----------

Release 1.3 (commit f716190) is the release 1.1 function built again with
spare cells (specification, Release 1.3: spare cells), a drop-in for release
1.1 with the same outlines, pins and pin order. Its hand-off is
``build/spares/handoff`` from ``make spares-handoff`` on the build of that
commit (runs/release13.rst). For the chip, its spare flops are sinks of the
core clock (and of ``pclk`` in the bridge's clusters), 26 in each partition
and 28 in the top, and are on no scan chain. Its scan chains hold 4,870,
4,870, 4,870 and 4,863 flops at the top with the partitions'. Its verdict
interrupts and their registers are those of release 1.1, review case E2
included.

Release 1.3.1
-------------

Release 1.3.1 (tag v1.3.1) changes the routed top of release 1.3 in metal
alone, with 163 of its spare gates. ``make eco2-handoff`` hands off the result
into ``build/handoff-eco2`` beside the release 1.3 partition, whose files are
those of release 1.3. On the clean build of the release commit it held 40
files, every view read back by a tool that did not write it and every copied
file equal to its build file, with the MANIFEST naming commit 4275497 and no
changed file (runs/release131.rst).

For software:

- The verdict interrupts of releases 1.1 to 1.3 move from bits 15:8 of
  ``IRQ_STATUS`` and ``IRQ_ENABLE`` to the same bits of ``VERDICT_STATUS``
  (``0x10``) and ``VERDICT_ENABLE`` (``0x14``). ``IRQ_STATUS`` and
  ``IRQ_ENABLE`` are release 1.0's again, so software for release 1.0 runs
  unchanged, and software that uses the verdict interrupts changes only the two
  offsets (interface description, Verdict registers of release 1.3.1).
- Every access that the bridge refuses for a core reset still ends in
  ``pslverr``, but its read data is ``0x0000_0001`` in place of 0, for reads
  and writes at every offset. With the core up, an unmapped offset and a write
  to a read-only register still return read data 0. Software for release 1.0
  that ignores ``pslverr`` reads 1 in place of 0 during a core reset.
- The release probe reads ``ID`` until it completes normally with
  ``0x544741``, then reads ``VERDICT_ENABLE`` once. A normal completion, or an
  error response with read data 1, means release 1.3.1; an error response with
  read data 0 means an older release; anything else means that the probe
  failed. A transfer cut off by an APB reset starts the probe again. The probe
  decides on the read data of an error response, which APB3 leaves free, so
  the processor's path to the APB port must hand that read data to software
  unchanged. A path that aborts the access or replaces its data cannot tell
  the releases apart.

For the chip:

- The die, outline, pins and pin order, the partitions, memories and power
  grid, every cell and its place, and every base layer are those of release
  1.3. The abstract (LEF) is byte for byte that of release 1.3.
- Five of the 13 routing and via masks change: Metal1, Via1, Metal2, Via2 and
  Metal3. Via3 and every layer above it are those of release 1.3. The
  comparison that gives the list is ``checks/masks.log`` in the hand-off
  (``make eco2-masks``), and the spare that each gate of the patch took is
  ``tga_top/tga_top_spares.rpt``.
- The scan chains, clocks and timing modes are those of release 1.3. The
  top's Liberty views and standalone constraints come from the ECO's routed
  database, and setup on the CSR read path through the patch falls from
  +0.589 ns to +0.177 ns at the slow corner.
- The hand-off adds the routed DEF of both levels and an SDF of the chip at
  each corner, which release 1.1's did not hold.

Release 1.4
-----------

Release 1.4 is the function of release 1.3.1 with more clock gates, rebuilt in
full at both levels. Its top is that of the second layout (tag v1.4.1), with
the template store's controls cleared at a ``clk`` edge and the core reset
synchronizer's removal check repaired in shift mode. The partition is that of
the first layout (tag v1.4), byte for byte. ``make lowpower-handoff`` hands it
off into ``build/lowpower/handoff``: GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners, constraints by mode and corner and DEF of both
levels, and the chip's SDF at each corner. Made at 24dab48 (tag v1.4.1) from
the build of 77fa9ce, it held 38 views, 36 of them byte for byte their build
files, and every view was read back by a tool that did not write it
(runs/release14_top.rst).

For software nothing changes. The register map, the value and cycle of every
register and port, the verdict pair and the release probe's answers are those
of release 1.3.1. Software that runs on release 1.3.1 runs unchanged. A core
reset that meets a template store write now keeps or drops that write alone;
in releases 1.0 to 1.3.1 it can write the word into another entry or half.

For the chip:

- The die, outline, pins and pin order of both levels are those of release 1.3
  and 1.3.1 (sign-off's frozen check against release 1.3's routed DEFs). The
  spare clusters stand at release 1.3's density, so a later metal ECO stays
  possible. Every cell, route and mask differs from release 1.3.1, so release
  1.4 is a new tape-out of all layers.
- Power on the workload at the typical corner: 21.82 mW for the top with
  its four partitions, against 71.59 mW for release 1.3.1, and 3.67 mW for each
  partition. Static IR drop at the top is 0.280%, at a partition 0.030%. The
  workload runs trials for about 8% of its time; with trials running all the
  time the gated registers load far more often, and the saving is smaller.
- The timing views are new. Each partition's tree now runs through its clock
  gates, and its insertion at the slow corner is 1.33 ns with 0.21 ns of skew
  (release 1.3: 1.21 and 0.14). The top's standalone constraints and Liberty
  come from the release 1.4 routed database, and the chip's SDF at each corner
  is in the hand-off.
- Scan is four chains a level as before, and every new gate takes ``scan_en``
  as its test enable, so every flop shifts. The chip's chains hold 4,879, 4,879,
  4,879 and 4,869 flops (release 1.3: 4,870, 4,870, 4,870 and 4,863), with the
  flags that the gates added. The top's 93 ``pclk`` flops now stand on chains 1
  (55) and 2 (38), each behind its lockup latch.
- The core reset synchronizer's two flops take their clock four buffer levels
  up the top's tree, so that its removal check from ``rst_n`` in shift mode
  holds against the chip's own mean clock arrival (+0.232 ns at fast in the
  chip's flat timing). The budgets of ``rst_n`` and ``presetn`` are unchanged.
- Against tag v1.4 only the top changes. The partition's netlist, DEF, LEF and
  Liberty are the same files, and its GDS is merged from the same DEF.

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

The coordinates below are read from the routed DEF by ``scripts/pin_table.py``,
which also refuses a layout whose pins leave the MAC's order or the south edge
(``make doc/south_pins.rst``).

.. include:: south_pins.rst

North edge
----------

``clk``, ``pclk``, ``rst_n``, ``presetn``, the APB pins, ``irq``, ``scan_en``,
``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]`` sit in a window at the
centre of the north edge, between the template store (west) and the trial log
(east). Like the stream pins they are Metal2 pins 0.20 um wide.

Clocks and resets
-----------------

* ``clk`` is 133 MHz and ``pclk`` 50 MHz, with no phase relation in
  functional mode. In scan shift both are 25 MHz and in phase.
* Both resets are asynchronous, active low, and must be held low for at least
  80 ns (4 ``pclk`` cycles). Either may be asserted alone, see the
  specification.
* ``test_mode`` must be 0 in functional operation, because it bypasses the
  reset synchronizers.

Insertion delay
~~~~~~~~~~~~~~~

Each partition builds its own tree from its ``clk`` pin, and the top's tree
balances its own registers against the partitions' insertion taken from their
timing views. Both trees were built with a skew bound of 0.15 ns
(``clock_skew`` in ``flow/tga_port/config.tcl`` and ``flow/tga_top/config.tcl``),
and the budgets of the specification (Timing budgets) keep 225 ps of setup and
50 ps of hold uncertainty on top of it.

The table gives the rising arrival of ``clk`` measured from the top's ``clk``
pin. The arrival at the partitions' pins and at the top's own registers and
memories comes from OpenROAD's timer on the routed top with its extracted
parasitics and the partitions' views, as the read-back of the hand-off at
0d593bd reports it (``build/readback/views_tga_port_<corner>.log``). The
insertion inside a partition is read from the minimum and maximum clock tree
paths of its Liberty view at the slew that its pin sees (0.023 to 0.053 ns).
The routed figures carry the 0.95 early and 1.05 late derates of the
constraints.

.. list-table::
   :header-rows: 1

   * - Corner
     - At the partitions' ``clk`` pins (ns)
     - Inside a partition, from its view (ns)
     - At the partitions' registers (ns)
     - At the top's 3,480 flops (ns)
     - At the top's two memories (ns)
     - ``pclk`` at the top's 93 flops and 2 latches (ns)
   * - slow
     - 0.560 to 0.700
     - 1.127 to 1.281
     - 1.688 to 1.980
     - 1.778 to 2.414
     - 1.970 to 2.180
     - 0.309 to 0.353
   * - typ
     - 0.371 to 0.487
     - 0.716 to 0.819
     - 1.087 to 1.307
     - 1.138 to 1.530
     - 1.254 to 1.395
     - 0.201 to 0.229
   * - fast
     - 0.266 to 0.365
     - 0.488 to 0.561
     - 0.755 to 0.926
     - 0.775 to 1.026
     - 0.848 to 0.953
     - 0.140 to 0.161

A chip-level timer sees the top through its own views. Their clock tree paths,
at the slew that an ``sg13g2_buf_4`` gives at the pin in a chip of one top
(``build/readback/views_tga_top_<corner>.log`` of the same hand-off), are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion in ``tga_top_<corner>.lib`` (ns)
     - ``pclk`` insertion in ``tga_top_<corner>.lib`` (ns)
   * - slow
     - 1.690 to 2.272
     - 0.299 to 0.309
   * - typ
     - 1.088 to 1.439
     - 0.194 to 0.201
   * - fast
     - 0.756 to 0.964
     - 0.136 to 0.143

The view's latest ``clk`` insertion lies 0.14 ns below the latest register of
the routed report at the slow corner (2.272 against 2.414 ns). The view carries
the delays from the pin without the constraints' derates, while the routed
report counts the 1.05 late derate (0.115 ns on 2.299 ns) and the delay of the
``sg13g2_buf_4`` that the constraints put on the pin (0.031 ns). Timed
without derates from the pin, the latest register
(``u_trial_ctrl.g_slice[1].u_slice.fill_phase[7]``) is 2.268 ns from the pin,
against 2.270 ns in the view at the same 0.061 ns edge. A chip timer applies its
own derates to the view's arcs. The view's earliest ``clk`` insertion
(1.690 ns) lies 0.15 ns below the earliest register of the top (1.841 ns from
the pin without derates), and was not traced further.

What the chip's tree must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``clk``
     - ``pclk``
   * - Pin capacitance (slow view)
     - 0.024 pF
     - 0.024 pF
   * - Edge at the pin that the timing assumes (the constraints' ``sg13g2_buf_4``), slow, typ, fast
     - 0.061, 0.040, 0.027 ns
     - 0.061, 0.039, 0.026 ns
   * - Largest transition that the views accept
     - 0.998 ns
     - 0.995 ns
   * - Source latency assumed outside the pin
     - none
     - none
   * - Point from which the port budgets count (mean arrival at the top's registers), slow, typ, fast
     - 2.090, 1.332, 0.903 ns
     - 0.329, 0.213, 0.150 ns
   * - Uncertainty, setup and hold
     - 225 ps, 50 ps
     - 225 ps, 50 ps

The capacitance and the largest transition are those of ``tga_top_slow.lib``
in the hand-off at 0d593bd. The edges and the mean arrivals were measured at
the top's clock ports by the same read-back, on the routed top with the
partitions' views.

The constraints put no source latency on either clock. The port budgets count
from the mean arrival of each clock at the top's registers, so the MACs' flops
must be clocked that much later than the block's ``clk`` pin, and the APB
host's flops likewise for ``pclk``. The skew and jitter between the block and
its neighbours must fit in the uncertainty. A slower edge than the one assumed
is accepted by the views but lengthens the insertion along their tables. In
shift the two clocks are timed as one at 40 ns, with their edges together at
the pins.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Release
     - Minimum low
     - In shift
   * - ``rst_n``
     - core (``clk``), top and all four partitions
     - two-flop synchronizer in ``clk`` at the top, and again inside each
       partition, so all partitions leave reset on the same cycle
     - 80 ns (4 ``pclk`` cycles, at least 11 ``clk`` cycles)
     - held high, since with ``test_mode`` at 1 it reaches the flops directly
   * - ``presetn``
     - APB (``pclk``)
     - two-flop synchronizer in ``pclk``
     - 80 ns
     - held high, as ``rst_n``

Both resets are asserted asynchronously. The specification (Minimum reset
length) derives the 80 ns, and gives what a reset of one domain alone does.

Scan and test
-------------

Scan is full scan with four chains. Chip chain k runs from ``scan_in[k]``
through the top's own segment k and then chain k of ``u_port0``, ``u_port1``,
``u_port2`` and ``u_port3`` to ``scan_out[k]``. The lengths below were traced by
``scripts/scan_chains.tcl`` in the routed netlists of the hand-off at 0d593bd,
and they match the ``scan:`` lines of both levels' global placement logs.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment (flops)
     - Each partition (flops)
     - Whole chain (flops)
     - Lockup latch
   * - 0
     - 894
     - 993
     - 4,866
     - none
   * - 1
     - 894
     - 993
     - 4,866
     - ``scan_lockup_1``
   * - 2
     - 894
     - 993
     - 4,866
     - ``scan_lockup_2``
   * - 3
     - 891
     - 992
     - 4,859
     - none

The 93 ``pclk`` flops of the top come first on chains 1 and 2. Each of these
chains then passes through a lockup latch (``sg13g2_dllrq_1``, transparent
while ``pclk`` is low) into its ``clk`` flops, so no chain passes from ``clk``
to ``pclk``. The latches are held in reset while ``test_mode`` is 0.

Shift:

* ``test_mode`` and ``scan_en`` at 1, both resets held high.
* ``clk`` and ``pclk`` driven in phase at 25 MHz (40 ns). The scan pins have
  10 ns of the cycle outside the block in each direction.
* A load takes 4,866 shift cycles, the length of the longest chain.
* The clock gates take ``scan_en`` as their test enable, so every gated flop
  shifts.

``test_mode`` bypasses every reset synchronizer, so the reset pins act
directly on the flops, and it releases the lockup latches. It must be 0 in
functional operation.

Capture
~~~~~~~

With ``scan_en`` at 0 and ``test_mode`` at 1 every flop takes its functional
input on its own clock pin. The flops of the top and of the partitions capture
on ``clk``, and the top's 93 ``pclk`` flops (the APB bridge's side and its reset
synchronizer) on ``pclk``. No clock is switched in test mode. The design has no
test clock multiplexer, and the clock gates take ``scan_en`` as their test
enable, so in capture a gated flop is clocked only where its functional enable,
computed from the loaded state, is set. ``test_mode`` only selects the reset
pins in place of the synchronizers' outputs and releases the lockup latches,
which lie on the chains alone.

A capture therefore runs the functional logic on the functional clock tree, and
differs from functional operation only in where the resets come from. The two
modes of the constraints cover it as follows:

* Setup. Every path into a D input is timed in the functional mode at 7.5 ns on
  ``clk`` and 20 ns on ``pclk``, with the same tree, derates and uncertainty. A
  capture edge that follows the last shift edge by at least that much is
  covered, the tester's 40 ns included.
* Hold within one clock is timed in the functional mode, and does not depend on
  the period.
* The reset pins reach the flops directly in test mode and are held high
  through capture. The shift mode times them as tester inputs against the
  40 ns clocks, as it does ``scan_en``, which falls before the capture edge.

Hold between the two clocks is not covered by the constraints. The functional
mode leaves it out because the clocks are asynchronous, and in shift the scan
multiplexers block the functional inputs. In a capture that pulses ``clk`` and
``pclk`` together, ``clk`` reaches the top's registers about 1.8 ns after
``pclk`` at the slow corner, so a path from a ``pclk`` flop into a ``clk`` flop
(the first stage of the request synchronizer and the registers that take the
held APB address and data) must outlast that skew. Paths from ``clk`` into
``pclk`` flops launch after their capture edge. A tester that pulses one clock
at a time in each capture needs none of these figures.

``make capture-hold`` (``scripts/capture.mk``) measures both directions on a
routed top. It times the top flat, with each partition copy from its routed
netlist and extracted parasitics, under the top's shift constraints with
``scan_en`` set to 0 and their hold exceptions left out. Both clocks then rise
together every 40 ns with ``test_mode`` at 1. The target reports the worst hold
slack from every ``pclk`` flop to every ``clk`` flop and back at the slow and
fast corners. It fails where it cannot give a figure, but not on a negative
slack. ``CAPTURE_TOP``, ``CAPTURE_PORT`` and ``CAPTURE_CONSTRAINTS`` name the
build, and ``make capture-hold-builds`` runs it on all three tops. The figures
of the release levels below come from the builds of commit 533f4e1, whose
routed netlists, parasitics and constraints are the same files as those of the
release 1.1 run at faa3b2a, the grade's from its build at commit b83d518, and
those of release 1.3 from the build of its sign-off (clean clone of f716190,
``make spares-capture-hold``, runs/release13.rst), and those of release 1.3.1
from the build of its record run (clean clone of b6149eb, ``make
eco2-capture-hold`` in ``make signoff``, runs/release131.rst), where the other
four tops gave their figures again::

    make capture-hold
    make capture-hold CAPTURE_TOP=build/tga_top-eco1 CAPTURE_CONSTRAINTS=build/tga_top-eco1/src/constraints
    make capture-hold-builds
    make spares-capture-hold
    make eco2-capture-hold

.. list-table::
   :header-rows: 1

   * - Build
     - Corner
     - ``pclk`` to ``clk``
     - Worst path from ``pclk``
     - ``clk`` to ``pclk``
   * - Release 1.0 top
     - slow
     - +0.497 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +2.212 ns
   * - Release 1.0 top
     - fast
     - +0.168 ns
     - ``u_bridge.request_wdata[6]`` to ``u_bridge.access_wdata[6]``
     - +0.903 ns
   * - Release 1.1 (ECO)
     - slow
     - -1.377 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +2.215 ns
   * - Release 1.1 (ECO)
     - fast
     - -0.630 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +0.904 ns
   * - Release 1.2 (150 MHz grade)
     - slow
     - -1.887 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +2.644 ns
   * - Release 1.2 (150 MHz grade)
     - fast
     - -0.847 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +1.093 ns
   * - Release 1.3 (spares)
     - slow
     - -1.314 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +2.224 ns
   * - Release 1.3 (spares)
     - fast
     - -0.635 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +0.928 ns
   * - Release 1.3.1 (metal ECO)
     - slow
     - -1.311 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +2.229 ns
   * - Release 1.3.1 (metal ECO)
     - fast
     - -0.634 ns
     - ``u_bridge.request`` to ``u_bridge.u_request_sync.meta``
     - +0.929 ns

From ``clk`` into ``pclk`` the worst path runs from ``u_bridge.core_up`` to
the first stage of its synchronizer in the rows of releases 1.0 and 1.1, in
releases 1.3 and 1.3.1 from ``u_csr.irq`` (``core_up`` next, 8 and 4 ps behind), and in the
grade from ``u_csr.irq`` (slow) or ``u_bridge.acknowledge`` (fast) to theirs. In the grade the next path from ``pclk`` has +0.783 ns (slow) and
+0.279 ns (fast), ``u_bridge.request_wdata[24]`` to ``access_wdata[24]``. The typical corner has no
parasitics from the flow and was not measured. No mode of the constraints or
of sign-off keeps the margin of the release 1.0 top, so a later layout may lose
it.

Release 1.1 removed the delay cells ahead of the request synchronizer's first
stage, which had given that margin to its one path. In a capture that pulses
both clocks together, ``u_bridge.u_request_sync.meta`` now misses hold. It is
the only crossing path that does, and the next one from ``pclk`` into ``clk``
keeps +0.490 ns (slow) and +0.166 ns (fast) on the ECO build. Its captured
value is therefore unknown in such a capture. As the first stage of a
synchronizer it carries no tested logic, so the test program masks it, or
pulses one clock at a time in the capture.

Stream interface timing
-----------------------

The MACs are adjacent, so each stream pin has an external delay budget of
3.0 ns of the 7.5 ns cycle. ``txN_tready`` goes straight from the pin to the
transmit skid buffer through port buffers only. Every other stream pin is
driven by, or sampled by, a register in the partition.

The budgets hold for the drivers and loads of the constraints: every input is
driven by an ``sg13g2_buf_4``, the stream outputs see 10 fF and the APB outputs
and ``scan_out`` 20 fF. A MAC with a weaker driver or a larger load must be
timed again with the block's views.

Timing exceptions
-----------------

Every exception stands in the constraints with its reason in the comment above
it. The table names them, and the constraint files hold the commands.

.. list-table::
   :header-rows: 1

   * - File, section
     - Comment that gives the reason
   * - ``constraints/tga_top.func.sdc``, MODE
     - "Functional mode: the scan multiplexers and the reset bypasses are held
       off."
   * - ``constraints/tga_top.func.sdc``, RESETS
     - "Both resets are asynchronous at the pin and enter a two-flop
       synchronizer of their own domain. Their release is bounded at one core
       period and their hold is not timed."
   * - ``constraints/tga_top.func.sdc``, RESETS
     - "Reset assertion is asynchronous, so hold is not timed from the reset
       pins."
   * - ``constraints/tga_top.func.sdc``, CROSSINGS
     - "APB requests and acknowledges pass between pclk and clk through
       two-flop synchronizers while address and data are held stable. Each path
       is bounded at one core period so the held word settles before the
       request is seen, and hold is not timed across them."
   * - ``constraints/tga_top.func.sdc``, CROSSINGS
     - "Acknowledges and read data return to pclk under the same bound of one
       core period."
   * - ``constraints/tga_top.func.sdc``, CROSSINGS
     - "The clocks are asynchronous, so hold is not timed from pclk into clk."
       and the same comment from ``clk`` into ``pclk``
   * - ``constraints/tga_top.shift.sdc``, MODE
     - "Scan shift: every flop takes its scan input and the reset synchronizers
       are bypassed."
   * - ``constraints/tga_port.func.sdc``, MODE
     - "Functional mode: the scan multiplexers and the reset bypass are held
       off."
   * - ``constraints/tga_port.shift.sdc``, MODE
     - "Scan shift: every flop takes its scan input and the reset synchronizer
       is bypassed."

The shift constraints of the top also time the reset pins as tester inputs
against the 40 ns clocks (RESETS in ``constraints/tga_top.shift.sdc``). That is
a budget, not an exception.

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
     - 0.039% (0.47 mV)
     - 2.0%
     - ``hold8893`` delay cell (37.24, 673.16)
   * - ``tga_port``
     - VSS
     - 0.037% (0.44 mV)
     - 2.0%
     - ``clkbuf_4_7_0_clk`` (740.40, 661.89)
   * - ``tga_top``
     - VDD
     - 0.423% (5.07 mV)
     - 1.0%
     - ``clkbuf_leaf_167_clk`` (2,649.19, 1,134.28)
   * - ``tga_top``
     - VSS
     - 0.371% (4.45 mV)
     - 1.0%
     - ``_21442_`` gate (2,555.77, 1,137.47)

At the top the partitions' own supply node drops at most 3.97 mV on VDD and
3.52 mV on VSS (``u_port1``). Added to a partition's own drop, a cell inside a
partition sees about 0.37% on VDD and 0.33% on VSS of the 3% per rail.

The figures come from the IR check of the whole sign-off runs at commit
22767fe, which fed both levels at the points above. The drops are those of each
level's ``report.json``, and the worst node is the lowest VDD voltage and the
highest VSS voltage in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the
same runs, as is the partitions' own node at the top. Several cells of the
worst row share that voltage to the microvolt, filler cells among them, and
the table names the logic cell that the report names. The routed DEFs of those
runs are byte for byte those of the build at 0d593bd. The runs are at the
typical corner (1.2 V) with the workload's power: 15.16 mW in each partition
and 70.8 mW for the top with its partitions. How the feed points were chosen
is recorded in runs/ir.rst, on the earlier layouts at 960c600. The drop from
the chip's supply to the die edge is not part of these figures, because the
feed points are taken as ideal.

What the block leaves to the chip
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - At block level
   * - Metal fill and the kit's density rules
     - Not run. The rows hold filler cells, but no metal fill was inserted and
       the density rules were not checked at either level. The chip fills and
       checks density over the block.
   * - Bumps, pads, ESD and seal ring
     - None. The block has Metal2 signal pins on its edges and its supply pins
       on TopMetal2 straps. Pads or bumps are the chip's.
   * - IR-drop feed points
     - Sign-off fed the top's TopMetal2 straps only at their die-edge ends and
       each partition only where those straps cross it (see Power). The drop
       from the chip's supply to those points is the chip's.
   * - Port drivers and loads
     - Taken from the constraints (``sg13g2_buf_4`` on every input, 10 fF on
       the stream outputs, 20 fF on the APB outputs and ``scan_out``).
   * - Switching activity for power
     - Sign-off's power figure uses the activity of the testbench's workload run
       (``+test=workload``). No activity of the chip was given.
   * - Clock tree above the block
     - The chip's, with the figures above.
   * - Antenna on nets into the block
     - The LEF views carry the pins' antenna areas for the chip's router to use.
   * - Bounds between ``clk`` and ``pclk``
     - Not in the top's views, and not needed by the chip (see Timing views).
   * - Capture timing in test mode
     - Covered by the functional and shift modes except for hold between
       ``pclk`` and ``clk`` flops, which ``make capture-hold`` measures, see
       Scan and test.

Constraints in the hand-off
---------------------------

The committed constraints (``constraints/``) count the port budgets from the
mean clock arrival at the block's registers, which the sign-off command's
helper measures in each session. The hand-off holds a standalone copy for each
level, mode and corner instead, since the arrival moves by more than 1 ns
between corners. In each copy the helper's file and calls are replaced by the
early and late rising arrival at the register that the helper takes as its
reference, measured at that corner on the routed layout with its extracted
parasitics, and ``set_propagated_clock`` is set on every clock. The copy names
the script that wrote it and the build folder that it was measured in.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - slow, early and late (ns)
     - typ (ns)
     - fast (ns)
   * - ``tga_port``, ``clk``
     - 1.184, 1.309
     - 0.751, 0.830
     - 0.508, 0.562
   * - ``tga_top``, ``clk``
     - 1.987, 2.196
     - 1.266, 1.399
     - 0.857, 0.948
   * - ``tga_top``, ``pclk``
     - 0.312, 0.345
     - 0.203, 0.224
     - 0.142, 0.157

An input delay adds the late arrival to its maximum and the early one to its
minimum, and an output delay takes the early arrival off its maximum and the
late one off its minimum. The values carry no credit for a clock path that a
port's register shares with the reference register, which the flow's timing
gives through the reference pin. Output paths therefore read up to 31 ps
tighter than in the flow's reports (the partition at the slow corner). Input
paths get no such credit in the flow and read the same.

``scripts/standalone_sdc.tcl`` writes the copies from the routed database, the
parasitics of the hand-off and the committed constraints, and ``make handoff``
runs it. It takes the level's build folder from the make variables
``HANDOFF_BUILD_tga_port`` and ``HANDOFF_BUILD_tga_top`` (by default
``build/tga_port`` and ``build/tga_top``), so a changed top built elsewhere is
handed off with ``make handoff HANDOFF_BUILD_tga_top=build/tga_top-eco1``. The
same variables choose the GDS, views, netlist and parasitics that are copied
and the flow's reports that the read-back compares with. The folder must hold
the routed database (``11_detail_route.odb``), the level's views and
parasitics, and the final timing reports.

Timing views
------------

Each timing view is written in a session of its own with only its corner's
libraries loaded, the top's with the partition's view of the same corner. The
fast views carry fast delays. The clock to ``tx_tdata[0]`` of the partition
starts at 1.929 ns in the slow view and 0.801 ns in the fast one, and the clock
to ``tx0_tdata[0]`` of the top at 2.833 and 1.235 ns.

The bounds between ``clk`` and ``pclk`` (CROSSINGS in the top's functional
constraints) are not in the top's views, and chip integration does not need
them. They apply only to paths that one of the two clocks launches and the
other captures. A Liberty view holds arcs between a pin and a clock pin only,
and every pin of ``tga_top_<corner>.lib`` is timed against one clock. The APB
pins, ``presetn``, ``scan_in[1]`` and ``scan_in[2]`` are timed against
``pclk``, and the stream pins, ``rst_n``, ``scan_in[0]``, ``scan_in[3]`` and
``scan_out`` against ``clk``. There is no path from pin to pin. The crossings
are all between the top's own registers, where they are timed and signed off
inside the block, and the view writer could not express them as arcs. The
chip's constraints say which of its clocks drives each pin.

Hand-off files
--------------

``make handoff`` gathers the files below in ``build/handoff/``, reads each view
back with a tool that did not write it (``make handoff-readback``), and lists
every file with its size, SHA-256 and what made it in ``build/handoff/MANIFEST``.
Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``tga_port/tga_port.gds``, ``tga_top/tga_top.gds``
     - layout, with every cell, memory and (at the top) partition
     - KLayout, streaming the routed DEF with the kit's and the partition's GDS
       (``flow/merge_gds.py``)
   * - ``tga_port/tga_port.lef``, ``tga_top/tga_top.lef``
     - abstract, every used layer blocked over the block, pins with antenna
       data
     - the router from the routed database (``flow/abstract.tcl``, for the top
       through ``scripts/block_views.tcl``)
   * - ``<level>/<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing view of one corner each, written with the clock pins undriven
     - the router, one session for each corner, after extraction
       (``flow/abstract.tcl``)
   * - ``<level>/<level>.v``
     - routed netlist, fill cells included
     - the router (``flow/final.tcl``)
   * - ``<level>/<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics of each corner. The corner's spread of 1.12
       (slow) or 0.88 (fast) stands in the ``*C_UNIT`` line
     - the router's extraction with the kit's rules, in the session that wrote
       the corner's view (``flow/extract.tcl``)
   * - ``<level>/<level>.<mode>.<corner>.sdc``, for the modes ``func`` and
       ``shift`` and the three corners
     - constraints of one mode at one corner, standalone, with the level's
       clock arrivals written out as values (see Constraints in the hand-off)
     - the router, from the committed constraints and the routed database
       (``scripts/standalone_sdc.tcl``)
   * - ``sky130/tga_top.v``
     - sky130 reference netlist of the whole chip at 12 ns
     - synthesis (``make sky130``)
   * - ``checks/trace.log``
     - the workload on the sky130 reference and the routed IHP netlists,
       compared at every port in every cycle
     - ``make check-trace``
   * - ``checks/readback.log``
     - the read-back of every view
     - ``make handoff-readback``
   * - ``MANIFEST``
     - size, SHA-256 and maker of each file above
     - ``scripts/handoff_manifest.py``
