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
