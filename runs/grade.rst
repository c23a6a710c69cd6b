150 MHz grade
=============

The grade builds the release 1.1 function at a 6.666 ns core clock with
``make grade-gds`` (``GRADE=150``, build folder ``build/grade150``). Slack in
this record is the flow's own final timing on extracted wires at the slow
corner in the ``func`` mode, hold at the fast corner, unless a line says
sign-off. All runs used 8 threads.

Starting point
--------------

The first run changed only the period and the crossing bounds of the release
constraints to 6.666 ns, on a working tree at commit 533f4e1 with none of the
grade's settings. Its top was the release 1.0 RTL, since the patched copy did
not exist yet. Both levels missed, the partition by about as much as the
census of the plan predicted (-0.104 ns) and the top by less (-0.226 ns),
since synthesis and repair now worked at 6.666 ns::

    final: func slow setup -0.115 (tns -0.241) hold 0.313 (tns 0.000)    tga_port
    final: func slow setup -0.076 (tns -0.076) hold 0.336 (tns 0.000)    tga_top

The partition's three worst paths were the counter pipeline's:

- ``u_rx_counters.s2_base[1]`` to ``w1_data[19]``, -0.115 ns. The adder's last
  three cells (an ``o21ai_1`` on 53 fF, a ``nor2_1`` and a ``buf_2`` on 152 fF)
  take 1.64 ns, because ``w1_data`` sits at the memory's write pins, far from
  the adder.
- The transmit counter read into ``s2_base[14]``, -0.091 ns, with a hold delay
  cell of 0.613 ns on the segment that the read shares with the forwarding
  paths.
- The receive counter read into ``rd_data[3]``, -0.034 ns, also behind a hold
  buffer.

The top's only miss was the CSR read from ``u_csr.sel_index[0]`` to
``u_bridge.rdata_hold[6]``.

Memory clocks ahead and repair on extracted wires
-------------------------------------------------

Commit ec8f5d9 added the two closure steps of the plan. The partition's
memories are taken off its tree before the tree is built, and each gets an
``sg13g2_buf_8`` on the trunk, placed 15 um south of its clock pins
(``flow/memory_clock.tcl``). A stage behind detailed routing repairs setup on
the extracted layout at the slow corner and routes the changed nets again
(``flow/route_repair.tcl``). The grade's top is built from the patched copy,
so it carries the verdict interrupts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release partition at 7.5 ns
     - Grade partition
   * - Memory clock pins, slow
     - 1.21 to 1.22 ns
     - 0.45 to 0.47 ns
   * - Registers that take the reads, slow
     - 1.17 to 1.22 ns
     - up to 1.73 ns
   * - Hold buffers of the tree stage
     - 747 for 813 endpoints
     - 539 for 666 endpoints
   * - Receive counters' ``A_MEN``, setup at 6.666 ns
     - +1.63 ns
     - +1.030 ns
   * - Setup, slow
     - +0.730 ns
     - +0.401 ns
   * - Hold, fast
     - +0.103 ns
     - +0.124 ns

The memories are now clocked about 1 ns ahead of the registers that take their
reads, and their inputs need fewer hold buffers. The partition's worst paths
moved to the adder into ``s2_base`` and ``rd_data`` (+0.401 ns), and the
checker's sequence distance has +0.496 ns, so the grade's synthesis at
6.666 ns built it fast enough (review case G2). The repair stage found nothing
to mend in the partition. In the top it resized one cell on the CSR read path,
from -0.004 to +0.125 ns.

A first whole sign-off of this partition stopped on a name: each memory's
clock buffer and its net had the same name, which the netlist readers refuse,
so every check that reads the netlist failed and three nets had no parasitics.
The buffers are now ``memory_clock_buffer_*``. The second sign-off of the same
build gave setup +0.497 ns and hold +0.120 ns, and 16.775 mW on the workload.
It failed on ``frozen``, since 153 north pins had been placed afresh, and on
``record``, since no row existed yet.

Release pins
------------

Commit 835a402 places every signal pin of a grade level where the routed
release level has it (``flow/release_pins.tcl``, which reads the release DEF).
The north pins of both levels had come from the pin placer, whose result
follows the netlist. On the next build the pins of both levels equal the
release's in layer, shape and place, 245 in the partition and 416 at the top,
and the timing moved with the pin order::

    final: func slow setup 0.953 (tns 0.000) hold 0.354 (tns 0.000)    tga_port
    final: func fast setup 2.201 (tns 0.000) hold 0.125 (tns 0.000)    tga_port
    final: func slow setup 0.274 (tns 0.000) hold 0.374 (tns 0.000)    tga_top
    final: func fast setup 2.260 (tns 0.000) hold 0.126 (tns 0.000)    tga_top

No RTL changed for the grade.

The line-rate run of the locked testbench
-----------------------------------------

Eleven of the twelve runs of the release 1.1 testbench pass at 6.666 ns.
``test=line_rate`` fails on the RTL and on both netlists::

    ERROR 594970.6 ns cycle 89255: line rate search result '{'hdb}, predicted 230

The run programs the slot time of 60-byte frames as 574 sixteenths, the line
rate in 7.5 ns cycles. At 6.666 ns a 60-byte frame takes 40.32 cycles on the
2.5 Gb/s MAC (646 sixteenths), so the wheel offers 112% of what the paced MAC
takes, frames queue behind ``tx_tready``, and the search settles at 219 where
the bench predicts 230 from the slots alone. The design does what the
specification says (Calendar and shaper). A copy of the bench with 646 in that
run, built outside the repository, passed at 6.666 ns with the search at 230,
and passed at 7.5 ns too. The testbench is locked and stays as it is, so the
run stands in signoff/pending, with coverage and mutants, which need every run
to pass. The RTL and bench of the grade are those of ``tga_top-eco1``, whose
coverage and mutants pass at 7.5 ns.

The trace comparison at 6.666 ns
--------------------------------

The trace comparison of the grade first failed at zero delay: ``pready`` rose
one sample later in the IHP run at cycle 422, and the runs took 53,805 and
53,716 cycles. The RTL gave the IHP run's trace exactly, and the release 1.1
top, timed the same way at 6.666 ns, failed the same way, so the layout was not
the cause. The testbench names no timescale and took that of the file before
it, 1ns/10ps after the IHP cell models and 1ns/1ps after the sky130 ones, so
its 3.333 ns half period became 3.33 ns in the IHP run only. The project's
simulations now set every file to 1ns/1ps (commit 7dd9f8e), and the grade's
trace then held for 53,805 cycles. The release trace (52,982 cycles) and the
ECO's trace with extracted delays at both corners (52,980 cycles) were run
again with the change and still hold.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit b83d518
with an empty build folder rebuilt every level and ran the five sign-off
configurations two at a time. Both grade levels were built exactly as in the
run with the release pins above. Every check of the partition passed but those
of signoff/pending, so it gave SIGNOFF OPEN. The top passed every check but
``gatesim`` and the open ones, and gave SIGNOFF FAIL on a case that no earlier
run had shown::

    FAIL  gatesim      11 of 24 items passed, 327 s
            fail synth/test=workload: fails from seed3: %Error: rx_checker.sv:423:
            Assertion failed in tga_tb.dut.u_u_port3.u_rx_checker.due_kept

From random start 3 the synthesized grade top starts with the core reset
released at ``u_port3``, whose RTL the top's simulation runs. The receive
checker's assertions are guarded only by the reset being high, so they judge
queue state that no reset has set, at the first clock edge, 3 ns into every
run. The routed netlist, the other starts and every release configuration
pass, because their start states happen to hold the invariants. The fault is
in the assertions of the released RTL, which the project's own reset-x check
turns on only behind the first reset. Guarding them changes the released RTL,
so the case stands in signoff/pending (commit f889dbb) and is open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``tga_port``, 7.5 ns
     - ``tga_port-grade150``
     - ``tga_top-eco1``, 7.5 ns
     - ``tga_top-grade150``
   * - Setup, func, slow
     - +0.807 ns
     - +1.006 ns
     - +0.426 ns
     - +0.345 ns
   * - Hold, fast
     - +0.099 ns
     - +0.123 ns
     - +0.055 ns
     - +0.132 ns
   * - Shift, setup / hold
     - +28.36 / +0.099 ns
     - +28.11 / +0.123 ns
     - +19.09 / +0.055 ns
     - +19.04 / +0.132 ns
   * - Clock latency, skew
     - 1.212, 0.128 ns
     - 1.471, 0.158 ns
     - 2.075, 0.627 ns
     - 2.680, 0.271 ns
   * - Cells placed, cell area
     - 17,595, 380,755 um2
     - 17,383, 378,273 um2
     - 22,987, 411,005 um2
     - 23,057, 416,258 um2
   * - Power on the workload
     - 15.16 mW
     - 16.53 mW
     - 70.90 mW
     - 78.52 mW
   * - Static IR drop
     - 0.039%
     - 0.047%
     - 0.428%
     - 0.523%
   * - DRC, LVS, frozen outline and pins
     - clean
     - clean, held
     - clean, held
     - clean, held

Worst paths at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``tga_port-grade150``, setup at slow: the transmit counters' read into
``u_tx_counters.rd_data[24]``, +1.006 ns. The memory is clocked at 0.501 ns
through its own buffer on the trunk, the register at 1.386 ns. The read takes
5.560 ns from the memory's clock and the mux behind it 0.420 ns in three gates.
Uncertainty, reconvergence credit and setup are 0.225, +0.020 and 0.359 ns::

    0.5010 ^ u_tx_counters.u_ram.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    6.0614 ^ u_tx_counters.u_ram.u_macro/A_DOUT[24]
    6.4817 ^ u_tx_counters.rd_data[24]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
    1.0063   slack (MET)

``tga_port-grade150``, hold at fast: the write register ``w1_data[21]`` into
the transmit counters' ``B_DIN[21]``, +0.123 ns. The register is clocked at
0.561 ns and the memory at 0.225 ns, so the early memory clock adds to this
margin. Clock to Q is 0.160 ns, and the memory's hold time 0.331 ns.

``tga_top-grade150``, setup at slow: the CSR read from ``u_csr.sel_index[0]``
to ``u_bridge.rdata_hold[10]``, +0.345 ns. The launch register is clocked at
2.815 ns and the capture register at 2.467 ns, 0.348 ns earlier, of which
reconvergence returns 0.169 ns. The data path takes 5.556 ns in 27 cells, and
four small inverters take 1.79 ns of it (``rebuffer7782``, an ``inv_2`` on
113 fF, 0.423 ns; ``rebuffer7783``, an ``inv_1`` on 39 fF, 0.417 ns;
``rebuffer7985``, an ``inv_2`` on 134 fF, 0.373 ns; ``rebuffer7986``, an
``inv_1`` on 67 fF, 0.573 ns). Setup is 0.361 ns.

``tga_top-grade150``, hold at fast: the template loader's write enable
``ram_we[0]`` into the template store's ``A_BM[31]``, +0.132 ns, through two
delay cells (0.323 ns) that repair put in against the memory's hold time of
0.359 ns. The register is clocked at 1.122 ns and the memory at 1.201 ns.

Power
~~~~~

The workload run gives 16.53 mW in a grade partition against 15.16 mW at
133 MHz (+9.0%), and 78.52 mW for the grade top with its four partitions
against 70.90 mW for the release 1.1 top (+10.8%). Both lie below the 12.5% of
the frequency step, which the plan took as a floor. In the partition the
registers draw 12.3% more and the memories 11.6%, but the clock network only
1.6%, since the memories are off the tree and the tree repair put in fewer
hold buffers (17,383 cells against 17,595). The top's own logic draws 12.1 mW
against 10.0 mW, because its tree grew with the partitions' later insertion
(latency 2.68 against 2.08 ns). The static drop grows with the power, to
0.047% in the partition and 0.523% at the top, against 2.0% and 1.0%.

Release runs
~~~~~~~~~~~~

``signoff run --release`` on both grade configurations of the same build
(``--out build/signoff-release/NAME``) failed, as it must while any item is
open: the partition on ``bench``, ``gatesim``, ``coverage`` and ``mutants``,
whose only fault is the locked line-rate run, and the top on the same and on
``levels``. Every other check passed in both.

Trace with extracted delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the grade build the trace with extracted delays differs from the sky130
trace, from cycle 18,844 at slow (24,153 of 53,803 cycles) and from cycle
19,213 at fast, although every timing check is clean after settling and the
bench passes. The first difference is the read data of an APB read of a live
receive counter (``0x9400``, port 2), 0x14 against 0x13.

The bench's ``pclk`` rises every 20 ns from 10.625 ns, and at 7.5 ns its
edges never come closer than 0.625 ns to a ``clk`` edge. Three cycles of
6.666 ns are 19.998 ns, so at the grade's clock the ``pclk`` edges drift by
2 ps a cycle across the ``clk`` edges. A probe of the request synchronizer in
both runs, outside the repository, showed the case at cycle 18,843: a ``pclk``
edge at 125,610.625 ns and a ``clk`` edge 146 ps later. In the zero-delay
reference the request falls with the ``pclk`` edge and the synchronizer's
first stage takes it at that ``clk`` edge. In the routed top the request
reaches that stage 359 ps after the ``pclk`` edge, after the ``clk`` edge, so
it is taken one cycle later, and the read returns the counter one cycle later.
At fast the same happens on the acknowledge into ``pclk`` some 370 cycles
later. Both outcomes are legal for a synchronizer, so a cycle-exact comparison
cannot hold once the edges meet. The check stands in signoff/pending. A
comparison by transaction, or a bench whose ``pclk`` keeps its distance from
``clk`` at this period, would be the next step.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Coverage and mutants of the grade, which cannot run while a run of the
  locked testbench fails.
- The constraints set no slew limit on clock paths, so the project's own
  clock-slew measurement does not apply. Sign-off's clocks check passed at
  both grade levels.
- The assertion guard of the receive checker, above.
