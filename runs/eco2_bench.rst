Testbench of release 1.3.1
==========================

Release 1.3.1 moves the verdict interrupts of release 1.1 from bits 15:8 of
``IRQ_STATUS`` and ``IRQ_ENABLE`` to ``VERDICT_STATUS`` (0x10) and
``VERDICT_ENABLE`` (0x14), at the same bit positions, and puts the first pair
back to release 1.0 (interface description, Verdict registers of release
1.3.1). Release 1.3.1 also returns read data ``0x0000_0001`` with every
access that the bridge refuses for a core reset, reads and writes alike and at
every offset, where releases 1.0 to 1.3 return 0. With the core up, an
unmapped offset and a write to a read-only location still return read data 0.
The bench follows the interface text as of commit c7173bf, not the RTL.

``eco2/model.patch`` and ``eco2/tb.patch`` apply after the release 1.1
patches and are the locked testbench of release 1.3.1. ``make eco2-bench``
(eco2.mk) runs the twelve runs that sign-off gives ``tga_top-eco2``
(``designs/tga_top-eco2.json``) on release 1.1 and on release 1.3.1, and each
line of ``tests/cases/eco2_bench.txt`` on a copy of release 1.3.1 with a
fault planted in the register block or the bridge. With
``ECO2_BENCH_NETLISTS=1`` the same runs take the routed netlists.

The bench was written and revised as a proposal beside the project until
commit 8265f2f, under ``proposed/eco2`` with its own run list
(``plusargs.txt``, the same twelve runs) and bad cases (``bad_cases.txt``),
and its target was ``make proposed-eco2-bench`` with the variables
``PROPOSED_ECO2_*``. The runs below that name them are those of the proposal.
The patches are byte for byte those of the proposal.

Model
-----

The model records a verdict under ``VERDICT_ENABLE`` as the bench last wrote
it (``verdict_enable``), where release 1.1 used ``IRQ_ENABLE``
(``irq_enable``). The flags, the count of verdicts since a clear and the reset
of all three are unchanged. ``write_irq_enable`` no longer touches the models,
and the new ``write_verdict_enable`` does what it used to do.

Added cases
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``loss,all_ones,verdict_pair``
     - ``all_ones`` (rewritten)
     - Release 1.0 software writes 0xFFFF_FFFF to ``IRQ_ENABLE`` and
       ``IRQ_STATUS`` and runs a passing search on port 0 and a failing one on
       port 3. Every poll of ``IRQ_STATUS`` must show bits 31:8 at 0 and
       ``irq`` must follow bits 7:0. A handler that clears bits 7:0 leaves
       ``irq`` low, which is the removal of E2. The verdict pair reads 0 at
       the end, and the search-done bits survive an APB reset with ``irq`` low
       in it.
   * - ``loss,all_ones,verdict_pair``
     - ``verdict_pair`` (new)
     - Reset values and reserved bits of both pairs. The release probe from
       reset, with bits set in both pairs, and after a core reset. Both pairs
       hold set bits and enables that a write to the other pair would change
       (``IRQ_ENABLE`` 0x01, ``VERDICT_ENABLE`` 0x8900). Then 0xFFFF_FFFF is
       written to 0x14, 0x08, 0x04 and 0x10 in turn, and after each write all
       four registers are read and ``irq`` is checked against both pairs.
       The set bits of each pair are masked and enabled again, and ``irq``
       must follow the enables. Reads and writes of every offset from 0x18 to
       0xFC must give ``pslverr`` with read data 0 and change nothing. An APB
       reset with only verdict bits enabled and set drops ``irq`` and keeps
       all four registers. A core
       reset with all four registers set clears them. The steps that tell
       release 1.0 from releases 1.1 to 1.3 run while searches run, and must
       read bits 15:8 of ``IRQ_ENABLE`` as 0 and restore it.
   * - ``runts,release_probe`` (``runts`` and a new case)
     - ``release_probe``
     - The release probe of the interface against core resets (below). A
       probe with the core up must read ``ID`` once, read ``VERDICT_ENABLE``
       as written and change none of the four registers. After the sweep,
       six accesses each start 4 ``pclk`` cycles into a core reset of their
       own, when the bridge already sees the reset in its idle state: writes
       of ``VERDICT_ENABLE``, ``TRIAL_CYCLES`` of port 0, unmapped 0x18 and
       ``ID``, and reads of 0x18 and ``VERDICT_ENABLE``. Each must end in
       ``pslverr`` with read data ``0x0000_0001`` within 4 ``pclk`` cycles,
       setup included.
   * - ``hold,verdicts``
     - ``verdicts`` (retargeted)
     - The verdict, failing-verdict, second-verdict, W1C, ``irq`` and
       ``LAST_SENT``/``LAST_GOOD`` checks of release 1.1 on the verdict pair.
       Each poll also checks the reserved bits of ``VERDICT_STATUS`` and that
       ``IRQ_STATUS`` bits 31:8 stay 0 while verdicts fall. The E7 sweep now
       clears, reads and writes the enables of the verdict pair at the
       verdict cycle, as the last rows of Requests that meet give for release
       1.3.1. Two more trials write ``IRQ_STATUS`` (0xFFFF_FF0F) and
       ``IRQ_ENABLE`` (0xFFFF_FF00) in the verdict cycle, which must leave the
       verdict recorded and ``VERDICT_ENABLE`` as it was. Two searches of
       port 0 with one frame size then hold after every verdict, and the
       last trial of each is released at the sweep's edge with
       ``DRAIN_CYCLES`` one and then two below the drain at which a read
       meets the verdict cycle. A read of ``IRQ_STATUS`` at the probe edge
       must find bit 0 clear in the first and set in the second, because
       bit N reads 1 one ``clk`` cycle after ``VERDICT_STATUS`` bit 8+N at
       the last verdict of a search. The model tells which trial is the
       last.
   * - ``resets``
     - register map
     - ``VERDICT_ENABLE`` written with ones reads 0x0000_FF00. A write to a
       read-only location must give ``pslverr`` with read data 0.

The probe reads ``ID`` back to back until it completes normally with
0x544741 in bits 31:8, giving up after 40 reads, and then reads
``VERDICT_ENABLE`` once. A normal completion or ``pslverr`` with read data
``0x0000_0001`` gives release 1.3.1, ``pslverr`` with read data 0 an older
release, and any other answer fails. A transfer cut off by an APB reset starts
it again. Every refused read must carry the refusal data of the release.

A probe without a reset fixes the sweep. At 7.5 ns it takes 15 ``pclk``
cycles from the setup of the ``ID`` read to the end of the ``VERDICT_ENABLE``
read (7 bus cycles each and one idle cycle). Core resets of 4 ``pclk`` cycles,
the least the specification allows, and of 15 cycles, which outlast both
reads, then start 1 ns after each of the ``pclk`` edges 0 to 14 of the probe,
30 points in all. The case fails if the range is shorter than the two reads'
bus cycles, if either read took fewer than two cycles, or if the probe read
``ID`` more than once with the core up. At every point the probe must report
release 1.3.1 whatever reads of ``ID`` it repeated. ``VERDICT_ENABLE`` is
written with 0x8900 before each probe. A normal completion of its read means
that the acknowledge reached ``pclk`` before the reset flag, and the read-data
hold of the core has no reset, so the read must return 0x8900 where it was
issued before the reset fell and 0 where it was issued after the reset rose.
A normal completion of a read issued while the reset was asserted fails.
Each point logs one outcome line and each failing point one error line that
names it.

Changed expectations
--------------------

Two expectations of the proposal of commit 506fef6 changed. A normal
completion of the probe's ``VERDICT_ENABLE`` read may no longer return 0 where
the read was issued before the reset fell, nor anything where it was issued
during the reset, as above. A bad case is rejected only by an error line that
matches its own pattern (below). The table lists the changes against the
locked bench.

Line numbers are those of ``tb/tga_tb.sv`` with the release 1.1 patches
applied. The changes at lines 827, 1326 and 1337 follow from the read data of
an access refused for a core reset, which the bench takes as ``0x0000_0001``
for reads and writes alike unless the run is given ``+refusal_data=0``. This
is the interface text of commit ca4c5fd, kept at c7173bf (the APB paragraph,
Verdict registers of release 1.3.1 and the release 1.3.1 row of Requests that
meet).
``bench.mk`` gives ``+refusal_data=0`` to the release 1.1 runs only, so those
keep the expectations of the locked bench. The change at line 1264 adds the
read data 0 that the same text keeps for a write to a read-only location.
Every other change follows from E2's removal, which puts the verdict bits into
a pair of their own at 0x10 and 0x14 and gives ``IRQ_STATUS`` and
``IRQ_ENABLE`` back their release 1.0 bits.

.. list-table::
   :header-rows: 1

   * - Line
     - Old
     - New
     - Why
   * - 788
     - ``write_irq_enable`` sets the models' enables
     - it writes the register only
     - ``IRQ_ENABLE`` gates no verdict in 1.3.1
   * - 827
     - an access refused while waiting for the core after a reset returns
       read data 0
     - ``0x0000_0001`` on release 1.3.1, for a write as well as a read
     - the interface of ca4c5fd marks every access refused for a core reset.
       Reached by ``runts,release_probe``, 14 refused reads of ``ID`` between
       the sweep's points. The writes that wait here (``resets``) are not
       counted, so a refused one is not known to have been met
   * - 1231
     - reads of 0x0010 end in ``pslverr``
     - 0x0018 and 0x001C instead, 0x00FC kept
     - 0x10 is ``VERDICT_STATUS``, 0x18 and above stay unmapped
   * - 1251
     - ``IRQ_ENABLE`` written with ones reads 0x0000_FFFF
     - 0x0000_00FF
     - bits 31:8 read 0 and ignore writes
   * - 1264
     - a write to a read-only location must end in ``pslverr``
     - with read data 0
     - the interface of ca4c5fd keeps read data 0 for it in release 1.3.1,
       and no run checked the read data of such a write. Bad case 9
   * - 1326
     - an access of the reset sweep refused for a core reset returns read
       data 0, the read of ``TRIAL_CYCLES`` (op 0), the template store write
       (op 1) and the ``TRIAL_CYCLES`` write (op 2)
     - ``0x0000_0001`` on release 1.3.1 for all three
     - the interface of ca4c5fd, writes included. Reached by ``resets``, 14
       refusals with ``rst_n`` alone: 4 reads, 6 store writes and 4 register
       writes
   * - 1337
     - the read of ``ID`` right after a core reset, where refused, returns
       read data 0
     - ``0x0000_0001`` on release 1.3.1
     - the interface of ca4c5fd. Reached by ``resets``, 27 refused reads
   * - 1966 to 2005
     - verdict bits, ``irq`` and W1C on ``IRQ_STATUS``, enables 0xAF00 in
       ``IRQ_ENABLE``
     - the same on ``VERDICT_STATUS`` and ``VERDICT_ENABLE``
     - the bits moved
   * - 2065 to 2212
     - the E7 sweep's W1C, read and enable probes on ``IRQ_STATUS`` and
       ``IRQ_ENABLE``, holding and verdict bits cleared in one write
     - probes on ``VERDICT_STATUS`` and ``VERDICT_ENABLE``, one clear for each
       pair
     - the bits moved, and Requests that meet gives the same outcomes for
       the verdict pair
   * - 2237
     - ``IRQ_STATUS`` after the searches holds the model's verdict bits and
       0x000F
     - ``IRQ_STATUS`` 0x0000_000F, ``VERDICT_STATUS`` the model's bits
     - the bits moved
   * - 2268
     - ``IRQ_STATUS`` after the sweep holds the model's verdict bits and
       0x0001
     - ``IRQ_STATUS`` 0x0000_0001, ``VERDICT_STATUS`` the model's bits
     - the bits moved
   * - 2339, 2389
     - ``IRQ_ENABLE`` after 0xFFFF_FFFF reads 0x0000_FFFF
     - 0x0000_00FF
     - E2 removed
   * - 2348
     - ``IRQ_STATUS`` after the searches 0x0000_8909
     - 0x0000_0009, and no poll shows a bit above 7
     - E2 removed, a verdict under these enables sets nothing
   * - 2353 to 2356
     - after a clear of bits 7:0, ``IRQ_STATUS`` 0x0000_8900 and ``irq``
       high
     - ``IRQ_STATUS`` 0 and ``irq`` low
     - E2 removed
   * - 2358 to 2367
     - masking and unmasking the set verdict bits moves ``irq``
     - dropped
     - no verdict bit is set. Masking is in ``verdict_pair``
   * - 2370 to 2388
     - APB reset with verdict bits set in ``IRQ_STATUS``
     - APB reset with the search-done bits set, and in ``verdict_pair`` with
       verdict bits set
     - the bits moved
   * - 2392 to 2398
     - a handler that also clears bits 15:8 brings ``irq`` low
     - dropped
     - no verdict bit is set

No other expectation of release 1.0 or 1.1 changed. Reads of unmapped offsets
still expect read data 0, and the writes of unmapped offsets in
``verdict_pair`` expect it too. The cases of release 1.0 software
(``old_software``, the release 1.0 checks of ``workload``) are as they were
and pass on both builds.

Run list
--------

``plusargs.txt`` keeps the twelve runs of release 1.1. The ``all_ones`` run
also runs ``verdict_pair``, because both start from idle ports 0 and 3 and
this keeps the register cases of the new pair beside the E2 case. The probe
against core resets runs after ``runts``, in ``runts,release_probe``, since
sign-off takes at most twelve runs. A run passes only with ``BENCH PASS`` and
no error line. The list of listed misses in ``bench.mk`` is empty, so every
run must pass on release 1.3.1.

The make target checks the run list before it simulates. It fails unless
exactly one run of the list holds the ``release_probe`` case and every run
named in ``PROPOSED_ECO2_RELEASE11_FAILS`` or in the listed misses is in the
list, so a list without the probe run can no longer pass. On both builds it
then requires the sweep's line to report twice the ``pclk`` cycles of the
probe without a reset (30 points at 7.5 ns), one outcome line for each point,
and release 1.3.1 at every point on release 1.3.1 and an older release at
every point on release 1.1.

Results
-------

We ran ``make proposed-eco2-bench PROPOSED_ECO2_JOBS=4`` on the RTL at
7.5 ns, at commit c7173bf with this proposal applied uncommitted. Each run
used one simulator thread, four runs at a time, and the target passed in 43 s
of wall time.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 with the proposal
     - Release 1.3.1 with the proposal
   * - ``workload``
     - pass, 3.5 s
     - pass, 2.8 s
   * - ``paced,prbs``
     - pass, 4.2 s
     - pass, 2.4 s
   * - ``one_stream,old_software``
     - pass, 3.5 s
     - pass, 2.6 s
   * - ``reset_trial``
     - pass, 3.7 s
     - pass, 2.7 s
   * - ``loss,all_ones,verdict_pair``
     - fail as expected, 5.8 s: ``IRQ_ENABLE`` reads 0x0000_FFFF, ``irq``
       stays high after the release 1.0 handler, the probe reports an older
       release
     - pass, 5.1 s
   * - ``templates``
     - pass, 2.9 s
     - pass, 3.1 s
   * - ``resets``
     - fail as expected, 4.8 s: ``IRQ_ENABLE`` reads 0x0000_FFFF,
       ``VERDICT_ENABLE`` refused
     - pass, 3.8 s
   * - ``hold,verdicts``
     - fail as expected, 11.7 s: the write of ``VERDICT_ENABLE`` is refused
     - pass, 5.2 s
   * - ``line_rate``
     - pass, 4.4 s
     - pass, 4.3 s
   * - ``short_trials``
     - pass, 3.5 s
     - pass, 4.3 s
   * - ``long_trial``
     - pass, 12.5 s
     - pass, 12.1 s
   * - ``runts,release_probe``
     - fail as expected, 2.3 s: an older release at each of the 30 points
     - pass, 2.4 s: release 1.3.1 at each of the 30 points

Every run stayed within 12.5 s of wall time, against the 40 s budget. The
host was shared with other work while we ran, so the times vary by a second
or two between runs.

The sweep of ``hold,verdicts`` on release 1.3.1 found the verdict cycle at
``DRAIN_CYCLES`` 78. At the last verdict of a search ``IRQ_STATUS`` read
0x0000_0000 at 77 and 0x0000_0001 at 76:

.. code-block:: text

   verdicts case: a read in the same cycle at DRAIN_CYCLES 78 did not yet see the bit, at 77 it did
   verdicts case: last verdict of a search at DRAIN_CYCLES 77, IRQ_STATUS 00000000 at the probe edge
   verdicts case: last verdict of a search at DRAIN_CYCLES 76, IRQ_STATUS 00000001 at the probe edge

The six accesses into a core reset ended in ``pslverr`` in 4 ``pclk`` cycles
each, with read data ``0x0000_0001`` on release 1.3.1 and 0 on release 1.1.

With ``PROPOSED_ECO2_NETLISTS=1`` the same runs take the routed netlists at
zero delay in place of the RTL: the release 1.3 top with its partition, whose
function is release 1.1's, and the ECO's routed top (proposal of commit
8265f2f, the ECO built from the same commit). Every run passes on the ECO, the
release probe at each of the 30 points, and on the release 1.3 netlist the
same four runs fail as on the release 1.1 RTL, the probe with an older
release at each of the 30 points. The longest run took 81 s (``long_trial``),
and the target passed in 2.5 minutes with four runs at a time. The proposal
of commit 506fef6 had given the same outcomes.

At the 4-cycle resets from cycles 0 to 3 the probe read ``ID`` three times and
``VERDICT_ENABLE`` normally (0), issued after the reset rose. From cycles 4 to
11 the ``ID`` read completed and ``VERDICT_ENABLE`` was refused with read data
``0x0000_0001``, and from cycles 12 to 14 it completed with 0x8900, issued
before the reset fell. The 15-cycle resets gave the same pattern, with five
reads of ``ID`` from cycles 0 to 3.

We saw each new check of the make target fail once, in scratch build folders.
With ``PROPOSED_ECO2_RUNS`` set to the list without ``runts,release_probe``
the target stopped before it simulated:

.. code-block:: text

   proposed-eco2: 0 runs of .../plusargs_no_probe.txt hold release_probe, not one
   proposed-eco2: +test=runts,release_probe has listed messages but is not in .../plusargs_no_probe.txt
   proposed-eco2-bench: FAIL

The sweep check, run alone on a copy of the release 1.3.1 probe log with the
probe's length changed to 16 cycles, failed with ``30 points reported against
a probe of 16 pclk cycles``. Bad case 13 given to ``resets`` in place of
``runts,release_probe`` failed the target, since ``resets`` rejects that fault
only with other error lines (``normal completion with data 00000000, expected
12345678``).

Bad cases
---------

Each bad case is a copy of release 1.3.1 with one sed expression applied to
one file. It counts as rejected only where its run fails with an error line
that is not a listed miss and matches the pattern given on its line of
``bad_cases.txt``. Cases 11 to 13 are the faults that passed the twelve runs
of the proposal of commit 506fef6, or passed its probe sweep at the
``VERDICT_ENABLE`` read.

.. list-table::
   :header-rows: 1

   * - Bad case
     - Fault
     - Rejected by
   * - 1
     - ``irq`` takes the verdict bits without ``VERDICT_ENABLE``
     - ``loss,all_ones,verdict_pair``, both pairs masked
   * - 2
     - the global page answers offsets 0x20 to 0x37
     - ``loss,all_ones,verdict_pair``, read of 0x20
   * - 3
     - a write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` in the verdict cycle drops
       the verdict
     - ``hold,verdicts``, ``IRQ_STATUS`` written in the verdict cycle
   * - 4
     - the bridge returns read data 0 with every refusal for reset
     - ``runts,release_probe``, ``VERDICT_ENABLE`` refused with read data 0
   * - 5
     - the same in the bridge's idle state only
     - ``runts,release_probe``, as 4
   * - 6
     - the same in the bridge's wait state only
     - ``runts,release_probe``, as 4
   * - 7
     - as 4
     - ``resets``, reads and writes refused in the reset sweep
   * - 8
     - the bridge returns ``0x0000_0001`` also with an unmapped offset's
       error (``error_hold``)
     - ``resets``, read of unmapped 0x18
   * - 9
     - the bridge returns ``0x0000_0001`` with the error of a write
       (``error_hold`` and ``request_write``)
     - ``resets``, writes to the ten read-only locations
   * - 10
     - as 9
     - ``loss,all_ones,verdict_pair``, write to unmapped 0x18
   * - 11
     - the bridge returns read data 0 with a write refused in its idle state
       (``pwrite ? 0 : RESET_REFUSAL``)
     - ``runts,release_probe``, the four writes into a core reset
   * - 12
     - the register block sets the verdict bits one ``clk`` cycle late, with
       the enables applied after the delay
     - ``hold,verdicts``, ``IRQ_STATUS`` bit 0 set at ``DRAIN_CYCLES`` 76, one
       below the verdict cycle that the sweep found (77)
   * - 13
     - the core's read-data hold is cleared by the core reset
     - ``runts,release_probe``, ``VERDICT_ENABLE`` read as 0 where issued
       before the reset, at cycles 12 and 13 of both lengths

Listed miss
-----------

None. Against the interface text of commit 09acf76, which gave read data 0 to
a write refused for a core reset, ``resets`` failed on release 1.3.1 on the
ten refused writes of its reset sweep (6 template store writes and 4
``TRIAL_CYCLES`` writes, all with read data ``0x0000_0001``). Commit ca4c5fd
gives those writes ``0x0000_0001``, and with that expectation the run passes.
We also ran ``resets`` alone with the old write expectation put back and the
list empty, and the target failed on those error lines.

Not checked
-----------

* The meeting of an ``IRQ_STATUS`` write and a set of bits 7:0 in one cycle.
* An acknowledge and a reset flag that reach the bridge in the same ``pclk``
  cycle. At zero delay the core reset clears the acknowledge and ``core_up``
  together, so no run can reach that branch, and a bridge that returns read
  data 0 there passed every run of the proposal of commit 506fef6. Only the
  equivalence check of the ECO against the RTL covers it.
* The timing of ``IRQ_STATUS`` bit N against the verdict bit on ports 1 to 3,
  and at the last verdict of a search of more than one frame size.
* Short pulses on ``irq`` from the verdict pair, in this bench. The project's
  pulse check covers them on the release 1.3.1 register block (``make
  eco2-irq-pulse``, below).
* The probe after an APB reset (step 4 of the probe), core resets that start
  before the probe's first access, and lengths other than 4 and 15 ``pclk``
  cycles, in this bench. Its sweep runs at the phases of ``pclk`` against
  ``clk`` that its points happen to meet, with seed 1 only, and its accesses
  into a core reset start 4 ``pclk`` cycles into it only. The project's probe
  sweep covers the rest on the RTL of the bridge and register block (``make
  check-probe-sweep``, below).
* Errors other than the listed messages in the four runs that fail on release
  1.1. Those runs are judged there by their listed messages alone.
* Other periods. The RTL and the netlists were run at 7.5 ns only.

Checks beside the bench
-----------------------

Two of the cases above are checked outside the bench, on the RTL of the
bridge and the register block alone, since the bench of the whole top cannot
sweep them in its run time. The figures below come from the runs that the
commits adding them (2c0cf71 and 9b5ea1b) quote, on the main build. The probe
sweep is among ``make signoff``'s checks from commit 9b5ea1b, and the pulse
check from df91229.

``make check-probe-sweep`` (scripts/probe.mk, tests/probe_sweep_tb.sv) runs the
probe as software does, steps 1 to 4 of the interface, on the bridge, the
register block and both reset synchronizers of releases 1.0, 1.1 and 1.3.1.
Core resets, APB resets and both together are 80 to 800 ns long and end from
160 ns before the probe's first access to one ``pclk`` cycle after its last
one, in 0.7 ns steps, with 0, 1 and 3 idle ``pclk`` cycles between the reads,
at core periods of 7.5, 6.666 and 25 ns. ``clk`` slips by 0.382 of its period
between probes, so that the probes meet every phase of ``pclk``. An APB reset
cuts the transfer off inside the master, which starts the probe again. The
answer must be release 1.3.1 (a normal completion or ``pslverr`` with 1) on
release 1.3.1 and an older release (``pslverr`` with 0) on the others, and
every completion must carry the register's value or the release's refusal
data.

.. list-table::
   :header-rows: 1

   * - Release
     - Probes at 7.5 / 6.666 / 25 ns, each reset kind
     - Misreads
     - ``VERDICT_ENABLE`` answers under core resets, 7.5 ns
   * - 1.0
     - 35,223 / 35,223 / 43,706
     - 0
     - ``pslverr`` with 0 at every probe
   * - 1.1
     - 35,223 / 35,223 / 43,706
     - 0
     - ``pslverr`` with 0 at every probe
   * - 1.3.1
     - 35,223 / 35,223 / 43,706
     - 0
     - 27,337 normal, 7,886 ``pslverr`` with 1

1,027,368 probes in nine runs, 0 misreads and 0 wrong read data, 4 min 54 s
at four jobs. ``make check-probe-sweep-fails`` leaves the ``APB_WAIT``
refusal of the release 1.3.1 bridge at read data 0
(tests/cases/probe_sweep_wait_refusal.sed): 3,779, 3,772 and 7,930 misreads
under core resets at the three periods, and the target passes only on that
rejection. The ``APB_IDLE`` branch left at 0 instead gave 4,107 misreads at
7.5 ns in a trial outside the target, and the two counts add up to the 7,886
refusals of the sound RTL.

Weaknesses of the sweep:

* It runs the RTL at zero delay, without the partitions, at one ``pclk``
  period (20 ns), and reads ``ID`` and ``VERDICT_ENABLE`` alone.
  ``VERDICT_ENABLE`` reads 0 throughout, so a stale completion that carried
  another value of it could not be told from a sound one.
* With both resets released together, the APB side's synchronizer outlasts the
  core's, so no ``VERDICT_ENABLE`` read is refused in that kind (at 25 ns only
  ``ID`` reads are, 34,436 of them). That kind checks the restart after a cut
  transfer, not the refusal data.
* The master always sits inside the APB reset.
* At 25 ns the specification's 80 ns minimum is 3.2 ``clk`` cycles, fewer
  than the four ``clk`` cycles that the reset section states alongside it
  (those hold at 7.5 and 6.666 ns). The probe held there in this bench.

``make eco2-irq-pulse`` runs the project's pulse check (tests/irq_pulse_tb.sv,
``IRQ_PULSE_RELEASE=1.3.1``) on the register block and bridge of release
1.3.1: verdict bits set and cleared one to five ``clk`` cycles apart and left
set in ``VERDICT_STATUS``, each ``VERDICT_ENABLE`` bit switched off and on
with its bit set, and each register pair written with ones while the other is
set. It passes (``irq`` high for 0 to 1 ``pclk`` cycles after one or two
``clk`` cycles of a bit, 1 to 2 after three to five, and rising 29.4 to
46.9 ns after a bit left set, as on release 1.1), and its fails twin rejects
four bad register blocks, each by its own message (clear decoded at the
enable's offset, verdict bits kept from ``irq``, verdicts recorded while
disabled, ``IRQ_STATUS`` writes clearing verdict bits) and the bridge without
the ``irq`` synchronizer. Not covered there: resets during the pair, the
unmapped offsets, the refusal data through the APB side, other periods and
seeds.

