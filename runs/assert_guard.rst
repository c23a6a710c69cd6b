Assertions before the first reset
=================================

From random start 3 the grade top's synthesized netlist failed every run of
sign-off's gate-level simulation at the first clock edge, 3 ns in, on the
receive checker's assertion ``due_kept``. The top's netlist instantiates the
partitions, which sign-off simulates from their RTL, and that start leaves the
partition's synchronized core reset high before the bench has pulsed the reset
pin. The assertion then judged queue state that no reset had set. The release
configurations passed only because their start states happened not to trip it.
This failing test is the reason for the change to the frozen RTL.

Guard
-----

Every assertion of the RTL was read. All five judge state that a reset sets,
so all five now wait for the first reset of their domain. Each module holds a
``reset_seen`` flag that the first low level of its synchronized reset sets,
at a clock edge or at the reset's falling edge. The flag and the assertions
stand between ``ifndef SYNTHESIS`` and ``endif``, which synthesis skips, as it
skipped the assertions before.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Judged state
     - Before
     - Now
   * - ``update_kept``
     - ``rx_checker``
     - update queue room
     - judged while ``rst_n`` high
     - also waits for ``reset_seen``
   * - ``due_kept``
     - ``rx_checker``
     - updates due
     - judged while ``rst_n`` high
     - also waits for ``reset_seen``
   * - ``runt_kept``
     - ``rx_checker``
     - runt count
     - judged while ``rst_n`` high
     - also waits for ``reset_seen``
   * - ``rate_latency_bound``
     - ``search_slice``
     - loss decision latency count
     - ``disable iff (!rst_n)``
     - ``disable iff (!rst_n || !reset_seen)``
   * - ``held_while_stalled``
     - ``tx_skid_buffer``
     - output register
     - ``disable iff (!rst_n)``
     - ``disable iff (!rst_n || !reset_seen)``

The four-state reset check no longer turns the assertions off by hand until its
first reset (``$assertoff`` and ``$asserton`` in its bench), so it now runs the
guard from an unknown start and from random starts 1 to 3. All four runs of
the RTL passed with no assertion failure (2,529 samples, 0 errors each).

Netlists
--------

The synthesized netlist of every build was compared before (commit 397a145)
and after the change, in one build folder with 4 threads.

.. list-table::
   :header-rows: 1

   * - Build
     - Netlist
     - SHA-256 (first 16 digits), before and after
   * - Release partition, IHP
     - ``tga_port/1_synth.v``
     - 7583e36f97ca4b51
   * - Release top, IHP
     - ``tga_top/1_synth.v``
     - a6ee9201c543223e
   * - Release, sky130 reference
     - ``sky130/tga_top/1_synth.v``
     - 6ddad2e58bb41e6b
   * - ECO top, IHP
     - ``tga_top-eco1/1_synth.v``
     - f82b91eb5536f2f1
   * - ECO, sky130 reference
     - ``sky130-eco1/tga_top/1_synth.v``
     - 414fe2a0b5d08d68
   * - Grade partition
     - ``grade150/tga_port/1_synth.v``
     - 2f5b6dd92cd6d34a
   * - Grade top
     - ``grade150/tga_top/1_synth.v``
     - ec4cea76a0bf5908
   * - Grade, sky130 reference
     - ``grade150/sky130/tga_top/1_synth.v``
     - 414fe2a0b5d08d68

All eight are equal before and after, and equal to those of the clean build
that the release 1.2 records came from (commit b83d518). The ECO and grade
sky130 references are one netlist, since the grade patches change only
constraints that the reference does not read. The ECO patches still apply to
the changed tree.

The tree at commit 325550d, which also holds the grade build options (unset),
was rebuilt from RTL to GDS in a build folder of its own with 8 threads. The
routed DEF and netlist of both release levels, the partition's timing views
and LEF, the ECO top and both grade levels were byte for byte those of the
release 1.2 build. The GDS files differ only in their time stamps. The same
held for the tree at commit f423eae, after the later changes to the scan
stitch and to the grade options.

Sign-off of the releases
------------------------

On that build, ``signoff run`` (version 1.6d) of ``tga_port``, ``tga_top`` and
``tga_top-eco1`` gave SIGNOFF PASS at all three, with the ``record`` check
passing unchanged against runs/signoff.csv::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tga_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tga_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tga_top-eco1: 32 passed; not applicable: rebuilt, faults

Setup and hold (+0.807 / +0.099 ns, +0.675 / +0.070 ns, +0.426 / +0.055 ns),
coverage, mutants and power are those of the release runs. The bench, coverage,
gatesim and mutant checks ran the guarded RTL.

After the first reset
---------------------

``make check-assert-guard`` shows that the guard hides no fault once a reset
has been seen. For each assertion it runs the bench's ``templates`` test with a
fault planted 200 cycles after the partition's first reset: the judged signals
are forced wrong for two clock edges and released. The run must fail on that
assertion, after the plant::

    assert-guard update_kept: pass
    assert-guard due_kept: pass
    assert-guard runt_kept: pass
    assert-guard rate_latency_bound: pass
    assert-guard held_while_stalled: pass

Its bad case, a receive checker whose guard never opens
(``tests/cases/assert_guard_bad.sed``), is rejected: ``due_kept did not fire
after the first reset``.

Gate-level simulation of the grade top
--------------------------------------

``signoff run signoff/tga_top-grade150.toml --only gatesim -j 4`` on the
guarded RTL, with the grade's netlists unchanged and the ``gatesim:synth`` row
taken out of the pending list, gave 22 of 24 items passed. Every run passed on
both netlists from random starts 1, 2 and 3 and from all ones, except
``test=line_rate``, which fails from every start on the locked testbench's
slot time as it does on the RTL::

    OPEN  gatesim      22 of 24 items passed, 323 s
            fail synth/test=line_rate: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
            line rate search result 'hdb, predicted 230
            fail final/test=line_rate: fails from seed1, seed2, seed3, ones: BENCH FAIL ...

The pending row for the synthesized grade top's gate-level runs is removed.
The ``line_rate`` rows stay while the lock holds the testbench.
