Spare cells and the metal ECO, development
==========================================

Release 1.3 rebuilds the release 1.1 function with spare clusters in the base
layers (specification, Release 1.3: spare cells), and release 1.3.1 is to
remove review case E2 with those spares and new wiring alone (specification,
Release 1.3.1: verdict registers in metal). This record covers the plan as
built, the first sign-off runs of the spares build, the ECO stage in both its
forms, the rehearsals of release 1.3.1 and the work that made it ready for
the lock. Release 1.3 itself was signed off
on a clean checkout of f716190 (runs/release13.rst); release 1.3.1 is
rehearsed, not signed off. Layout runs used 8 threads, the ECO trials 8 as
well.

Spare plan as built
-------------------

``make spares-gds`` builds both levels from synthesis of the release 1.1
source copy, with the spare stage (``flow/spares.tcl``) after global
placement. Its report lists every spare and tie cell with its cluster, type
and place (``build/spares/LEVEL/spares.rpt``). ``make check-spares`` counts
them in the routed netlists against ``flow/spare_cluster.txt`` and the level
lists::

    spares: PASS: tga_port: 26 clusters, 442 spares and 156 tie cells, outputs open, inputs on their cluster's ties
    spares: PASS: tga_top: 28 clusters, 476 spares and 168 tie cells, outputs open, inputs on their cluster's ties

``make check-spares-fails`` gives it a partition netlist with one spare
renamed out of its cluster and another one's output on the clock, and the
check rejects it on both (``spare_logic1_0 is missing``, ``spare_logic2_0
drives clk from Y``).

The first plan had 14 spares and 5 ties in a cluster, 30 clusters in the
partition and 33 in the top. Its builds showed three faults, each fixed at its
cause before the plan was signed off:

- The spare flops' clock pins were left open, since the stage joined only
  pins of signal use; the spare check failed on every flop. The clock pin is
  now joined to its group's clock, and the tree builder takes the 132 flops
  as sinks.
- Each tie cell and its net had one name, which sign-off's netlist reader
  refuses (``Cannot add cell spare_counters1_hi because a signal with the same
  name was already created``), so its ``equiv``, ``structure``, ``crossings``
  and ``frozen`` checks could not run. Tie nets now end in ``_net``.
- The change of release 1.3.1, mapped to the spares' gate types, needs about
  157 gates, 53 of them inverters and 30 ``o21ai``, all at the register block
  and the bridge. With 33 clusters, of which 3 sat at the CSR registers, the
  map had to reach 700 um for ``o21ai`` and ``nand2`` cells. The plan was
  revised before any sign-off: three inverters and two each of ``a21oi`` and
  ``o21ai`` a cluster, and 8 of the top's 28 clusters at the CSR decode and
  global registers (specification, Spare clusters).

Sign-off of the spares build
----------------------------

``signoff run --record`` on a clean clone of the development branch (commit
1d2b673, whose spares build equals that of main), the partition first, then
the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tga_port-spares``
     - release 1.1 partition
     - ``tga_top-spares``
     - release 1.1 top (ECO)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS
   * - Setup, func, slow
     - +0.835 ns
     - +0.807 ns
     - +0.589 ns
     - +0.426 ns
   * - Hold, func, fast
     - +0.116 ns
     - +0.099 ns
     - +0.110 ns
     - +0.055 ns
   * - Placed cells
     - 18,140
     - 17,595
     - 23,440
     - 22,987
   * - Cell area
     - 388,170 um2 (+1.9%)
     - 380,755 um2
     - 418,200 um2 (+1.7%)
     - 411,005 um2
   * - Power on the workload
     - 15.23 mW
     - 15.16 mW
     - 71.57 mW
     - 70.90 mW
   * - Static IR drop
     - 0.040%
     - 0.039%
     - 0.451%
     - 0.428%
   * - Coverage, lines / branches; mutants, all / control
     - 100% / 97.66%; 86.7% / 85%
     - the same
     - 99.75% / 98.20%; 96.7% / 95%
     - the same

The rebuild wins back 0.163 ns of the 0.249 ns of setup that the release 1.1
ECO lost against release 1.0 (+0.675 ns), and its worst path is no longer the
CSR read but the template loader's write data to the slices
(``u_trial_ctrl.u_loader.step[0]`` to ``tpl_wr_data[10]``). The spares cost
0.6 mW and 0.023 points of IR drop at the top. Excerpts of both reports::

    tga_top-spares: PASS
      setup/func/slow_1p08V_125C: 0.58919 ns, u_trial_ctrl.u_loader.step[0]$_DFFE_PP0P_/Q to u_trial_ctrl.g_slice[0].u_slice.tpl_wr_data[10]$_DFF_P_/D
      hold/func/fast_1p32V_m40C: 0.11034 ns, u_trial_ctrl.g_slice[3].u_slice.threshold[16]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[0].u_slice.last_good[9]$_DFF_PP0_/SCD
      setup/shift/slow_1p08V_125C: 19.218 ns, u_bridge.prdata[26]$_DFFE_PP0P_/Q to scan_lockup_1/D
      hold/shift/fast_1p32V_m40C: 0.11035 ns, u_trial_ctrl.g_slice[3].u_slice.threshold[16]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[0].u_slice.last_good[9]$_DFF_PP0_/SCD
      coverage: lines 99.75%, branches 98.20%; mutants: all 96.7%, control 95.0%
      power on the workload 71.57 mW; static IR drop 0.451%
    tga_port-spares: PASS
      setup/func/slow_1p08V_125C: 0.8352 ns, u_rx_counters.u_ram.u_macro/A_DOUT[6] to u_rx_counters.rd_data[6]$_DFFE_PP0P_/D
      hold/func/fast_1p32V_m40C: 0.11576 ns, u_tx_counters.queue_addr[0][4]$_DFFE_PP_/Q to u_tx_counters.u_ram.u_macro/A_ADDR[4]
      setup/shift/slow_1p08V_125C: 28.506 ns, scan_in[0] to u_rx_counters.w2_data[2]$_DFF_P_/SCD
      hold/shift/fast_1p32V_m40C: 0.11578 ns, u_tx_counters.queue_addr[0][4]$_DFFE_PP_/Q to u_tx_counters.u_ram.u_macro/A_ADDR[4]
      coverage: lines 100.00%, branches 97.66%; mutants: all 86.7%, control 85.0%
      power on the workload 15.23 mW; static IR drop 0.040%

``signoff run --release`` then ran on both configurations of the same build,
side by side once the partition's whole run had passed, with the record check
comparing against the figures just recorded::

    SIGNOFF PASS tga_port-spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tga_top-spares: 32 passed; not applicable: rebuilt, faults

The metal ECO
-------------

The change's registers were found with ``scripts/eco_cones.py`` against a
synthesis of the release 1.3.1 source in the spares' gate types. Random
simulation marked only 23 read data registers as changed, since random values
rarely reach the register block's write decode, and 18 more (``sel_global``,
``decode_error``, ``irq_status`` and ``irq_enable`` bits 15:8) showed only
when every kept register input was proved equal by z3 (``--prove-unchanged``,
10,744 inputs, 18 proved different). Copying those cones from a fresh
synthesis would need 1,659 cells, far above the top's 476 spares, because the
fresh read multiplexer shares no net with the released one.

The ECO is therefore a patch between nets of the routed release 1.3 top:
``eco2/patch.v`` (written by ``eco2/patch.py``) takes register outputs and the
present next-state nets of the changed registers, and gives their new next
states. ``scripts/eco_spares_map.py`` places each gate where its nets pull it
and takes the nearest free spare of its type, then trades spares while the
nets' half-perimeter falls. ``flow/eco2.tcl`` cuts the tie connections that
the gates use, joins the spares and the register pins, routes again only the
nets it touched, and fails if any cell was added, moved or changed
(``make eco2-gds``). Trials on the development build, the flow's own timing on
extracted wires at the slow corner:

.. list-table::
   :header-rows: 1

   * - Patch and map
     - Gates
     - Map distance, median / largest
     - Setup, func, slow
   * - Synthesized to the spares' types, nearest free spare
     - 157
     - 88 / 698 um
     - -1.558 ns, TNS -15.3 ns
   * - The same with the wirelength refinement
     - 157
     - 95 / 669 um
     - -1.573 ns, TNS -6.4 ns
   * - Written gate by gate, at most two gates behind each released read data net
     - 156
     - 104 / 516 um
     - -0.714 ns
   * - The same, nets behind released next-state nets weighted five times
     - 156
     - 112 / 435 um
     - -0.155 ns, 2 endpoints
   * - The same, the weight carried forward to the patch's outputs, and the
       weighted gates choosing first
     - 156
     - 98 / 515 um
     - +0.174 ns
   * - The same, offset bits read through the patch's own buffers or an
       existing inverter, the pair read select buffered
     - 161
     - 84 / 515 um
     - +0.367 ns
   * - The same, the map's sums over sorted names (as committed)
     - 161
     - 85 / 515 um
     - +0.324 ns

Every trial routed with no violation, cut 297 to 303 tie connections and
changed no cell. On the fourth, sign-off checks in a development
configuration (``tga_top-eco2``, ``--only equiv, frozen, structure, slack``)
gave:

- ``equiv``: PASS, the routed ECO netlist proved equal to the synthesis of
  the release 1.1 source with ``eco2/rtl.patch``, register by register.
- ``frozen``: PASS with ``base_layers`` kept against the routed release 1.3
  top, 0 cells added, removed, resized or moved, 423 nets routed again, and
  TopMetal2 and TopVia2 unchanged.
- ``slack``: FAIL, setup -0.088 ns at the slow corner on one endpoint,
  ``u_csr.offset[0]`` to ``u_bridge.rdata_hold[10]``. In the base that
  register's input has +0.989 ns, and the patch's multiplexer for the bit
  sits about 100 um from it.

Two variants of the map were tried and not kept: weighting those nets ten
times gave -0.306 ns, and placing a gate by the driver of a released net
rather than by its register gave -0.215 ns. The cause was in the order of the
map. A gate took its spare by its count of fixed pins, so the enable
multiplexers (three fixed pins, with time to spare) took the multiplexers
nearest the bridge before the read data multiplexers (two fixed pins, on the
tightest paths), and the second gate of each masked read data bit was not
weighted at all. With the weight carried from each released next-state net
forward to the patch's outputs, and the weighted gates choosing first, the
flow's setup rose to +0.174 ns.

The map's wirelength sums ran over a set of names, whose order changes from
run to run, so two runs of the same inputs could choose different spares (the
trials above but the last). It now sums over sorted names and repeats
exactly, three runs with different hash seeds giving the same map.

Sign-off's ``electrical`` check then failed on fanout: the pair read select
drove 19 inputs, and the patch raised the offset registers' outputs to 11, 10
and 9 inputs, against the library's 8 (they drove 7, 8 and 6 before). The ECO
stage now fails when a touched net drives more than 8 inputs, and it failed so
on that patch. The patch reads offset bits 0 and 2 through buffers of its own
and bit 1 from an inverter that the register already drives (port kind
``qn``), and two buffers share out the pair read select. On that build the
development configuration ran ``--only equiv, rtl, frozen, structure, slack,
electrical, clocks, constrained, crossings, routing, antenna, placement,
corners, parasitics, sdc, exceptions``, and all sixteen checks passed: 161
spares used, 0 cells added, moved or removed, equivalence and the RTL check
proved against release 1.3.1's RTL, and setup and hold met in both modes at
every corner.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 top
     - ECO of release 1.3.1, development build, a map of the unsorted sums
   * - Setup, func, slow
     - +0.589 ns
     - +0.409 ns, ``u_csr.offset[0]`` to ``u_bridge.rdata_hold[22]``
   * - Hold, func, fast
     - +0.110 ns
     - +0.110 ns
   * - Setup, shift, slow / hold, shift, fast
     - +19.22 / +0.110 ns
     - +19.22 / +0.110 ns
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets routed again (sign-off's count)
     -
     - 427

Rehearsal of tga_top-eco2, first form of the stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a rehearsal, not a sign-off. A scratch copy of commit 595d9f3, on the
clean spares build above, held the proposed testbench as ``eco2/tb.patch`` and
``eco2/model.patch`` (applied after ``eco2/rtl.patch``), and a copy of the
lock beside it held the same two files with the locked limits unchanged
(``signoff lock``: LOCK PASS). Its ``designs/tga_top-eco2.json`` took the
proposal's twelve runs, and its signoff/pending listed the proposal's miss:
``bench`` and ``gatesim`` of ``runts,release_probe``, and ``coverage`` and
``mutants``, which need every run to pass. The ECO was built there with the
committed map, and ``signoff run --record`` gave::

    SIGNOFF OPEN tga_top-eco2 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, faults, record

Every open item is the listed miss: ``bench`` 15 of 16 items, ``gatesim`` 22
of 24 (the one run on both netlists from every start), and coverage and
mutants could not run for it. Everything else passed, DRC and LVS included:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top
     - ECO of release 1.3.1, rehearsal
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Spares used
     -
     - 161 of 476
   * - Nets routed again (sign-off's count)
     -
     - 431
   * - Setup, func, slow
     - +0.589 ns
     - +0.391 ns, ``u_csr.offset[0]`` to ``u_bridge.rdata_hold[10]``
   * - Hold, func, fast
     - +0.110 ns
     - +0.110 ns
   * - Setup, shift, slow / hold, shift, fast
     - +19.22 / +0.110 ns
     - +19.22 / +0.110 ns
   * - Power on the workload / static IR drop
     - 71.57 mW / 0.451%
     - 71.58 mW / 0.452%
   * - DRC, LVS
     - clean
     - clean

With ``runts,release_probe`` run as ``runts`` alone, in a second design file
of the scratch copy, ``--only coverage,mutants`` gave lines 99.75%, branches
98.22%, mutants 96.7% of all and 95% of control. That list leaves out the
probe's case, so these figures are not the proposal's.

runs/eco2_map.txt lists each gate with its spare and the distance between
them (median 85 um, largest 515 um), and doc/tga_top_eco2_change.png shows
the changed wires and the used spares (``make eco2-picture``); both now come
from the build of the second form of the stage, below, with 160 gates.

This first stage changed eleven masks: Metal1 to Metal5, Via1 to Via4,
TopMetal1 and TopVia1, as ``make eco2-masks`` (below) reads them from that
build again. TopMetal1 and TopVia1 changed only because five released nets
that the stage routed again in full had wiring there, and the router may move
any wire of the database and routes new nets on every layer up to TopMetal1.

The ECO on Metal1 to Metal3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now changes the wiring on Metal1 to Metal3 alone (commit 0c2c454,
``ECO2_TOP_LAYER`` in ``eco2.mk``), and the patch has 160 gates: the inverter
of the pair read select, which no gate read since the fanout fix, is gone, and
``eco2/patch.py`` now fails on an inner net that no gate reads (it failed so
on that one: ``nets that no gate reads: pair_read``). After the connections of the patch are
made on the database (``flow/eco2.tcl``, unchanged but for the list of
changed nets that it writes), ``scripts/eco2_scratch_def.py`` writes a scratch
layout from its DEF, in which the router may change nothing above Metal3:

- the patch's 160 new nets are routed in full;
- a released net with all its wiring on Metal1 to Metal3, near the change
  (within 20 um of a cell of a changed net) or changed itself, stays a regular
  net with its wiring, which the router keeps unless it moves it to make way;
  one that lost pins is routed again in full, since its wiring still runs to
  them;
- a released net with wiring above Metal3 keeps that wiring as special
  wiring, which the router can neither move nor route again; near the change,
  and wherever the net itself changes, each group of its wiring on Metal1 to
  Metal3 becomes a net of its own, of the pins that it touches and an anchor
  pin on each Via3 that joins it to the wiring above. New pins join the group
  nearest to them;
- every other net is held whole as special wiring.

``flow/eco2_route.tcl`` routes that layout with Metal3 as the top layer, and
``scripts/eco2_wires.py`` with ``flow/eco2_wires.tcl`` write each net whose
wiring changed back into the database, a split net as its kept wiring above
Metal3 with its routed groups. On the build of release 1.3, commit b062269::

    eco-spares: 160 gates on spares, 27952 um of net half-perimeter, distance median 85 um, largest 515 um
    eco2: 160 spares used, 301 tie connections cut, 160 new nets
    eco2: 160 new nets, 107 released nets that lose pins, 79 that gain pins
    eco2-scratch: 160 new nets to route; 3390 released nets near the ECO on Metal1, Metal2, Metal3 alone that the router may move; 2383 nets that reach above them split near the ECO, with 8480 anchor pins; 19355 held whole as special wiring
    eco2-route: 10632 regular nets, 7082 of them parts of released nets that reach above Metal3
    eco2-wires: 160 new nets; wiring on Metal1, Metal2, Metal3 changed on 407 released nets that lie there alone and on 281 that reach above them; 4503 patches inside kept vias left out

The router's violation count fell to 0 in its third round (515, 352, 293,
209, 209, 16, 72, 0). Its closing count, 658, is of the scratch layout, not of
the design: the held wiring's shapes as special wiring (a rectangle grows to
the grid where its sides are odd, a Metal4 landing stands alone once its Via3
is left out) and the anchor pins, which sign-off does not see. The patches are
metal that the router draws under an anchor pin; each lies inside the Via3
that stands there in the database, so the stage leaves them out.

A first version of the wiring stage ended with the router's own check of the
database as written back, which routes nothing. On the 161-gate build it
counted 3,537 dead ends, 444 ties and 173 opens, all on 187 of the split nets,
where the release database read from its DEF gives none. The one open that
was looked at is joined in the geometry (a Via1 on the pin, inside the pin's
Metal1), and sign-off's routing check and LVS pass on the build; what the
check sees there was not traced. The check was taken out of the stage
(commit e5cfd61), and these counts stand as a weakness of the copied wiring's
form, not shown to matter. Its cause was traced later, and the check is back
in the stage (Release 1.3.1 made ready for the lock, below).

``make eco2-masks`` compares each mask's shapes of the top cell, its own
wiring and vias layer by layer, between the routed release 1.3 top and the
ECO, after checking that both place the same cells at the same places
(``scripts/mask_diff.py``, with the kit's routing and via layers in
``flow/mask_layers.txt``). It fails if a layer that sign-off keeps frozen
changed, and ``make eco2-masks-fails`` sees it fail with Metal1 held as well
(``layers that must not change did: Metal1``). On the build of commit
b062269::

    mask-diff: Metal1: changed, 981 polygons of difference, 218.579 um2
    mask-diff: Via1: changed, 1230 polygons of difference, 37.912 um2
    mask-diff: Metal2: changed, 3162 polygons of difference, 3010.199 um2
    mask-diff: Via2: changed, 4350 polygons of difference, 154.979 um2
    mask-diff: Metal3: changed, 2167 polygons of difference, 4621.708 um2
    mask-diff: Via3: unchanged
    mask-diff: Metal4: unchanged
    mask-diff: Via4: unchanged
    mask-diff: Metal5: unchanged
    mask-diff: TopVia1: unchanged
    mask-diff: TopMetal1: unchanged
    mask-diff: TopVia2: unchanged
    mask-diff: TopMetal2: unchanged
    mask-diff: 5 of 13 masks changed: Metal1 Via1 Metal2 Via2 Metal3

Five masks change, against eleven before, and the ``[frozen]`` layers of
``tga_top-eco2`` are now Via3 and every layer above it. Each of the five is
needed: Metal1 and Via1 at every used spare's pins and cut tie, and Metal2,
Via2 and Metal3 for a new net of up to 515 um between a gate's spare and its
neighbours, which needs a layer of each direction. The price is in nets and
slack: 688 released nets get new wiring on those layers, 161 of them touched
by the change, against 270 in the first stage, most of them moved to make
room in the crowded register block; sign-off counts 846 nets routed again,
against 431. Setup at sign-off falls to +0.202 ns on the CSR read path through
the patch, against +0.391 ns on the same path in the first form (the flow's
own timing, +0.136 ns, reads the core reset's buffer tree as its worst path).

Rehearsal of tga_top-eco2, second form of the stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As before, a scratch copy, now of commit b062269, with the proposal as
``eco2/tb.patch`` and ``eco2/model.patch``, its twelve runs in the design
file, the listed miss in signoff/pending, and a copy of the lock beside it
that holds the same two files (``signoff lock``: LOCK PASS). Its build
folder was a copy of the release 1.3 build of f716190, its partition's
sign-off included. ``make eco2-gds build/tga_top-eco2/1_synth.v`` (1 minute)
gave the same DEF byte for byte as the development build, and ``signoff run
--record`` (47 minutes, DRC 46 of them) gave::

    SIGNOFF OPEN tga_top-eco2 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, faults, record

Every open item is the listed miss: ``bench`` 15 of 16 items, ``gatesim`` 22
of 24, and ``coverage`` and ``mutants`` need every run to pass. Everything
else passed, DRC (0 violations), LVS, ``frozen`` (13 of 13 items, with Via3
and every layer above it kept against release 1.3) and ``equiv`` among them:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 top
     - First form (rehearsal of 595d9f3)
     - Second form (rehearsal of b062269)
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Spares used
     -
     - 161 of 476
     - 160 of 476
   * - Nets routed again (sign-off's count)
     -
     - 431
     - 846
   * - Masks changed (``make eco2-masks``)
     -
     - 11 of 13
     - 5 of 13
   * - Wire on Metal4 / Metal5 / TopMetal1
     - 246,653 / 724,705 / 19,038 um
     - 252,128 / 735,866 / 18,970 um
     - 246,653 / 724,705 / 19,038 um
   * - Setup, func, slow
     - +0.589 ns
     - +0.391 ns, ``u_csr.offset[0]`` to ``u_bridge.rdata_hold[10]``
     - +0.202 ns, the same path
   * - Hold, func, fast
     - +0.110 ns
     - +0.110 ns
     - +0.110 ns
   * - Setup, shift, slow / hold, shift, fast
     - +19.22 / +0.110 ns
     - +19.22 / +0.110 ns
     - +19.22 / +0.110 ns
   * - Power on the workload / static IR drop
     - 71.57 mW / 0.451%
     - 71.58 mW / 0.452%
     - 71.59 mW / 0.453%
   * - DRC, LVS
     - clean
     - clean
     - clean

Ways that were tried before this one and not kept:

- The first stage with the wiring of the 54 released nets that only gain pins
  kept: the router closed and added the branches, but still changed TopMetal1
  (2 polygons) and TopVia1 (4). The router's top layer cannot be lowered on
  the database itself: every net with wiring above it would be routed again.
- A scratch layout in which every released net outside the change was held
  whole: the router did not close, at Metal3, Metal4 or Metal5 (10 to 137
  violations of the ECO's nets left, spacing to fixed shapes at the used
  spares' pins), since it could move nothing to make way. Held tie nets that
  kept their wiring to cut pins, and clock nets held whole, stopped it too.
  Two routes of the same such layout ended with 130 and 526 violations, with
  other runs beside them: the router's last rounds are bounded by time.

Testbench proposal
------------------

This section describes the first proposal, whose release probe was a listed
miss; the revised one follows in Release 1.3.1 made ready for the lock.
``proposed/eco2/`` holds the testbench and model patches of release 1.3.1,
applied after the locked release 1.1 patches, with their run list and the
list of changed expectations (``CHANGES.rst``). ``make proposed-eco2-bench``
runs the list on the release 1.1 RTL and on the release 1.3.1 RTL at 7.5 ns,
and three faults planted in copies of the 1.3.1 RTL. A reviewer with no part
in it found four serious cases (T1 to T4 in doc/design_review.rst), all
mended, three of them faults that every run of the first proposal passed.

The list has twelve runs, the most that sign-off takes, and the probe
against core resets runs after ``runts`` in ``runts,release_probe``. On
release 1.3.1 eleven runs pass, and that one is a listed miss: a core reset of 4 to 6 ``pclk`` cycles
that starts and ends inside the ``VERDICT_ENABLE`` read of the release probe
makes release 1.3.1 look like an older release, while both reads of ``ID``
complete normally. The interface text had claimed that the two reads catch
any core reset, and it now states that the probe holds only while no core
reset is requested (interface description, Verdict registers of release
1.3.1). The target requires exactly that run's three error lines, so an error
of ``runts`` there still shows. A first list of thirteen runs, with the probe
alone, failed sign-off's ``design`` check (``bench/runs: 13 runs (at most
12)``). On release 1.1 the four runs that hold 1.3.1 cases fail with their
listed messages and the other eight pass, as with the locked testbench::

    release 1.3.1 +test=runts,release_probe: listed miss in 1.1 s, the 3 listed error lines and no other
    bad case build/proposed-eco2/bad/1.log (+test=loss,all_ones,verdict_pair): rejected, ERROR 390330.6 ns cycle 52044: verdict pair, both pairs masked: irq 1, expected 0
    bad case build/proposed-eco2/bad/2.log (+test=loss,all_ones,verdict_pair): rejected, ERROR 370090.6 ns cycle 49345: verdict pair: read of unmapped 0020: pslverr 0 dropped 0 data 5447410a
    bad case build/proposed-eco2/bad/3.log (+test=hold,verdicts): rejected, ERROR 547150.6 ns cycle 72953: verdicts case: IRQ_STATUS written ffffff0f in the verdict cycle of trial 16 (pass): VERDICT_STATU
    proposed-eco2-bench: PASS

With ``PROPOSED_ECO2_NETLISTS=1`` the same runs take the routed netlists,
zero delay, in place of the RTL: the release 1.3 top (with its partition),
where E2 still stands, and the ECO's routed top. The new cases fail on the
release 1.3 netlist with the same messages as on the release 1.1 RTL, and
pass on the ECO's netlist, ``runts,release_probe`` again a listed miss, the
longest run 60 s::

    release 1.3.1 +test=loss,all_ones,verdict_pair: pass in 7.9 s (test loss,all_ones,verdict_pair: 71100 cycles, 0 error(s))
    release 1.3.1 +test=hold,verdicts: pass in 9.7 s (test hold,verdicts: 82167 cycles, 0 error(s))
    release 1.1 +test=loss,all_ones,verdict_pair: fails as expected (30 error lines)
    release 1.1 +test=resets: fails as expected (5 error lines)
    release 1.1 +test=hold,verdicts: fails as expected (30 error lines)
    release 1.1 +test=runts,release_probe: fails as expected (5 error lines)
    proposed-eco2-bench: PASS

Project checks on the spares build
----------------------------------

``make spares-checks`` on the same build (3 minutes) passed every check, the
spare count among them: kit cells, four-state reset, assertions after the
first reset, the testbench at the grade's period, scan flush (chains of
4,870, 4,870, 4,870 and 4,863 flops at the top, the spare flops on none),
flat timing (setup +0.528 ns, hold +0.114 ns), the zero-delay trace against
the sky130 reference (52,982 cycles), TopMetal2 spacing, IR feed points and
the bridge races. The trace with extracted delays was not run.

Hand-off of the spares build
----------------------------

``make spares-handoff`` on the clean build of 1d2b673, after its sign-off:
all 25 read-backs passed and the trace comparison held for 52,982 cycles. The
first attempt showed that the release hand-off, which pulls in the grade's,
would have built the grade again inside the spares folder; a spares build's
hand-off now leaves the grade out (commit bc6e77b), and the run above had that
change in its working tree.

Trace with extracted delays on the ECO
--------------------------------------

``make eco2-trace-sdf`` (the project's trace check read from the ECO's build,
against a sky130 reference synthesized from the same patched RTL) on the
build of b062269, with the SDF written from that build::

    trace-sdf: slow annotation: PASS: 89042 cells, 348334 cell delays, 248235 of 248247 wires, 349394 timing checks
    trace-sdf: slow timing checks: PASS: no violation from 15000 ps on (896 before)
    trace-sdf: slow bench: PASS
    trace-sdf: slow trace: PASS: 52980 cycles identical at every port
    trace-sdf: fast annotation: PASS: 89042 cells, 348334 cell delays, 248235 of 248247 wires, 349409 timing checks
    trace-sdf: fast timing checks: PASS: no violation from 15000 ps on (92 before)
    trace-sdf: fast bench: PASS
    trace-sdf: fast trace: PASS: 52980 cycles identical at every port

The first form of the ECO (the build of f716190) passed the same way. A
second run after the ECO changed first reused that build's SDF and passed
with the old delays: the check reads the build with ``CHECK_BUILD=0``, as
``make eco-trace-sdf`` does, so its SDF is not made again when the ECO
changes. The run above followed the removal of ``build/checks-eco2``. Both
ECO targets now write the SDF anew each run (commit 1d645ff), and ``make
eco2-trace-sdf`` on the same build at that commit gave the lines above again,
with both SDF files written in that run.

Not run
-------

- ``tga_top-eco2`` is rehearsed, not signed off: the lock does not hold the
  proposal, and its run ``runts,release_probe`` is a listed miss.
- The capture hold and ``make checks-fails`` were not run on the spares or
  ECO builds.

Release 1.3.1 made ready for the lock
-------------------------------------

The lock could not take the first proposal: its own sweep showed a core reset
of 4 ``pclk`` cycles, starting 4 to 6 cycles into the release probe, making
release 1.3.1 answer the ``VERDICT_ENABLE`` read with ``pslverr`` while both
reads of ``ID`` completed, so that software took it for an older release. The
core reset comes from the chip's reset controller, so software cannot keep to
a rule of probing outside core resets. Three things changed: the design
settles the probe, the ECO's written-back wiring is shown connected, and the
proposal, the picture and the records follow. Builds below used 8 threads.

The release probe in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APB3 leaves the read data of an error response free. Release 1.3.1 now
returns read data ``0x0000_0001`` with every access that the bridge refuses
because it sees the core in reset, where an unmapped offset, a write to a
read-only location and every older release give 0. The probe is two reads:
``ID`` until it completes normally, then ``VERDICT_ENABLE`` once, which
decides. The older releases answer it with ``pslverr`` and read data 0 in or
out of core reset, and release 1.3.1 never does (interface description,
Verdict registers of release 1.3.1). Software for release 1.0 that ignores
``pslverr`` reads 1 in place of 0 during a core reset, which the interface
states as a changed expectation. The probe needs a processor path that returns
the read data of an error response to software unchanged, which the interface
also states.

The interface and specification changed first and were read by a reviewer
with no part in it before the gate patch (D1 to D5 in doc/design_review.rst);
the reviewer's own sweep of 12,621 probes a build, with core and APB resets of
80 to 400 ns, misread none on releases 1.0, 1.1 and 1.3.1, and 2,445 with one
of the bridge's two refusal branches left unchanged. ``eco2/bridge.patch``
loads ``RESET_REFUSAL`` into ``prdata`` in both branches, and the gate patch
gained three gates on the next state of ``prdata[0]`` from flops of ``pclk``
that were there (``core_up_sync``, and the released net ``_11580_``, the bridge
idle with no refusal)::

    sg13g2_nor2_2 g161 (.A(core_up), .B(idle_not_refused), .Y(refused));
    sg13g2_nor2_2 g162 (.A(prdata0_d), .B(refused), .Y(prdata0_next_n));
    sg13g2_inv_2 g163 (.A(prdata0_next_n), .Y(prdata0_next));

No synchronizer, flop or reset of the ``pclk`` domain changed. Sign-off's
``equiv`` proves the ECO's routed netlist against the patched RTL, bridge
included, and its ``crossings`` check passes (rehearsal below).

The written-back wiring
~~~~~~~~~~~~~~~~~~~~~~~

The router's check of the database as written back (``detailed_route
-check_only``, now with ``check_wiring`` in the hook ``check_routed_wiring``
of ``tools/eco_layout.tcl``) gave on the 160-gate build of b062269 2,665 dead
ends, 388 ties and 149 opens on 157 nets, and the trace of ``check_wiring``
3,205 faults. Every tie lay on Metal3 within 0.3 um of a Via3 that the stage
kept, on the same net. In the scratch layout each such Via3 is an anchor pin
the size of its Metal3 pad, and the router ends its wire anywhere on that pin:
on net ``_00527_`` the Metal3 wire from the west stopped at x = 2947.765 um,
45 nm short of the via's point. The metal overlaps, so the GDS is joined and
LVS passed, but in the database's wiring the two meet only by overlap. The
check then reads the part beyond as cut off from its driver: a tie where they
overlap, dead ends along that part and an open at each load pin on it. A wire
that ran past the via's point left a dead-end stub the same way.

``scripts/eco2_wires.py`` now brings each new wire end that lies in a kept
via's Metal3 pad to the via's point: a free end on the via's axis moves there
(short of it or past it, within the pad's own metal), and an end that is not
free and not yet joined through the net's other wiring gets a short Metal3
path to it. Each end is moved before any path is added, so that no added path
lies beside a moved one. An end off both of the via's axes fails the script;
none occurred. On the same b062269 database, written back again with the
changed script: 0 violations of any kind, and ``check_wiring`` 2 faults, the
rings of ``_00084_`` and ``_00109_`` on Metal1, which the release 1.3
database holds as well (2 faults there). The first form of the change, one
path added at every such end, overlapped paths already there (174 overlaps),
and moving only some ends left 17; both are gone in the form kept.

The check is back in the stage: ``flow/eco2_wires.tcl`` calls
``check_routed_wiring`` before it writes the database and fails on any open,
and the stage cannot run without the hook. ``make eco2-wires-fails`` runs the
stage on a copy of its script with one Metal2 path of a changed net left out,
and the stage fails (``Open 1``, with a spacing and a minimum area violation
and 3 dead ends). On the ECO of this release::

    eco2-wires: 163 new nets; wiring on Metal1, Metal2, Metal3 changed on 389 released nets that lie there alone and on 301 that reach above them; 4489 patches inside kept vias left out, 216 wire ends joined to their kept vias
    eco2-wires: router check: traced 2

``make eco2-spef-connect`` (``scripts/spef_connect.py``) takes every net
whose connections or wiring differ between the release 1.3 DEF and the ECO's,
or that is new, and requires that each corner's SPEF lists every pin of it in
``*CONN`` and joins the driver to every load through ``*RES``; a net of one
pin is listed and left out, and a net of several pins with no resistor fails.
``make eco2-spef-connect-fails`` cuts the resistors to one load of
``eco2_select_new`` in a copy of the slow SPEF, and the check fails there
(``open eco2_select_new: spare_csr6_1:Y does not reach spare_logic7_14:S``).
On the b062269 build, whose database the router's check had read as open,
all 823 changed nets of two pins or more were joined in the flow's two SPEFs
and in sign-off's three: the extraction had joined the overlapping metal, so
the +0.202 ns of that rehearsal did not rest on cut networks. On this
release's ECO, with the changed write-back, see the rehearsal below.

The zero-delay part of ``make eco2-trace-sdf`` read the partition's netlist
from the build folder's release 1.0 level, not from the spares build, because
the checks' level folders ignored ``PORT``; its function is the same, but it
was not the netlist of the ECO's chip. The checks now read ``PORT``
(commit 10304d8), and the trace below used the spares partition.

Spares on the worst path
~~~~~~~~~~~~~~~~~~~~~~~~

The patch's gates were timed at their spares' outputs on the ECO of commit
8cc5501 (the same patch and map as the rehearsal below), at the slow corner in
the ``func`` mode with the flow's extraction. The far spares are not on the
CSR read path. The eight gates placed more than 320 um from where their nets
pull them (largest 515 um, the inverters of ``verdict_ready[2]`` and
``[3]``) drive the verdict bits and their enables, with 2.4 to 5.0 ns of
slack. The 38 gates with less than 1 ns of slack are all on the read data,
at 64 um from their places on average and 155 um at most. The worst path,
``u_csr.state[0]`` to ``u_bridge.rdata_hold[9]`` (+0.133 ns in the flow),
ends in the read data multiplexer ``g106`` on ``spare_csr4_14``, 141 um from
its place, behind eight levels of released decode and read logic.

The map already weights the nets from a released next-state net onwards five
times, which is why the read path's gates chose first. A map weighted by the
slack itself was tried once, not kept: a copy of
``scripts/eco_spares_map.py`` gave each gate's output net a weight of 20 below
0.5 ns of slack, 10 below 1 ns and 1 above, from the slacks above, and the
ECO was built again from it in a scratch folder. The read multiplexer of bit 9
then took a spare 41 um from its place, and the flow's setup became +0.188 ns
(``u_csr.offset[0]`` to ``u_bridge.rdata_hold[8]`` through
``spare_logic8_14``), 0.055 ns better, for 29,499 um of net half-perimeter
against 28,909 and a median distance of 90 um against 104. No target was set
for it, and the committed map is unchanged.

Rehearsal of tga_top-eco2 with the revised proposal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a rehearsal, not a sign-off. A scratch clone of commit 8265f2f held
the proposal as ``eco2/tb.patch`` and ``eco2/model.patch``, its twelve runs in
``designs/tga_top-eco2.json``, and an empty signoff/pending; a copy of the lock
beside it held the same two files with the locked limits unchanged (``signoff
lock``: LOCK PASS, 0 of 14 locked files changed). Its build folder took the
release 1.3 levels of f716190's clean build, with that build's partition and
top sign-off reports. ``make eco2-gds build/tga_top-eco2/1_synth.v`` (1
minute) gave the same DEF and routed netlist byte for byte as the development
build of 8cc5501, and ``signoff run --record`` (51 minutes)
gave::

    PASS  equiv        6 of 6 items passed, 115 s
    PASS  frozen       13 of 13 items passed, 179 s
    PASS  bench        16 of 16 items passed, 674 s
    PASS  coverage     3 of 3 items passed, 722 s
    PASS  lvs          12 of 12 items passed, 777 s
    PASS  gatesim      24 of 24 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 3035 s
    SIGNOFF PASS tga_top-eco2: 31 passed; not applicable: rebuilt, faults, record

The ``crossings`` check passed as well (8 of 8 items, the synchronizers and
resets as before). Coverage is 99.755% of lines and 98.221% of branches, and
96.7% of all mutants and 95% of control mutants are caught. A first run of
the same rehearsal, on the proposal of 506fef6 in a build folder whose
partition GDS had been written anew with new dates, stopped at LVS (``nothing
shows that this macro is clean``), since sign-off finds the partition's run
by its GDS; with the signed-off GDS put back the run above passed LVS.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 top
     - Rehearsal of b062269
     - Rehearsal of 8265f2f
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, the probe a listed miss
     - SIGNOFF PASS, no pending row
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Spares used
     -
     - 160 of 476
     - 163 of 476
   * - Nets routed again (sign-off's count)
     -
     - 846
     - 804
   * - Masks changed (``make eco2-masks``)
     -
     - 5 of 13
     - 5 of 13
   * - Wire on Metal1 / Metal2 / Metal3
     - 35,851 / 319,974 / 809,668 um
     - 36,633 / 330,207 / 829,519 um
     - 36,859 / 329,936 / 829,521 um
   * - Wire on Metal4 / Metal5 / TopMetal1
     - 246,653 / 724,705 / 19,038 um
     - the same
     - the same
   * - Setup, func, slow / typ / fast
     - +0.589 / +2.647 / +3.227 ns
     - +0.202 / +2.646 / +3.227 ns
     - +0.177 / +2.646 / +3.227 ns
   * - Hold, func, slow / typ / fast
     - +0.360 / +0.215 / +0.110 ns
     - +0.357 / +0.215 / +0.110 ns
     - +0.358 / +0.215 / +0.110 ns
   * - Setup, shift, slow / typ / fast
     - +19.218 / +19.434 / +19.554 ns
     - +19.218 / +19.434 / +19.554 ns
     - +19.217 / +19.434 / +19.554 ns
   * - Hold, shift, slow / typ / fast
     - +0.360 / +0.215 / +0.110 ns
     - +0.358 / +0.215 / +0.110 ns
     - +0.358 / +0.215 / +0.110 ns
   * - Power on the workload / static IR drop
     - 71.57 mW / 0.451%
     - 71.59 mW / 0.453%
     - 71.59 mW / 0.453%
   * - DRC, LVS
     - clean
     - clean
     - clean

The worst setup path is ``u_csr.state[0]`` to ``u_bridge.rdata_hold[9]``
through the read multiplexer on ``spare_csr4_14`` (Spares on the worst path,
above), 0.025 ns below the last rehearsal's. The three bridge gates sit on
``pclk`` paths of 20 ns and are on no reported path.

``make eco2-spef-connect`` on the same build, with sign-off's three SPEFs
added (``ECO2_CONNECT_SPEFS``)::

    spef-connect: 812 changed nets, 163 of them only in build/tga_top-eco2/final.def
    spef-connect: build/tga_top-eco2/final_func_slow.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent
    spef-connect: build/tga_top-eco2/final_func_fast.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent
    spef-connect: build/signoff/tga_top-eco2/parasitics/slow_1p08V_125C.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent
    spef-connect: build/signoff/tga_top-eco2/parasitics/typ_1p20V_25C.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent
    spef-connect: build/signoff/tga_top-eco2/parasitics/fast_1p32V_m40C.spef: 812 changed nets, 785 checked, 785 joined, 0 open, 27 one pin, 0 one node, 0 absent

The 27 nets of one pin are released drivers whose every load moved to the
patch, and tie nets of spares whose every input the patch took.

``make eco2-trace-sdf`` on the development build of commit 10304d8, whose ECO
is the same DEF and netlist as the rehearsal's (9 minutes)::

    trace: PASS: 52982 cycles identical at every port
    trace-sdf: slow timing checks: PASS: no violation from 15000 ps on (906 before)
    trace-sdf: slow trace: PASS: 52980 cycles identical at every port
    trace-sdf: fast timing checks: PASS: no violation from 15000 ps on (89 before)
    trace-sdf: fast trace: PASS: 52980 cycles identical at every port

``make eco2-masks`` on the rehearsal's build: Metal1, Via1, Metal2, Via2 and
Metal3 change, and Via3 and every layer above it are unchanged (5 of 13).

Between f716190 and this commit, no input of the release levels changed: the
stage scripts, constraints, RTL, synthesis script and layout hook are those
of f716190, and the changes to the Makefile and the make includes add targets
and the ECO's stage only. Releases 1.0 to 1.3 were not built again here.

Not run, or left open:

- The lock does not hold the proposal, so this is a rehearsal; the sign-off
  of release 1.3.1 follows once it does.
- The router still moves released wiring on Metal1 to Metal3 near the change
  (804 nets routed again by sign-off's count), and setup falls from +0.589 ns
  on release 1.3 to +0.177 ns on the CSR read path; a map weighted by slack
  would give about 0.05 ns back (above).
- The capture hold was not measured on the ECO.
- The bench's probe sweep takes resets that start within the probe, of 4 and
  15 ``pclk`` cycles, at the phases its points meet, from one seed; the
  restart after an APB reset (step 4 of the probe) is written but no run
  applies one (proposed/eco2/CHANGES.rst, Not checked).

The lock then took the proposal unchanged, and release 1.3.1 was signed off
from clean clones of b6149eb and of the release commit (runs/release131.rst).
The capture hold of the ECO and the probe's restart after an APB reset were
run there and in the project's probe sweep (runs/eco2_bench.rst). The bench's
record of changed expectations is now runs/eco2_bench.rst.
