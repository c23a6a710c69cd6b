Release 1.4 top, second layout
==============================

The release 1.4 top is laid out again with two mends, and the partition is
left as it was. Both are release 1.4 changes: the first is in
``lowpower/rtl.patch``, the second in the hold repair on extracted wires
(``flow/route_hold.tcl``). The first layout is tag v1.4 (5ca95f7).

Template store controls
-----------------------

The store has no reset and keeps its content through a core reset, but its
enable, write and address registers (``ram_en``, ``ram_we``, ``ram_addr`` in
the loader) were cleared by the asynchronous assertion of that reset. The macro
takes them with no register between, so a reset that reaches them inside the
setup window of a write can leave enable and write high with some address bits
already low, and the word lands in another entry or half. Nothing rewrites the
store after a reset, so a stream's addresses, tag or seed would change
unseen. A zero-delay simulation has no setup window, so this follows from the
RTL, not from a run.

The three registers now clear at a ``clk`` edge, and so do the loader's state
and done flag and the register block's template request. Clearing the three
alone would move the race to their own inputs, since the address's load
select was built from registers that the reset clears at once: at the edge
where a write is taken, enable could keep its old value while some address
bits took their reset value. With the request and the loader's state steady
until an edge, the address of a write taken at that edge is the access's, and
the reset can only keep or drop the write.

``make lowpower-store-controls`` traces the store macro's enable, write,
byte-mask, address and data pins back through the logic to their registers
and fails on any whose clear or preset pin is driven:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers in the fan-in
     - Cleared at once
     - Verdict
   * - release 1.4 top as tagged v1.4, synthesized
     - 43
     - 11 (``ram_en``, ``ram_we[1:0]``, ``ram_addr[7:0]``)
     - FAIL
   * - release 1.3 top, synthesized (``make lowpower-store-controls-fails``)
     - 43
     - 11, the same
     - FAIL, rejected as expected
   * - release 1.4 top, synthesized and routed
     - 43
     - 0
     - PASS

The other 32 registers are the bridge's write data hold, which has no reset.

With the reset free after the first, a clear at the edge never equals a clear
at once, so the controller unit no longer proved against release 1.3.1 (it
differed at the store's address pins). The units are now proved against
release 1.3.1 with the same clears at the edge (``lowpower/golden/store.patch``):
``trial_ctrl``, ``csr`` and ``trial_log`` all prove.

Reset removal in shift mode
---------------------------

In shift mode ``rst_n`` reaches the core reset synchronizer's clear pins,
budgeted from the mean clock arrival. The chip's flat timing takes that mean
over the partitions' flops too, and missed the synchronizer's removal check on
an earlier release 1.4 build by 0.114 ns (slow) and 0.091 ns (fast). The first
layout's answer, 0.35 ns of hold uncertainty on the synchronizer's clock pins
in the hold repair, acted on nothing: that stage reads the functional
constraints, which hold no check from ``rst_n``.

The hold repair at the top now reads the shift constraints for this check.
A first try put delay cells on ``rst_n`` until the check had 0.35 ns. That
also delays the reset's assertion, and with extracted delays at the slow corner
the ports still showed x at the second clock edge after ``rst_n`` fell, where
the locked bench checks them. A probe of that run had the reset at the
synchronizer 1.7 ns after ``rst_n``, at ``u_port0`` 4.5 ns later along a
chain of some 30 repair buffers, and at the last port's ``rx0_tready`` at
12.22 ns against the check at the edge at 11.25 ns. Without the two delay cells
(1.29 ns) it would arrive about 0.3 ns ahead of that edge, so delay on
``rst_n`` cannot mend the check. On the second layout the last port settles at
10.97 ns, 0.28 ns ahead; no constraint holds that margin.

The stage instead moves the synchronizer's two clock pins up the clock tree, a
buffer level at a time, passing over nets that the fanout limit of 8 leaves no
room on, until the removal check has 0.3 ns. Shift hold of the scan chain
through the synchronizer is repaired before the functional constraints return.
The APB synchronizer keeps its budget: ``pclk`` has no sinks in the
partitions, and the flat and standalone figures agree.

.. list-table:: Core synchronizer removal in shift mode (ns)
   :header-rows: 1

   * - Layout
     - Stage, before / after
     - Top alone, fast / slow
     - Chip flat, fast / slow
     - Bench at slow corner, extracted delays
   * - first layout (v1.4, rebuilt at 19f2f1a)
     -
     - +0.128 / +0.434
     - +0.139 / +0.458
     - passes
   * - delay cells on ``rst_n`` (not kept)
     - +0.087 / +0.567 (2 cells)
     - +0.548 / +1.439
     - +0.447 / +1.156
     - fails at cycle 1 (ports x in core reset)
   * - clock 4 buffer levels up (``clknet_leaf_21_clk``)
     - +0.087 / +0.337
     - +0.319 / +0.913
     - +0.232 / +0.630
     - passes

The stage's figures are from its log (``route hold:`` lines); the others were
read by a probe of the final database and of the flat netlists with the shift
constraints, since the flat check reports only each group's worst paths. The
APB synchronizer reads +0.181 ns at fast both alone and flat.

Build
-----

``make lowpower-gds lowpower-sky130`` on an empty build folder at 19f2f1a (the
first layout) took 4 min 41 s at 8 threads, for release 1.0's pins, both spares
levels of release 1.3, both release 1.4 levels and the sky130 reference. After
each change ``make lowpower-gds`` rebuilt the release 1.4 levels in about two
minutes. The partition's stages ran again and came out the same: its netlist,
DEF, LEF and three Liberty views byte for byte those of the first layout, and
its GDS equal but for dates. The sign-off runs read the build of 77fa9ce. The
flow's figures for the top on extracted wires:

.. list-table::
   :header-rows: 1

   * - Top
     - func setup, slow
     - func hold, fast
     - shift hold, fast
     - cells added, resized or moved by the hold repair
   * - first layout (19f2f1a)
     - +0.325
     - +0.127
     - +0.125
     - not read
   * - second layout (77fa9ce)
     - +0.173
     - +0.119
     - +0.111
     - 42, with 83 nets routed again

The worst setup path of the second layout is the register block's read data
path (``u_csr.sel_index[0]`` to ``u_bridge.rdata_hold[0]``), the top's longest
as before. Global routing of the second layout left 6,841 gcell edges over
their adjusted capacity, all with free tracks, and the router's detours took the
wire length 12% over the first layout's.

Sign-off
--------

The partition's whole run (``--record``) and its ``--release`` run, then the
top's whole run (``--record``) and its ``--release`` run, on the build of
77fa9ce. The partition's whole run took 13 minutes and the top's 42, all but a
few of them in the DRC decks, and the top's ``--release`` run 16. The
partition's figures equal the first layout's.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Open or failed
   * - ``tga_port-lowpower``, whole
     - SIGNOFF OPEN, 29 passed
     - mutants (pending)
   * - ``tga_port-lowpower``, ``--release``
     - SIGNOFF FAIL, 30 passed, record 16 of 16
     - mutants (pending)
   * - ``tga_top-lowpower``, whole
     - SIGNOFF OPEN, 30 passed, record written
     - levels (pending)
   * - ``tga_top-lowpower``, ``--release``
     - SIGNOFF FAIL, 31 passed, record 17 of 17
     - levels (pending)

.. list-table:: Top figures
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - Power on the workload, with the partitions
     - 21.627 mW
     - 21.825 mW
   * - Setup / hold, func, slow / fast
     - +0.360 / +0.124 ns
     - +0.273 / +0.125 ns
   * - Static IR drop
     - 0.279%
     - 0.280%
   * - Cell area
     - 429,140 um2
     - 438,528 um2
   * - Wire length
     - 2,247,470 um
     - 2,517,457 um
   * - Lines / branches covered
     - not read
     - 99.70% / 96.03%
   * - Mutants, all / control
     - 90% / 90%
     - 90% / 90%

A top run started beside the partition's run, before that run had judged the
rebuilt GDS (a rebuild rewrites the GDS dates), failed ``lvs`` (nothing showed
that the partition was clean) and ``drc`` (1,024 Metal1 pin shapes off the
5 nm grid inside ``u_port3``, in a check GDS 25 MB larger than the ordered
run's, the size of the partition's GDS; neither the partition's own run nor
the ordered top run finds such a shape), and its record rows were dropped. The runs above are in
order. The partition's power table ``runs/power/tga_port-lowpower.rst`` is
unchanged; ``runs/power/tga_top-lowpower.rst`` is the second layout's, and
``runs/power/release14_tga_top.rst`` still compares the first layout with
release 1.3.1, since the release 1.3.1 run that it reads was not repeated.

Function and checks
-------------------

On the same build, every one passing:

- The locked bench's twelve runs on the release 1.4 RTL and on the routed
  netlists of both levels, each planted fault found (``make lowpower-bench``,
  ``lowpower-bench-netlists``).
- The routed chip's zero-delay trace equal to release 1.3.1's at every port,
  52,982 cycles, and its bad case rejected; the trace with extracted delays,
  52,980 cycles identical at slow and fast, bench passing at both.
- The probe sweep on the release 1.4 bridge, register block and reset
  synchronizers: answers as release 1.3.1.
- Equivalence: the partition whole against release 1.3.1, the top's three
  units against release 1.3.1 with the store mend; a netlist with two bits
  crossed rejected.
- ``make lowpower-checks`` (kit cells, reset from unknown, assertions, bench at
  6.666 ns, scan shift, flat timing in both modes at both corners, trace,
  TopMetal2 spacing, supply feeds, bridge race, spares, store controls) and
  ``make lowpower-checks-fails``, every bad case rejected.
- Gate enables: +1.307 ns (113 gates) and +0.673 ns (125 gates; first layout +1.203) at the
  slow corner.
- Capture hold, no limit: the request synchronizer -1.735 / -0.769 ns at
  slow / fast (first layout: -1.621 / -0.762).

Hand-off
--------

``make lowpower-handoff`` at 24dab48 (tag v1.4.1, clean tree) on the build of
77fa9ce: 38 views, 36 byte for byte their build files and 2 written by the
hand-off itself, all 25 read-backs passing; ``make lowpower-handoff-fails``
rejects a copy without the typical SDF and with an altered netlist.

Not done
--------

- The race at the store is shown by reasoning and by the netlist check, not by
  a simulation with the macro's timing checks and a reset inside its setup
  window.
- A reset whose assertion meets the edge where a write is taken can leave a
  control register metastable for part of a cycle, as any register that
  samples an asynchronous event can. Its value then keeps or drops the write.
- Releases 1.0 to 1.3.1 keep the store fault; their builds were not changed.
