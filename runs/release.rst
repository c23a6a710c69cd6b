Release build
=============

Release 1.0 is built by ``make signoff`` on a clean checkout with an empty build
folder, 8 threads. Two such runs were made. The first, at commit 22767fe, gave
SIGNOFF PASS at both levels but stopped in the project's checks. The second,
at commit 0d593bd, is the release.

First run, commit 22767fe
-------------------------

The run was made with ``SIGNOFF_FLAGS=--record``, because the receive flow
control, the band and partition densities and the 45 um tie bins had moved the
recorded figures. Both levels were rebuilt from RTL to GDS in about 3 minutes.
The partition's sign-off took 12 minutes and the top's 45 minutes, 35 of them
in the kit's extra DRC rules.

::

    PASS  drc          3 of 3 items passed, 615 s
    SIGNOFF PASS tga_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2085 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tga_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks then failed on the four-state reset check of the RTL, from
the unknown start and from random start 3::

    reset-x rtl: FAIL (exit 1, build/checks/reset_x/rtl.log)
    ERROR: rtl/rx_checker.sv:422: [ProcAssertFail] immediate assertion failed
           Time: 18750  Scope: reset_x_tb.dut.u_port0.u_rx_checker.update_kept
    reset-x rtl from random start 3: FAIL (exit 1, build/checks/reset_x/rtl_random_3.log)

The check itself reported no unknown control output (``reset-x: 2529 samples,
0 errors``). The receive checker's new immediate assertions fired on the
unknown and random start states, all before the first reset at 100 ns: a
partition's reset synchronizer releases in simulation while the reset pin is
still unknown, so the assertions judged queue state that no reset had set. The
check's testbench now holds the RTL's assertions off until the first reset has
been held for its minimum length (commit c50d313), and on the same build every
project check then passed (``make -k checks``, 2 minutes, all lines below in
runs/checks.rst). The recorded figures were committed as runs/signoff.csv
(commit 3e88a3f).

Second run, commit 0d593bd
--------------------------

``make signoff`` on a clean checkout of 0d593bd with an empty build folder
took 50 minutes on 8 threads: about 3 minutes for both levels from RTL to
GDS, 12 minutes for the partition's sign-off, 35 for the top's (DRC took 34
of them) and 2 for the project's checks. Every stage and figure equals the
first run's, and the ``record`` check, now judged against the figures that
run recorded, passed at both levels.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tga_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2062 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tga_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tga_port``
     - ``tga_top``
   * - Stage reached
     - GDS, whole sign-off
     - GDS, whole sign-off
   * - Setup slack, func, slow corner
     - +0.807 ns
     - +0.675 ns
   * - Hold slack, fast corner (both modes)
     - +0.099 ns
     - +0.070 ns
   * - Setup slack, shift, slow corner
     - +28.355 ns
     - +19.086 ns
   * - Clock latency, skew
     - 1.212 ns, 0.128 ns
     - 2.066 ns, 0.412 ns
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop at the feed points, share
     - 0.039%, 2.0%
     - 0.423%, 1.0%
   * - Power on the workload
     - 15.16 mW
     - 70.77 mW with the partitions
   * - Cells placed after repair (flow), routed (sign-off)
     - 15,556, 17,595
     - 19,015, 22,561
   * - Cell area, utilization after routing
     - 380,755 um2, 56.3%
     - 405,317 um2, 76.4%
   * - Die (goal)
     - 1,115,344 um2 (at most 1,116,000)
     - 6,703,482 um2 (at most 6,710,000)
   * - Wire length
     - 995,275 um
     - 2,091,752 um

The chip places at 4 x 15,556 + 19,015 = 81,239 cells, 4.2% above the plan's
78,000. Every project check passed (runs/checks.rst).

Worst paths
~~~~~~~~~~~

The worst setup and hold path of each level come from the timing reports that
the sign-off command wrote in this run (``setup.rpt`` and ``hold.rpt`` under
``signoff/LEVEL/timing/MODE/CORNER`` in the build folder), with extracted
parasitics and 5% OCV. The release runs below judged the same figures. Each
delay in the reports is that of a cell output with the wire before it.
Clock insertion is the time from the clock pin to the register's clock pin,
and the margins are uncertainty, reconvergence pessimism (CRPR) and the
library's setup or hold time.

``tga_port``:

.. list-table::
   :header-rows: 1

   * -
     - Setup
     - Hold
   * - Mode, corner
     - func, slow (1.08 V, 125 C)
     - func and shift, fast (1.32 V, -40 C)
   * - Start point
     - ``u_rx_counters.u_ram.u_macro`` (read port A)
     - ``u_rx_counters.w1_data[2]``
   * - End point
     - ``u_rx_counters.s2_base[1]``
     - ``u_rx_counters.u_ram.u_macro``, ``B_DIN[2]`` against ``B_CLK``
   * - Slack
     - +0.807 ns
     - +0.099 ns
   * - Clock insertion, launch and capture
     - 1.183, 1.185 ns
     - 0.494, 0.536 ns
   * - Data path
     - 6.152 ns: memory clock to ``A_DOUT[1]`` 5.554, buffer 0.196, forwarding
       mux (a21o, nand2, o21ai) 0.402
     - 0.524 ns: clock to Q 0.222, delay cell (dlygate4sd3) 0.301
   * - Margins
     - 0.225, +0.030, 0.348 ns
     - 0.050, -0.038, 0.370 ns (the memory's hold time)

The setup path is the counter pipeline's memory read into the register at the
macro pins, which the specification sizes at about 5.3 ns of read time::

    1.1825 ^ u_rx_counters.u_ram.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    6.7370 ^ u_rx_counters.u_ram.u_macro/A_DOUT[1]
    6.9333 ^ rebuffer6816/X (sg13g2_buf_4)
    7.1519 ^ _11764_/X (sg13g2_a21o_1)
    7.3346 ^ u_rx_counters.s2_base[1]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)
    0.8069   slack (MET)

``tga_top``:

.. list-table::
   :header-rows: 1

   * -
     - Setup
     - Hold
   * - Mode, corner
     - func, slow (1.08 V, 125 C)
     - func, fast (shift gives +0.070 ns on the same path)
   * - Start point
     - ``u_csr.sel_index[0]``
     - ``u_trial_ctrl.g_slice[2].u_slice.last_sent[29]``
   * - End point
     - ``u_bridge.rdata_hold[20]``
     - ``u_trial_ctrl.g_slice[1].u_slice.fill_phase[1]``, scan data pin
       (``SCD``)
   * - Slack
     - +0.675 ns
     - +0.070 ns
   * - Clock insertion, launch and capture
     - 2.237, 2.009 ns
     - 0.830 ns through the verdict clock gate of slice 2, 1.001 ns through
       the fill clock gate of slice 1
   * - Data path
     - 6.186 ns through 18 cells after the register: clock to Q and the
       register select decode 1.761 (6 cells), four weak cells that drive 50
       to 150 fF at slews of 0.3 to 0.5 ns 2.089 (buf_2 0.513, or2_1 0.594,
       inv_1 0.467, buf_1 0.514), and the read data mux 2.336 (8 cells)
     - 0.188 ns: clock to Q 0.139, hold buffer 0.049
   * - Margins
     - 0.225, +0.175, 0.360 ns
     - 0.050, -0.011, -0.091 ns

The setup path is the APB read of a CSR, from the register select to the
bridge's read data register. Its capture clock comes 0.228 ns earlier than the
launch clock, and the reconvergence credit (0.175 ns) returns most of that::

    2.2374 ^ u_csr.sel_index[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
    4.5120 ^ rebuffer3299/X (sg13g2_buf_2)
    5.1060 ^ _15524_/X (sg13g2_or2_1)
    6.0876 v rebuffer4048/X (sg13g2_buf_1)
    8.4234 v u_bridge.rdata_hold[20]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
    0.6752   slack (MET)

The hold path is a scan chain link between two slices. The capture register
sits 0.17 ns further down its gated tree than the launch register, and the
hold buffer that repair put in covers it.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then ran on the same build, the
partition first (5 minutes) and then the top (8 minutes). Both passed. At a
release of over 10,000 cells the command leaves out the kit's extra DRC rules,
which the whole runs above had passed::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 194 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tga_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 400 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tga_top: 31 passed; not applicable: frozen, rebuilt, faults

Nothing was open: signoff/pending is empty. Notes of the command that bear on
what was proved, in every run at this commit:

* The partition's ``rtl`` check compares the synthesized netlist with the RTL
  with ``scan_en`` at 0 and without ``scan_out``, and 5 of its 12,724 compare
  points (bits of the receive checker's ``error_count``) rest on 20,000 random
  cycles rather than a proof.
* Activity for power comes from a run without cell delays, so glitch power is
  left out.
* The extraction rules are nominal only: the slow and fast corners scale
  their capacitance by 1.12 and 0.88.

Not run at this commit: the trace comparison with extracted delays, which
does not hold (runs/trace.rst), a mutant draw with another seed, and the
kit's density rules, which are left to the chip.

Release 1.1, commit faa3b2a
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of faa3b2a with an
empty build folder took 86 minutes on 8 threads. Both levels and the ECO were
built from RTL to GDS in 2.5 minutes. The partition's and the release top's
figures equal those of release 1.0 at 0d593bd, so the ECO started from the
same routed top. All three configurations passed, and the ECO's figures were
recorded (runs/signoff.csv). DRC took 596 s, 2,046 s and 1,911 s of the three
runs.

::

    SIGNOFF PASS tga_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tga_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 120 s
    PASS  drc          3 of 3 items passed, 1911 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tga_top-eco1: 31 passed; not applicable: rebuilt, faults, record

The project's checks then passed on the release build and on the ECO build,
and the trace comparison with extracted delays passed on the ECO build at
both corners (runs/checks.rst). ``make -k checks-fails`` rejected every bad
case.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tga_top`` (1.0)
     - ``tga_top-eco1`` (1.1)
   * - Setup slack, func, slow corner
     - +0.675 ns
     - +0.426 ns
   * - Hold slack, fast corner (both modes)
     - +0.070 ns
     - +0.055 ns
   * - IR drop at the feed points
     - 0.423%
     - 0.428%
   * - Power on the workload
     - 70.8 mW
     - 70.9 mW
   * - Placed cells (routed)
     - 22,561
     - 22,987
   * - Cells added, removed, moved; nets routed again (sign-off ``frozen``)
     -
     - 693, 267, 0; 2,174
   * - Coverage, lines / branches
     - 99.75% / 98.18%
     - 99.75% / 98.18%
   * - Mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%

The nets routed again are sign-off's ``nets_rerouted``, from its comparison of
the ECO's ``final.def`` with the release top's. A count of the two DEFs by net
name gives the same 2,174 as the nets that the ECO added (693) or removed (267)
and the kept nets whose wires differ (1,214). The ECO stage's own log lines
count other things (runs/eco.rst).

``signoff run --release`` then ran on the same build for each configuration,
one after the other, with the recorded figures (runs/signoff.csv, committed
after the run). All three passed, the ``record`` check included, in 6, 8 and 8
minutes (the ECO hand-off ran beside the first)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tga_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tga_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 132 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tga_top-eco1: 32 passed; not applicable: rebuilt, faults

The worst paths of the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup, func, slow
     - +0.426 ns
     - released read path ``u_csr.state[0]`` to ``u_bridge.rdata_hold[25]``,
       whose decode nets now also drive the copied cones (runs/eco.rst)
   * - hold, fast, both modes
     - +0.055 ns
     - released scan link ``u_trial_ctrl.g_slice[2].u_slice.last_good[22]`` to
       ``run_remaining[30]`` (``SCD``)

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
b83d518 with an empty build folder, 8 threads. Every level was built from RTL
to GDS in about 6 minutes: both release levels, the ECO and both grade levels.
The sign-offs took 90 minutes in all, the partitions 11 minutes each and the
tops 38 to 45 minutes each, most of it in the kit's extra DRC rules.
The five sign-off runs then went two at a time, the partitions first. The
release levels and the ECO repeated their recorded figures and gave SIGNOFF
PASS. The grade's partition gave SIGNOFF OPEN, its only failures being the
rows of signoff/pending. The grade's top gave SIGNOFF FAIL on a ``gatesim``
case that no earlier run had shown, the receive checker's RTL assertion from
random start 3 (runs/grade.rst)::

    SIGNOFF PASS tga_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tga_port-grade150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tga_top-eco1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS tga_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL tga_top-grade150 (not signed off): 26 passed; failed: gatesim; open: bench, coverage, mutants, levels; not applicable: rebuilt, faults, record

The make then stopped on that failure before the project's checks. Commit
f889dbb lists the case in signoff/pending and makes ``make signoff`` run every
sign-off and check before it fails. Neither change touches a build input, so
the rest of the target (``make checks eco-checks eco-trace-sdf grade-checks
grade-trace-sdf capture-hold-builds``) ran on the same build at f889dbb.
Every check passed on the release build and on the ECO build, as in the
release 1.1 run, and every check of the grade build passed but the trace with
extracted delays::

    flat-timing: pass: func slow setup WNS 0.274 ns TNS 0.000 ns (extracted)
    flat-timing: pass: func fast hold WNS 0.115 ns TNS 0.000 ns (extracted)
    trace: PASS: 53805 cycles identical at every port
    trace-sdf: slow timing checks: PASS: no violation from 13332 ps on (120 before)
    trace-sdf: slow bench: PASS
    trace-sdf: slow trace: FAIL: 24153 of 53803 cycles differ
    trace-sdf: fast trace: FAIL: the runs took different numbers of cycles (53803 and 53800)

The grade top's sign-off, run again on the same build at f889dbb with the new
row, gave SIGNOFF OPEN, its ``record`` check passing against the figures just
recorded::

    SIGNOFF OPEN tga_top-grade150 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: rebuilt, faults

The fast corner was run by hand after the slow one had stopped the target. The
cause is the bench's clock relation at 6.666 ns (runs/grade.rst), and the
check stands in signoff/pending. The capture hold gave the figures of the
integration notes on all three tops.

``signoff run --release`` on both grade configurations of the same build
(``--out build/signoff-release/NAME``) failed as it must with items open,
the partition on ``bench``, ``coverage``, ``mutants`` and ``gatesim`` (27
passed) and the top on the same and ``levels`` (27 passed)::

    SIGNOFF FAIL tga_port-grade150 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tga_top-grade150 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: rebuilt, faults

The recorded figures of both grade configurations are in runs/signoff.csv.
The worst paths of each grade level and the power beside 133 MHz are in
runs/grade.rst.

Release 1.2.1
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
9d9219f with an empty build folder, 8 threads, with the lock holding the
testbench of release 1.2.1 and signoff/pending empty. Every level was built
from RTL to GDS in about 7 minutes, and the five whole sign-off runs went two
at a time, each partition ahead of its tops::

    SIGNOFF PASS tga_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tga_port-grade150: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tga_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tga_top-eco1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS tga_top-grade150: 31 passed; not applicable: rebuilt, faults, record

The three release configurations ran the testbench at 7.5 ns, where its
stimulus is that of the release testbench, and their recorded figures came
out as before: ``--record`` wrote runs/signoff.csv again, and no figure of
``tga_port``, ``tga_top`` or ``tga_top-eco1`` changed in it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tga_port``
     - ``tga_top``
     - ``tga_top-eco1``
   * - Setup, func, slow
     - +0.807 ns, as before
     - +0.675 ns, as before
     - +0.426 ns, as before
   * - Hold, func, fast
     - +0.099 ns, as before
     - +0.070 ns, as before
     - +0.055 ns, as before
   * - Coverage, lines / branches
     - 100% / 97.66%, as before
     - 99.75% / 98.20%, as before
     - 99.75% / 98.20%, as before
   * - Mutants, all / control
     - 86.7% / 85%, as before
     - 96.7% / 95%, as before
     - 96.7% / 95%, as before
   * - Power on the workload
     - 15.16 mW, as before
     - 70.77 mW, as before
     - 70.90 mW, as before
   * - Static IR drop
     - 0.039%, as before
     - 0.423%, as before
     - 0.428%, as before
   * - ECO cells added / moved, nets routed again
     -
     -
     - 693 / 0 / 2,174, as before

The grade's two configurations are now signed off:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tga_port-grade150``
     - ``tga_top-grade150``
   * - Setup, func, slow / shift, slow
     - +1.006 / +28.11 ns
     - +0.354 / +19.10 ns
   * - Hold, func, fast / shift, fast
     - +0.123 / +0.123 ns
     - +0.124 / +0.124 ns
   * - Testbench, twelve runs at 6.666 ns
     - 15 of 15 items
     - 16 of 16 items
   * - Gate-level runs, both netlists, random starts 1 to 3 and all ones
     - 24 of 24
     - 24 of 24
   * - Coverage, lines / branches
     - 100% / 97.66%
     - 99.75% / 98.20%
   * - Mutants, all / control
     - 86.7% / 85%
     - 96.7% / 95%
   * - Power on the workload
     - 16.53 mW
     - 77.56 mW
   * - Static IR drop
     - 0.047%
     - 0.489%
   * - Placed cells, cell area
     - 17,383, 378,273 um2
     - 22,710, 410,463 um2
   * - DRC, LVS
     - clean
     - clean

Against release 1.2's record only the grade's figures moved: the partition's
power by 0.006% (16.5282 against 16.5273 mW, the testbench's MAC now paced
exactly), and the top by the build of runs/grade_ready.rst (setup +0.354
against +0.345 ns, hold +0.124 against +0.132 ns, 77.56 against 78.52 mW,
410,463 against 416,258 um2 of cells).

Releases 1.0 and 1.1 were rebuilt byte for byte. SHA-256 of the netlists and
DEFs, and of the GDS with the merge's dates set to zero (``scripts/gds_digest.py``),
first 12 digits, from release 1.2's clean build (f889dbb) and from this one:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.2 build
     - Release 1.2.1 build
   * - ``tga_port`` synthesized, routed netlist, DEF, GDS
     - 7583e36f97ca, a0b581c05e98, 30beaf6110d8, e89d0fdd6b7a
     - the same
   * - ``tga_top`` synthesized, routed netlist, DEF, GDS
     - a6ee9201c543, 4d51368269af, 33b03d07fd91, 171b59256dcf
     - the same
   * - ``tga_top-eco1`` synthesized, routed netlist, DEF, GDS
     - f82b91eb5536, c73a0e5e02cb, bcb59b441c39, ce93e31d89ff
     - the same

The grade build is the rehearsed one: its synthesized and routed netlists,
DEFs and partition views equal those of the rehearsal's build byte for byte,
and its GDS but for the dates. Release 1.2's grade stays buildable from main:
``make GRADE_MEMORY_VIEWS=platform GRADE_ROUTE_REPAIR_MARGIN=0.05 grade-gds``
on commit 9d9219f, beside release levels equal to these, gave its netlists,
DEFs and views byte for byte, and its GDS but for the dates.

Excerpts of the five reports of that run (worst setup at slow and hold at fast in
each mode, coverage, mutants, power and IR drop)::

    tga_port: PASS
      setup/func/slow_1p08V_125C: 0.80695 ns, u_rx_counters.u_ram.u_macro/A_DOUT[1] to u_rx_counters.s2_base[1]$_DFFE_PP_/D
      hold/func/fast_1p32V_m40C: 0.099088 ns, u_rx_counters.w1_data[2]$_DFF_P_/Q to u_rx_counters.u_ram.u_macro/B_DIN[2]
      setup/shift/slow_1p08V_125C: 28.355 ns, scan_in[0] to u_rx_counters.w2_data[2]$_DFF_P_/SCD
      hold/shift/fast_1p32V_m40C: 0.099055 ns, u_rx_counters.w1_data[2]$_DFF_P_/Q to u_rx_counters.u_ram.u_macro/B_DIN[2]
      coverage: lines 100.00%, branches 97.66%; mutants: all 86.7%, control 85.0%
      power on the workload 15.16 mW; static IR drop 0.039%
    tga_top: PASS
      setup/func/slow_1p08V_125C: 0.67522 ns, u_csr.sel_index[0]$_DFFE_PP0P_/Q to u_bridge.rdata_hold[20]$_DFFE_PP_/D
      hold/func/fast_1p32V_m40C: 0.069848 ns, u_trial_ctrl.g_slice[2].u_slice.last_sent[29]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[1].u_slice.fill_phase[1]$_DFF_PP0_/SCD
      setup/shift/slow_1p08V_125C: 19.086 ns, u_bridge.request_addr[2]$_DFFE_PP_/Q to scan_lockup_1/D
      hold/shift/fast_1p32V_m40C: 0.069851 ns, u_trial_ctrl.g_slice[2].u_slice.last_sent[29]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[1].u_slice.fill_phase[1]$_DFF_PP0_/SCD
      coverage: lines 99.75%, branches 98.20%; mutants: all 96.7%, control 95.0%
      power on the workload 70.77 mW; static IR drop 0.423%
    tga_top-eco1: PASS
      setup/func/slow_1p08V_125C: 0.4264 ns, u_csr.state[0]$_DFFE_PP0P_/Q to u_bridge.rdata_hold[25]$_DFFE_PP_/D
      hold/func/fast_1p32V_m40C: 0.055316 ns, u_trial_ctrl.g_slice[2].u_slice.last_good[22]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[2].u_slice.run_remaining[30]$_DFF_PP0_/SCD
      setup/shift/slow_1p08V_125C: 19.093 ns, u_bridge.request_addr[2]$_DFFE_PP_/Q to scan_lockup_1/D
      hold/shift/fast_1p32V_m40C: 0.055296 ns, u_trial_ctrl.g_slice[2].u_slice.last_good[22]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[2].u_slice.run_remaining[30]$_DFF_PP0_/SCD
      coverage: lines 99.75%, branches 98.20%; mutants: all 96.7%, control 95.0%
      power on the workload 70.90 mW; static IR drop 0.428%
    tga_port-grade150: PASS
      setup/func/slow_1p08V_125C: 1.0063 ns, u_tx_counters.u_ram.u_macro/A_DOUT[24] to u_tx_counters.rd_data[24]$_DFFE_PP0P_/D
      hold/func/fast_1p32V_m40C: 0.12313 ns, u_tx_counters.w1_data[21]$_DFF_P_/Q to u_tx_counters.u_ram.u_macro/B_DIN[21]
      setup/shift/slow_1p08V_125C: 28.11 ns, scan_in[0] to u_rx_counters.rd_data[0]$_DFFE_PP0P_/SCD
      hold/shift/fast_1p32V_m40C: 0.12316 ns, u_tx_counters.w1_data[21]$_DFF_P_/Q to u_tx_counters.u_ram.u_macro/B_DIN[21]
      coverage: lines 100.00%, branches 97.66%; mutants: all 86.7%, control 85.0%
      power on the workload 16.53 mW; static IR drop 0.047%
    tga_top-grade150: PASS
      setup/func/slow_1p08V_125C: 0.35436 ns, u_trial_ctrl.g_slice[0].u_slice.drain_remaining[0]$_DFF_PP0_/Q to u_trial_ctrl.u_totals_gate.u_cell/GATE
      hold/func/fast_1p32V_m40C: 0.12405 ns, u_trial_ctrl.g_slice[0].u_slice.cal_wr_data[2]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[0].u_slice.fill_slot[0]$_DFF_PP0_/SCD
      setup/shift/slow_1p08V_125C: 19.105 ns, u_bridge.request_wdata[0]$_DFFE_PP_/Q to scan_lockup_1/D
      hold/shift/fast_1p32V_m40C: 0.12404 ns, u_trial_ctrl.g_slice[0].u_slice.cal_wr_data[2]$_DFF_PP0_/Q to u_trial_ctrl.g_slice[0].u_slice.fill_slot[0]$_DFF_PP0_/SCD
      coverage: lines 99.75%, branches 98.20%; mutants: all 96.7%, control 95.0%
      power on the workload 77.56 mW; static IR drop 0.489%

Every project check of ``make signoff`` passed on the release, ECO and grade
builds, among them the testbench-period check on the release and grade
sources, flat timing on the grade (setup +0.306 ns, hold +0.113 ns), the
zero-delay trace of the grade against its sky130 reference (53,704 cycles),
and the grade's trace with extracted delays, identical at both corners::

    trace-sdf: slow trace: PASS: 53702 cycles identical at every port
    trace-sdf: fast trace: PASS: 53702 cycles identical at every port

The capture hold between ``pclk`` and ``clk`` flops of the grade top is
-1.647 ns at slow and -0.730 ns at fast at the request synchronizer, as stated
in the integration notes for release 1.1 (-1.377 / -0.630 ns there). The
whole target took 118 minutes.

``signoff run --release`` then ran on both grade configurations of the same
build (``--out build/signoff-release/NAME``), the partition first, with the
record check comparing against the committed runs/signoff.csv::

    SIGNOFF PASS tga_port-grade150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tga_top-grade150: 32 passed; not applicable: rebuilt, faults

``make checks-fails`` on the same build rejected every one of its twelve bad
cases, the testbench-period check's twin among them. Not run for this release:
the release and ECO hand-offs, whose builds are unchanged.
