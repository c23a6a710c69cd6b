Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it. They worked concrete cases through it and reported only faults
that they could show. The first review's findings (R1 to R12) were fixed in
the plan before the RTL was written. The second review's cases (S1 to S6)
came after the specification had been started and are settled in it. Each row
names the bench run or check that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stream ports registered on both sides of the partition edge. The MAC
       drops ``tready`` while word k is at the pin and the top has already
       loaded word k+1, so the skid buffer hears of the stall two cycles late
       and a word is lost per stall. A 2.5GbE MAC stalls about half the time.
     - serious
     - The streams are exempt from the both-sides rule. The skid buffer's
       output register drives the transmit pins, ``tx_tready`` reaches it
       through buffers only (4.3 ns available), and the receive stream is
       registered once at the partition edge.
     - bench ``test=paced``
   * - R2
     - Two frames of one stream back to back. The second frame's state is
       read from the bank before the first frame writes it back, so both carry
       the same sequence number and half the frames look duplicated.
     - serious
     - The generator takes the running frame's sequence number plus one when
       the next frame is of the same stream.
     - bench ``test=one_stream``
   * - R3
     - The counter arrays have no reset, so the first verdict after power-up
       reads unknown data, and a core reset in mid-trial leaves frames in
       the loop that show as losses in the next trial.
     - serious
     - Both arrays are swept to zero after reset and at every trial start,
       and ``port_idle`` stays low until the sweep ends.
     - bench ``test=reset_trial``, four-state reset check
   * - R4
     - The template load ran ahead of the calendar write, 66 to 130 cycles
       after the final counter read against the bound of 10.
     - serious
     - The calendar write comes first. Templates load and counters clear
       during the 256 calendar writes.
     - RTL assertion in every run, ``FIGURE rate_update_cycles``
   * - R5
     - A verdict on the raw receive count passes a trial in which one frame
       was dropped and another duplicated, and counts flagged frames as
       received.
     - serious
     - The verdict uses good frames only. Duplicates and flagged frames have
       counters of their own.
     - bench ``test=loss``
   * - R6
     - At 32 streams a 112-bit header and a 31-bit seed do not fit two 64-bit
       words per stream.
     - serious
     - The source address is a port register, so a stream's words hold the
       destination address and EtherType, and the VLAN tag and the seed.
     - bench ``test=templates``, memory map in the specification
   * - R7
     - The port-buffer rows under the partitions had only horizontal
       TopMetal2 above their rails, and a 5.4 mm rail fed from its ends drops
       about 2.6%.
     - serious
     - TopMetal1 straps also run over the south rows, joined to a TopMetal2
       pair along them. The drop is judged with the TopMetal2 straps fed only
       at their die-edge ends, and each partition only where they cross it.
     - sign-off grid and ir checks at both levels with those feed points
       (runs/ir.rst), and ``make check-supply-feeds``
   * - R8
     - The area estimate used 8.2 um2 per logic cell, below a nand2, so the
       drawn outline started at 55%, not 52%.
     - serious
     - 10 um2 per logic cell, and the first synthesis's measured area sets
       the outline. The outline of the RTL-freeze build is frozen in the
       floorplan settings, so a later RTL change cannot move it.
     - floorplan check, which reports the frozen core's starting utilization
       (0.521), and the die-area goals of sign-off
   * - R9
     - ``STREAMS`` chosen on the synthesized count overshoots the placed
       total by about 8%, because tree buffers, ties and port buffers come
       later.
     - minor
     - ``STREAMS`` is set on the placed count of a partition after repair.
       The band and the partition are placed at higher target densities and
       ties are shared over 45 um, which brings the chip to about 81,200
       placed cells.
     - cell counts in the runs table, runs/band.rst and
       runs/partition_density.rst
   * - R10
     - A core reset while a read acknowledge crosses to ``pclk`` clears the
       read data, and the access completes without error and with wrong data.
     - minor
     - The read-data hold register has no reset. The outcome is settled by
       S6.
     - bench ``test=resets``
   * - R11
     - A log record had 9 bits for the loss, too few for a failing trial at
       full rate.
     - minor
     - The record holds a frame-size index, the rate and the loss as an
       18-bit fraction, computed after the verdict.
     - bench ``test=templates`` (log against the model)
   * - R12
     - ``clk`` at the centre of the north edge fell on the top's memories,
       which block Metal1 to Metal4.
     - minor
     - The memories sit west and east of a central pin window.
     - pin-side check on the top floorplan
   * - S1
     - The offered rate was a share of the core clock, not of the line. A
       60-byte frame takes 15 cycles on the stream but 35.8 on a 2.5GbE
       wire, so every rate above 108 of 256 offered the same traffic, and a
       device that fails only above 90% of line rate was logged at 37.5%.
     - serious
     - The wheel advances by a programmed slot time per frame size, in
       1/16 cycle, whatever ``tready`` does. Active slots queue up to four
       launches.
     - bench ``test=line_rate``
   * - S2
     - A flagged frame with a damaged sequence number moved the expected
       number far ahead, so every later frame of the stream looked stale and
       the trial failed.
     - serious
     - Sequence state and counters change only at ``tlast``, and a flagged
       frame changes no sequence state.
     - bench ``test=loss``
   * - S3
     - The PRBS checker seeded from the first received payload word, so one
       error there counted in every later word, and a zeroed payload counted
       none.
     - serious
     - Each frame's PRBS starts from the stream's seed xor its sequence
       number, in generator and checker, and every payload word is compared.
     - bench ``test=prbs``
   * - S4
     - The counters were cleared at the next trial start, less than 2 us
       after the verdict, so software could read the bit-error, duplicate and
       reorder counts only of a search's last trial.
     - serious
     - With ``HOLD`` set, the next calendar is written at once, but the sweep
       and ``trial_run`` wait for ``RELEASE``. Every counter is readable over
       APB.
     - bench ``test=hold``
   * - S5
     - The partition had no input for its port number or source address, so
       the one hardened netlist would tag all four ports alike and a
       misdelivered frame could count as good.
     - serious
     - Template-load addresses ``0x80`` to ``0x82`` carry the port number and
       source address at every trial start.
     - bench ``test=templates``
   * - S6
     - An acknowledge raised just before a core reset is cleared by it, so
       the promised normal completion could not happen.
     - minor
     - The outcome is decided in ``pclk``: normal completion only where the
       synchronized acknowledge arrives before the synchronized reset flag,
       else ``pslverr``. The acknowledge keeps its reset.
     - bench ``test=resets``
   * - R13
     - The first synthesis put the top at twice its estimate, and one verdict
       unit shared by the four slices was proposed to cut it. Ports 0 and 2
       end their drains in one cycle. Arbitrated at the product, port 2 would
       wait between its final counter read and its calendar write and miss
       the 10-cycle bound. A second verdict started while the divider still
       ran for port 0 would overwrite its operands and log a wrong loss
       fraction. A holder whose record is never written would stall every
       other search.
     - serious
     - A slice asks for the unit when its drain ends and reads its counters
       only once it holds it, so every wait falls before the reads. It keeps
       the unit until the log has taken its record, so one divide runs at a
       time. The log writes ahead of APB reads, so the unit is always
       released. Waiting slices are served lowest port first, and a port
       waits at most three holds.
     - bench ``test=workload`` (four ports meet at the unit in every round),
       the RTL assertion, every log record against the model
   * - R14
     - Runts lose counts. A test frame is followed by back-to-back frames of
       one word. The first ends one cycle after the test frame and overwrites
       its flags before its result is formed, and the checker gives each
       result three cycles for its updates. The test frame counts as foreign,
       and its good, class and bit-error counts are lost. Updates that meet
       the 8-entry receive queue full, while counter reads hold it up, are
       dropped as well.
     - serious
     - Frames of one or two words bypass the result registers and are summed
       into one update of receive counter 7 of stream 0. ``rx_tready`` falls
       while the queue lacks room for the updates owed plus four, and while a
       runt sum waits behind a longer frame's updates. Frames of eight words
       or more see no change in throughput.
     - bench ``test=runts``, RTL assertions in every run, proof of the
       checker with the receive queue (``make proof``)

R13 came from a later review of the change that shares the verdict unit, held
to the same rules as the first two. R14 was found in the receive checker after
the RTL freeze, and its fix changed the RTL.

Not taken: fixing ``STREAMS`` at 16 with a range of 8 to 21 was proposed for
R6. The requirements accept 8 to 32, and R6's fix keeps the whole range.

Release 1.1 change
------------------

The verdict interrupts of release 1.1 were reviewed, against the requirements,
the changed specification and interface and the RTL, model and testbench
patches, by a reviewer who had no part in the change. The cases below were
shown by simulation of the patched RTL and of the register block alone. The
fixes changed the interface, the RTL patch and the testbench patch before the
ECO was signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software written for release 1.0 sets ``IRQ_ENABLE`` to 0x0F, runs four
       searches, clears ``IRQ_STATUS`` at the end and reads it again: 0xEF00,
       where release 1.0 gives 0. The verdict bits were set whatever their
       enables, so a 1.0 poll of ``IRQ_STATUS`` woke at the first verdict.
     - serious
     - A verdict sets bit 8+N or 12+N only while that bit's enable is set.
       With the enables at 0 the status is that of release 1.0.
     - bench ``test=one_stream,old_software``, and the release 1.0 checks of
       ``test=workload``
   * - E2
     - Release 1.0 ignored writes to ``IRQ_ENABLE`` bits 15:8. Software that
       writes 0xFFFF_FFFF there turns the verdict interrupts on, and a handler
       that clears only bits 7:0 leaves ``irq`` high.
     - moderate
     - Not removable in the register layout that the change asked for, bits
       15:8 of ``IRQ_STATUS`` and ``IRQ_ENABLE``. The interface states what
       such software must do. A register pair of its own at 0x10 and 0x14,
       which release 1.0 answered with an error, would remove it.
     - bench ``test=loss,all_ones``
   * - E3
     - The first testbench patch changed the release 1.0 expectations of the
       IRQ checks so that they passed on E1 and E2, and kept no case of 1.0
       software.
     - moderate
     - The 1.0 checks are kept where the interface keeps 1.0 behaviour, and
       two cases of 1.0 software were added.
     - bench ``test=one_stream,old_software`` and ``test=loss,all_ones``
   * - E4
     - ``LAST_SENT`` and ``LAST_GOOD`` change in cycle 4 of the port's next
       trial, one cycle before its verdict, where the interface said they
       keep their values until the next verdict.
     - minor
     - Interface text corrected. No software can see the two cycles.
     - bench ``test=hold,verdicts`` (totals read after each verdict bit)
   * - E5
     - A bit that reads 1 for only one or two ``clk`` cycles before a write
       clears it raises ``irq`` for one ``pclk`` cycle or not at all, where the
       interface promised that ``irq`` follows every set. At three cycles
       ``irq`` is high for one or two ``pclk`` cycles (``clk`` at 7.5 ns,
       ``pclk`` at 20 ns).
     - minor
     - Interface text states it.
     - ``make check-irq-pulse``, the register block and bridge of the patched
       RTL alone, since the ports cannot time a clear to the cycle
   * - E6
     - An APB reset alone drops ``irq`` while ``IRQ_STATUS`` and ``IRQ_ENABLE``
       keep their bits, which the interface did not say.
     - minor
     - Interface text states it: ``irq`` is low in the APB reset and follows
       the status about four ``pclk`` edges after.
     - bench ``test=loss,all_ones``
   * - E7
     - No outcome was given for an ``IRQ_STATUS`` read in the cycle that a
       verdict sets a bit, or for an ``IRQ_ENABLE`` write in that cycle.
     - minor
     - Both rows added to the table of requests that meet, with the verdict
       cycle defined.
     - bench ``test=hold,verdicts`` (clear, read and ``IRQ_ENABLE`` write
       aligned to the verdict cycle and one cycle ahead of it)

The review found the reset of either domain around a verdict, the crossing of
``irq`` to ``pclk``, the loss-decision bound, a clear in the same cycle as a
set, a second verdict before a clear and the read-back of bits 15:8 sound on
the RTL.

Release 1.2: 150 MHz grade
--------------------------

The grade's timing plan (specification, Release 1.2) was reviewed against the
requirements by a reviewer who had no part in it, before the flow changed.
The reviewer timed the routed release netlists with the grade's constraints
and tried sizing them in place, which moved nothing. The grade itself is built
in full at 6.666 ns, and the first grade build answers the three serious cases
in the layout, so no RTL changed. Slack figures of that build are the flow's
own, on extracted wires at the slow corner (runs/grade.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The CSR read from ``u_csr.state[0]`` into ``u_bridge.rdata_hold[25]``
       arrives at 8.83 ns against 8.32 ns required in the release 1.1 top at
       6.666 ns (-0.511 ns), with twelve ``rdata_hold`` endpoints failing.
       The plan quoted the ``sel_index`` path (-0.378 ns) and named sizing as
       the fix, and sizing the routed release top in place gained nothing.
     - serious
     - No RTL change. The grade's synthesis, placement and repair at
       6.666 ns close the read path in the layout: +0.125 ns at
       ``rdata_hold[0]`` on the first grade build. An extra read stage would
       only add an APB wait state, and stays the fallback.
     - grade top setup slack at sign-off
   * - G2
     - The receive checker's sequence distance (``seq[0]`` to
       ``distance[31]``) is a ripple subtract of about 40 single-drive
       stages, -0.104 ns at 6.666 ns, which sizing cannot mend.
     - serious
     - The grade is synthesized at 6.666 ns, which builds a faster
       subtractor: +0.496 ns on the first grade build.
     - grade partition setup slack at sign-off
   * - G3
     - The plan took the skew bound of 0.15 ns for the top, but the
       release 1.1 top clocks its registers between 1.66 and 2.31 ns at the
       slow corner. ``size_index[1]`` to ``frame_bytes_code[0]`` and
       ``verdict_owner[0]`` to ``total_sent[31]`` fail by 0.05 and 0.03 ns
       on that skew alone.
     - serious
     - The plan now states the measured spread. The grade's top is placed,
       its tree built and its paths repaired with the propagated clocks at
       6.666 ns, so the spread is timed, not assumed: the worst
       ``size_index`` path has +0.198 ns on the first grade build.
     - grade top setup and hold slack and the clocks check at sign-off
   * - G4
     - The template loader's port registers reach slice 3 through four
       buffers on 0.09 to 0.22 pF (1.98 ns), -0.01 ns at 6.666 ns, which the
       plan's list of causes left out.
     - minor
     - The list of causes is corrected. The grade's repair buffers the
       crossing of the band.
     - grade top setup slack at sign-off
   * - G5
     - The receive counters' ``A_MEN`` had +1.63 ns at 6.666 ns, about
       +0.6 ns once the memory is clocked 1 ns ahead, not several
       nanoseconds.
     - minor
     - Figure stated in the plan. It has +1.03 ns on the first grade build.
     - grade partition setup slack at sign-off
   * - G6
     - ``rd_data`` is the counter block's read register inside the
       partition, not a register of the top.
     - minor
     - Text corrected.
     - none needed
   * - G7
     - The partition's insertion delay is 1.15 to 1.30 ns without derates,
       not about 1.45 ns.
     - minor
     - The plan quotes both figures.
     - clock latency in runs/grade.rst
   * - G8
     - The slot time is counted in ``clk`` cycles, and the specification
       gives 574 sixteenths for 60-byte frames in 7.5 ns cycles. At 6.666 ns
       that offers 112% of line rate. The grade's value is 646.
     - minor
     - The specification and interface give the rule for both grades. The
       locked testbench still programs 574 in its line-rate run, which
       therefore fails on the grade (signoff/pending).
     - bench ``test=line_rate`` at 6.666 ns, which fails as stated
   * - G9
     - A netlist rebuilt at 6.666 ns has more and larger cells, so 12.5% more
       power is a floor, not a ceiling.
     - minor
     - Power and IR drop are measured on the grade's sign-off run.
     - sign-off power and ir of the grade
   * - G10
     - The release partition has 1.05 ns of data slew against the flow's own
       1.0 ns limit on ``rd_data[13]`` and ``s2_base[14]``, and the top's
       template store reports capacitance over the platform copy of its
       Liberty.
     - minor
     - Neither is a sign-off limit. The flow times the template store with
       the platform copy of its Liberty, which gives the read data's limit as
       6.4e-14 in a library counted in pF, and sign-off reads a copy equal to
       the PDK's (0.064 pF). The other three memories have only the PDK's
       view, which both read. Release 1.2 is left as built. A grade build
       with ``GRADE_MEMORY_VIEWS=kit`` reads the PDK's Liberty for every
       memory, which removed the 64 capacitance warnings of repair and 402
       cells (runs/grade_ready.rst). Against the PDK's limits the worst pins
       of both grade levels have over half their slew and three quarters of
       their capacitance to spare.
     - sign-off electrical check of both grade levels
   * - G11
     - The plan keeps the loss-decision budget at 9 cycles because no RTL
       changes, while its closure plan allows RTL changes. A stage on the
       counter read would use the spare cycle and break the one-cycle loop.
     - minor
     - The plan states that any RTL change must stay off the counter read
       and the loss-decision chain. None was made.
     - ``RATE_LATENCY`` assertion and ``FIGURE rate_update_cycles`` in the
       bench

The reviewer found the memory read budget, the memory clocks taken ahead (read
hold at the fast corner about +1.5 ns after the advance), the port budgets at
both levels, the crossings and resets, hold and shift, the IR and power
arithmetic and the 10-cycle bound sound.

Release 1.2.1: proposed testbench
---------------------------------

The proposed testbench of ``proposed/`` (specification, Release 1.2.1) was
reviewed against the bench's purpose and the specification by a reviewer with
no part in it, who ran ``make proposed-bench``, planted faults in copies of the
RTL and probed the stimulus. The review looked for anything that makes the
bench weaker at some period than the locked bench is at 7.5 ns. It found three
serious cases, each mended in ``proposed/`` with the locked logs at 7.5 ns
unchanged (runs/proposed_bench.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The line-rate run judges the wheel's pacing (Calendar and shaper) by
       whether the MAC's bursts merge, and a burst ends after 24 idle
       cycles. At 6.666 ns that is 160 ns, 59% of a slot against two thirds
       at 7.5 ns, so a wheel that ends every slot three cycles early (7.4%
       above line rate) passed the grade's run, while 7.0% fails at 7.5 ns.
     - serious
     - The burst gap is 180 ns at any period (24 cycles at 7.5 ns, 27 at
       6.666 ns).
     - bad case of ``make proposed-bench``: the wheel three cycles fast a
       slot fails ``test=line_rate`` at 6.666 ns (227 against 230)
   * - P2
     - With one ``pclk`` phase at 6.666 ns, a reset placed ``k`` ``pclk``
       cycles into a transfer always meets the same ``clk`` cycle of the
       core's handshake (A reset of one domain alone). A monitor of the
       bridge counted 14 distinct handshake states at a reset, against 25
       at 7.5 ns and 23 with the locked bench at 6.666 ns. The reset that
       lands while the request falls with the acknowledge still high was
       never reached.
     - serious
     - With fewer than three ``pclk`` phases, the sweep is repeated with the
       reset moved 1 and 2 ``clk`` cycles after the ``pclk`` edge (44
       states at 6.666 ns). At 7.5 ns it runs once, as before.
     - ``test=resets`` at 6.666 ns in ``make proposed-bench`` (133,025
       cycles, two extra sweeps)
   * - P3
     - The distance check held ``pclk`` only to the figure that its own rule
       chose, so it could not catch the rule failing: at 7.0 and 9.0 ns it
       accepted edges 0.25 ns from ``clk``, and at 8.0 and 12.0 ns the
       bench's resets and inputs, which change 1 ns after a ``pclk`` rise,
       fell on ``clk`` edges (203 and 79 times), a race in the simulation.
     - serious
     - Both the edges and the changes 1 ns after a rise must keep 0.375 ns
       from every ``clk`` edge, the release's margin, whatever the rule
       gives. The distance of the changes is printed beside the edges'.
     - bad case of ``make proposed-bench``: ``test=runts`` at 8.0 ns fails
       with a change 0.000 ns from a ``clk`` edge

The reviewer also noted that the trace bench with extracted delays had not
been run with the proposal (it has since, in the rehearsal of the grade's
sign-off, runs/grade_ready.rst), that the release 1.1 verdict sweep needs the
number of ``pclk`` phases to divide 3 with nothing checking it, that the
``presetn``-during-load case depends on the ratio of the clocks with either
bench, and that the specification gave 1.875 ns for the release's ``pclk``
margin where it is 0.625 ns (corrected). Two faults that the bench misses at
every period, older than the proposal, are listed in runs/proposed_bench.rst:
a wheel two cycles fast a slot, and two mutants of the bridge's handshake.

Release 1.3.1: verdict registers
--------------------------------

The interface of release 1.3.1's verdict registers (interface description,
Verdict registers of release 1.3.1) was read against the rest of the
interface, the release 1.0 register decode and the release 1.1 patch by a
reviewer with no part in it, before any RTL was written. The review confirmed
from the decode that releases 1.0 and 1.1 answer reads and writes of ``0x10``
and ``0x14`` with ``pslverr`` and read data 0. It found five serious cases, all
answered in the interface text before the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The release probe first wrote ``IRQ_ENABLE``: it cleared bits 7:0 on
       every release, named no value to restore, let verdict bits into
       ``IRQ_STATUS`` on release 1.1, and a core reset during it made 1.3.1
       look like an older release.
     - serious
     - Release 1.3.1 is told apart by reads alone (``ID``, ``VERDICT_ENABLE``,
       ``ID``), and the optional 1.0 against 1.1 probe keeps and restores the
       enables and clears what it let in.
     - bench case of the probe on all builds (proposed)
   * - V2
     - The release 1.1 text (register table, bits 15:8, the E2 paragraph,
       the rows of Requests that meet) still read as the 1.3.1 interface.
     - serious
     - Those parts are marked as releases 1.1 to 1.3, and 1.3.1's meeting
       requests are stated.
     - reading
   * - V3
     - The new pair's rules were incomplete: writes to reserved bits,
       independence of the two pairs, ``presetn``, short pulses, and
       offsets ``0x18`` and above. The decode selects the global read data
       on the low offset bits, so widening the global page alone would alias
       ``0x18`` and ``0x1C``.
     - serious
     - Each is stated: reserved bits ignore writes, a write to one pair
       leaves the other alone, ``0x18`` to ``0xFC`` stay unmapped.
     - bench cases of both pairs and the unmapped offsets (proposed)
   * - V4
     - Software for releases 1.1 to 1.3 that uses bits 15:8 gets no verdict
       interrupt from 1.3.1 and no error, which one sentence stated.
     - serious
     - Stated as a deliberate break with the way such software detects 1.3.1,
       in the interface, the specification and the integration notes.
     - reading
   * - V5
     - Moving the verdict bits down to 7:0 of the new pair rewires their
       write data and read data, 16 to 24 more cells for a metal change with
       three clusters at the register block.
     - serious
     - The verdict bits keep positions 15:8 in the new pair, so the change is
       in the decode alone and software changes only the offsets.
     - the metal ECO's gate count (runs)

Release 1.3.1: proposed testbench
---------------------------------

The testbench proposal of release 1.3.1 (``proposed/eco2``) was reviewed
against the interface by a reviewer with no part in it, who planted faults in
copies of the release 1.3.1 RTL and ran the proposed runs on them. Three faults
passed every run of the first proposal, and its make target could not pass on
the true RTL because of the listed miss. All four are mended in
``proposed/eco2``, and ``make proposed-eco2-bench`` now rejects each planted
fault (``proposed/eco2/bad_cases.txt``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - No run masked a set verdict bit. An ``irq`` that followed
       ``VERDICT_STATUS`` whatever ``VERDICT_ENABLE`` held passed all
       twelve runs.
     - serious
     - ``verdict_pair`` masks both pairs with bits set, then enables one
       verdict bit, checking ``irq`` and all four registers at each step.
     - bad case 1 (``both pairs masked: irq 1, expected 0``)
   * - T2
     - Only 0x18, 0x1C and 0xFC of the unmapped offsets were checked. A
       decode that compared address bits 15:6 answered 0x20 to 0x37 and
       passed.
     - serious
     - ``verdict_pair`` reads and writes every offset from 0x18 to 0xFC and
       checks ``pslverr``, the read data and all four registers.
     - bad case 2 (``read of unmapped 0020``)
   * - T3
     - The verdict-cycle sweep wrote only the verdict pair, so a verdict lost
       to an ``IRQ_STATUS`` or ``IRQ_ENABLE`` write in its cycle passed.
     - serious
     - Two more trials of the sweep write ``IRQ_STATUS`` and ``IRQ_ENABLE``
       in the verdict cycle, and the verdict bit must still be set.
     - bad case 3 (``IRQ_STATUS written ffffff0f in the verdict cycle``)
   * - T4
     - The listed miss ``release_probe`` made the make target fail on the
       true RTL, so it could tell no faulty design from a good one, and a
       further error in that run would go unseen.
     - serious
     - The run must show exactly its three listed error lines and no other;
       the target fails on any other outcome.
     - ``make proposed-eco2-bench`` (PASS on release 1.3.1 with the miss
       listed; FAIL with one of the three lines left out of the list)

Release 1.3.1: release probe against core reset
-----------------------------------------------

The change that makes the release probe hold whatever core reset meets it (a
refusal for reset returns read data 1, and the probe is two reads) was read
in the interface description and the specification against the rest of the
interface, the released bridge and register block and the draft RTL patch,
by a reviewer with no part in it, before the gate patch was written. The
reviewer also swept the probe in a bench of the bridge, the register block
and both reset synchronizers: 12,621 probes per build, with core resets, APB
resets and both, 80 to 400 ns long, starting anywhere in the probe in 0.7 ns
steps, at core periods of 7.5, 6.666 and 25 ns. No probe of the release 1.0,
1.1 or 1.3.1 RTL was misread, and a bridge with only one of its two refusal
branches changed misread 2,445. The text had five serious faults, all
answered in the interface and the specification before the gate patch.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The probe decides on the read data of an error response, which APB3
       leaves free. A bus bridge may zero or replace it, and a processor that
       turns the error into an abort never shows it, so either kind of path
       misreads the release.
     - serious
     - The interface states that the probe holds only where the processor's
       path returns the read data of an error response unchanged, and that
       any answer other than the three it lists means the probe failed.
     - reading; ``runts,release_probe`` fails on any other answer (proposed)
   * - D2
     - Release 1.0 promised read data 0 with every error, and software that
       ignores ``pslverr`` now reads 1 (one record in ``LOG_COUNT``, a search
       done in ``IRQ_STATUS``) during a core reset, while four places still
       called 1.3.1 a drop-in for release 1.0 software.
     - serious
     - Every drop-in sentence is limited to software that tests ``pslverr``,
       and the APB paragraph gives the 1.3.1 value in the same sentence.
     - reading
   * - D3
     - The specification described a bridge change that the gate patch did
       not contain, and the RTL draft in ``eco2/`` would have entered the
       reference RTL of the equivalence check without it.
     - serious
     - The gate patch gained the three gates on ``prdata[0]``, committed with
       the RTL patch, and the specification names the next-state change.
     - sign-off's ``equiv`` on the ECO (rehearsal)
   * - D4
     - The probe was not a procedure: no rule for repeats, no check of the
       ``ID`` value, no exact value for the refusal, and no rule for an APB
       reset. The proposed bench's probe failed on an answer that the new text
       called release 1.3.1.
     - serious
     - The probe is four numbered steps: ``ID`` until a normal completion
       with ``0x544741``, one read of ``VERDICT_ENABLE``, the three answers
       and what they mean, and a restart after an APB reset.
     - ``runts,release_probe`` (proposed)
   * - D5
     - The locked bench expects read data 0 with a refusal for reset in three
       places, which release 1.3.1 fails whenever a core reset meets an
       access, and no bench checked the new value.
     - serious
     - The proposal expects ``0x0000_0001`` on release 1.3.1 at each refusal
       for reset and 0 on the older releases, and lists the three lines as
       changed expectations.
     - ``resets`` and ``runts,release_probe`` (proposed)

The review also noted that "in core reset" should read "while the bridge
sees the core in reset", since refusals go on for two to three ``pclk``
cycles after the release (changed), and that the comment of the bridge race
check still said that the ECO leaves the bridge as it is (changed).

Release 1.3.1: revised testbench proposal
-----------------------------------------

The revised testbench proposal of release 1.3.1 (``proposed/eco2`` at commit
506fef6) was read against the interface description (the APB paragraph, the
global registers, Verdict registers of release 1.3.1 with the release probe,
and Requests that meet) and the specification (A reset of one domain alone,
Release 1.3.1: verdict registers in metal). The make target passed on the RTL
at 7.5 ns. Faults were then planted in copies of the release 1.3.1 RTL and the
twelve runs of ``plusargs.txt`` were run on each. Two faults passed all twelve
runs, a third passed the probe sweep at its ``VERDICT_ENABLE`` read, and the
make target passed with the probe run left out of the run list. The netlist
runs and other periods were not run. All four cases were mended in the
proposal (commit 8265f2f), each planted fault is now a bad case that the named
run rejects by its own error line, and the acknowledge-and-reset case below is
listed as not checked.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - No run has a write refused in the bridge's idle state, where the core
       is already seen in reset when the access phase starts. Every refused
       write of ``resets`` meets the reset in the wait state, and the writes
       that ``access_after_reset`` repeats are never refused. A bridge that
       returns read data 0 with a write refused in the idle state
       (``pwrite ? 0 : RESET_REFUSAL``) passed all twelve runs.
     - serious
     - Hold ``rst_n`` low for 4 ``pclk`` cycles, then write ``VERDICT_ENABLE``,
       ``TRIAL_CYCLES`` of port 0, unmapped 0x18 and ``ID`` and read 0x18, one
       access in each reset. Each must end in ``pslverr`` with read data
       ``0x0000_0001`` within 4 ``pclk`` cycles, setup included. A copy of
       this check passes release 1.3.1 and rejects the fault at all four
       writes.
     - ``runts,release_probe``, bad case 11 (``release probe refusal: write
       of 0014``)
   * - W2
     - The verdict-cycle sweep finds the verdict cycle from the verdict bit
       itself, so nothing ties it to the slice's verdict pulse or to
       ``IRQ_STATUS`` bit N, which must read 1 one ``clk`` cycle after
       ``VERDICT_STATUS`` bit 8+N at the last verdict of a search. A register
       block that sets the verdict bits one cycle late, with the enables
       applied after the delay, passed all twelve runs. The sweep found the
       verdict one drain cycle earlier (77 in place of 78), and a
       ``VERDICT_ENABLE`` write in the true verdict cycle then decides the
       verdict under the new enables.
     - serious
     - After the sweep, run two more searches of port 0, each held before its
       last trial (the model knows when lo and hi meet) and released at the
       sweep's edge with ``DRAIN_CYCLES`` at ``high[0] - 1`` and then
       ``high[0] - 2``. A read of ``IRQ_STATUS`` at the probe edge must give
       bit 0 as 0 in the first and 1 in the second.
     - ``hold,verdicts``, bad case 12 (``last verdict of a search at
       DRAIN_CYCLES 76``)
   * - W3
     - The probe sweep accepts 0 from a normal completion of the
       ``VERDICT_ENABLE`` read wherever the read ended after the reset fell.
       A normal completion means that the acknowledge reached ``pclk`` before
       the reset flag, and the read-data hold has no reset, so such a read
       must return 0x8900. A bridge whose read-data hold is cleared by the
       core reset gave 0 at cycles 12 and 13 of both lengths, and the sweep
       took it. The run failed only on the ``ID`` reads at cycles 4 and 5.
     - moderate
     - A normal completion must read 0x8900 where the read was issued before
       the reset fell and 0 where it was issued after the reset rose. One
       issued in between fails. With this check the probe run passes release
       1.3.1 and fails the fault at the ``VERDICT_ENABLE`` read in 4 points.
     - ``runts,release_probe``, bad case 13 (``VERDICT_ENABLE reads
       00000000, written 00008900``)
   * - W4
     - The make target checks the probe sweep only where a run named
       ``*release_probe*`` is in the run list, and checks the expected
       release 1.1 messages only for runs in that list. With the probe run
       left out of the list, ``make proposed-eco2-bench`` passed without
       running the sweep on either build. The sweep line is also accepted
       with any positive number of points.
     - moderate
     - The target fails unless exactly one run of the list holds
       ``release_probe``, every run named in
       ``PROPOSED_ECO2_RELEASE11_FAILS`` is in the list, and the sweep reports
       twice the span of its ``without a reset`` line, 30 points at 7.5 ns.
     - ``make proposed-eco2-bench``, seen to stop before any run on a list
       without the probe run, and on a sweep count edited to 16 cycles

Minor points:

* The case of an acknowledge and a reset flag that reach the bridge in the
  same ``pclk`` cycle cannot occur at zero delay, because the core reset
  clears the acknowledge and ``core_up`` together. A bridge that returns read
  data 0 there passed all twelve runs. Only the equivalence check of the ECO
  against the RTL covers that branch, and the proposal's list of unchecked
  cases should say so.
* An unmapped access or a write to a read-only location refused for a core
  reset returns ``0x0000_0001`` on release 1.3.1. The interface sentence that
  keeps read data 0 for these accesses should be limited to the core up.
* The 15-cycle resets give the probe the same outcomes as the 4-cycle ones
  and add only repeated refusals of ``ID`` at cycles 0 to 3.
* The four runs that fail on release 1.1 are judged there by their listed
  messages alone, so any other error in them is not seen. A bad case is
  rejected by any error line, not by the one in its Rejected by column.

Release 1.4: power plan
-----------------------

The power plan (specification, Release 1.4: power) was reviewed against the
requirements with the RTL patch that implements it, by a reviewer who had no
part in either. The reviewer checked every gate against the register that it
clocks for a cycle in which the register's next value differs while the enable
is low, and found none in two-valued logic. The cases worked through and found
clean were: the counters' write stages around a sweep and a clear, a counter
read in the cycle of an update to it, the update queue entries, back-to-back
frames of one stream, a transmit stall, runt, flagged and foreign frames, a core
reset in the middle of a trial, a trial restart in the shaper, an idle search
slice, the register block (a status set in the cycle of its clear, a write of
``VERDICT_ENABLE`` in the cycle of a verdict), the release probe, the verdict
unit, the trial log, the template loader, scan shift and the plan's power
arithmetic. The reviewer's own equivalence run on a unit was refused (the
checker takes a netlist as candidate), so those cases rest on reading the code.
The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A group gated on its own change has no reset. In a four-state netlist
       its register powers up X, the compare is X and the gate never passes a
       known edge, so the group stays X. After a reset the first trial's frames
       drive ``tx_tlast`` and ``tx_tkeep`` X, and the totals, the verdict and the
       trial log follow. Sign-off's netlist runs of the first build failed on it.
     - serious
     - Each such gate is also opened by a settling flag that is 1 during a
       reset and in the cycle after it (partition inputs, receive input
       register, the slices' counter input registers).
     - sign-off ``gatesim``, ``make lowpower-bench-netlists``
   * - P2
     - The slices' counter input registers gate on a 64-bit compare of the
       partition's output pins, which may arrive 4.8 ns into the cycle.
     - minor
     - Kept: the routed top meets the gate's setup with margin.
     - ``make lowpower-gate-enables``
   * - P3
     - Each slice's template bus gate compares the loader's bus, which comes
       through an adder, a compare and the loader's selection of a slice, and
       runs about 2 mm to the far slices. That breaks the plan's own rule.
     - minor
     - The gate is taken out and the bus registers stay clocked in every
       cycle. The first build with it missed setup at slice 0's gate by 8 ps.
     - final timing of the top, sign-off ``slack``
   * - P4
     - The receive input register compares the stream pins, against release
       1.3.1's rule that the pins see no logic before their flops. Its saving
       assumes that the MAC holds its data between frames.
     - note
     - The plan says that the compare stands beside the data path, the flops
       still take the pins directly, and states the assumption. The enable's
       slack is measured.
     - ``make lowpower-gate-enables``, bench ``test=paced,prbs``
   * - P5
     - The plan counted 29 gates where the patch adds 27 for the counters,
       and left the new gates' own clock pins out of the estimates (about
       1.4 mW for the chip).
     - note
     - Counts corrected to gate cells; the gates' clock pins are named as left
       out of the estimates and are in the measured figures.
     - sign-off ``power``, ``runs/power``
   * - P6
     - The top's estimate took 5.7 uW a flop, where the top's own breakdown
       gives 5.25 uW.
     - note
     - The top's own figure is used.
     - sign-off ``power`` of the top
