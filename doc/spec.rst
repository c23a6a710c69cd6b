Catskill-TGA specification
==========================

Catskill-TGA runs throughput and frame-loss trials on four Ethernet ports.
For each port and each programmed frame size it performs a binary search over
the offered rate. Each trial sends test frames to the MAC at the trial's rate,
checks the frames that return, and judges the trial against a loss threshold.
The chip is built on IHP SG13G2 at 133 MHz. A sky130 build of the same RTL is
kept as a synthesized reference at its original 83 MHz.

The design has two levels. The partition ``tga_port`` is hardened once and
placed four times (``u_port0`` at the west to ``u_port3`` at the east) along
the south edge of the top, ``tga_top``. Ports, registers and the order of
concurrent requests are given in the interface description. This document gives the function, the sizes and the
budgets.

Build parameters
----------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``STREAMS``
     - 10 (legal 8 to 32)
     - streams per port, set in ``rtl/tga_pkg.sv``
   * - ``KIT``
     - ``ihp`` (default) or ``sky130``
     - make variable, selects ``rtl/kit/<kit>/``

Only the wrappers under ``rtl/kit/<kit>/`` differ between kits. Every memory,
clock gate and kit cell is instantiated there.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 7.5 ns (6.666 ns in the 150 MHz grade)
     - 40 ns
     - all partition logic, the top's core logic
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB slave only, asynchronous to ``clk``

Setup uncertainty is 225 ps and hold uncertainty 50 ps in both modes, with 5%
on-chip variation early and late. In ``shift`` the tester drives both clocks in
phase at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain at the top. The partition receives the
synchronized core reset on its ``rst_n`` and re-times it through its own
two-flop synchronizer, so all four partitions leave reset on the same cycle.
With ``test_mode`` at 1 every reset synchronizer is bypassed and the reset pins
act directly.

The partition leaves reset two cycles after its ``rst_n`` pin rises, so the top
sends no request to it in those two cycles. ``rx_tready`` rises one cycle later.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 4 cycles of ``pclk`` (80 ns), which
is at least 11 cycles of ``clk``. The core reset must be seen by the bridge's
two-flop synchronizer in ``pclk`` (two edges plus one for the asynchronous
phase), and within that time it passes the two synchronizers of the core path
(four ``clk`` cycles). The APB reset must clear the bridge and its request
flop, which takes one ``pclk`` edge after the asynchronous assertion. Four
``pclk`` cycles cover both with one cycle of margin.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Core reset alone. Every search stops, the registers return to their reset
  values, ``txN_tvalid`` and ``rxN_tready`` are 0, and no frame is counted. A
  frame cut off by the reset is abandoned in mid-frame. The
  APB side stays up. While the bridge sees the core in reset, an access to any
  core address completes with ``pslverr`` after one wait state, without
  waiting for the core. After the release both
  counter arrays of every partition are swept to zero (256 cycles), and only
  then does ``port_idle`` rise.
* APB reset alone. An access in flight on the APB side is dropped. The core
  finishes the access that it already holds (a write still takes effect) and
  lowers its acknowledge once the request falls. The bridge starts no new
  request until it sees that acknowledge low, holding ``pready`` low meanwhile,
  so the first access after the reset completes normally with extra wait
  states. Searches, frames and counters in the core are not disturbed.

The outcome of an APB access that meets a core reset is decided in ``pclk``.
The access completes normally, with its read data, only if the synchronized
acknowledge reaches the bridge before the synchronized core-reset flag does.
Otherwise it completes with ``pslverr`` and read data 0 (``0x0000_0001`` in
release 1.3.1, reads and writes alike), and a write may or may not have taken
effect. An acknowledge and a reset flag that arrive in the same ``pclk`` cycle
give ``pslverr``. Until the bridge has seen the core leave reset,
two to three ``pclk`` cycles after the core's synchronizer releases, accesses
still complete with ``pslverr``. After an APB reset the bridge waits two
``pclk`` cycles for its synchronizers before it decides an access. The access
that an APB reset cut off is finished by the core, which then raises no
acknowledge, so it can never answer a later request. The core's read-data hold register has no reset, so data already
acknowledged survives a core reset. The acknowledge itself is reset.

Frame format
------------

A test frame is 60 to 1514 bytes (the MAC adds the FCS), which is 15 to 379
stream words. Byte k of the frame is carried in word k/4 at lane k mod 4, and
lane 0 is ``tdata[7:0]``. Multi-byte fields are in network order, most
significant byte first. ``tkeep`` is ``4'b1111`` on every word but the last,
whose lanes 0 up to ((B-1) mod 4) are kept. Lanes that are not kept carry zero.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Source
   * - 0 to 5
     - destination address
     - template word 0, bits 63:16
   * - 6 to 11
     - source address
     - port register ``SRC_ADDR``
   * - 12 to 15
     - VLAN tag (TPID and TCI)
     - template word 1, bits 63:32
   * - 16 to 17
     - EtherType
     - template word 0, bits 15:0
   * - 18 to 19
     - test signature ``0x7E57``
     - constant
   * - 20
     - port number (0 to 3)
     - loaded at trial start
   * - 21
     - stream number
     - frame's stream
   * - 22 to 23
     - zero
     -
   * - 24 to 27
     - sequence number
     - stream's next number
   * - 28 to end
     - PRBS-31 payload
     - see below

The payload starts at word 7. Payload word j (j = 0 for word 7) is the 32-bit
word P(j) of the stream's PRBS sequence, placed so that ``tdata`` equals P(j)
(P bit 31 on ``tdata[31]``), with lanes beyond the frame's end zeroed.

PRBS-31
~~~~~~~

The generator is x^31 + x^28 + 1 on a 31-bit state S. One step computes
b = S[30] xor S[27] and shifts S left by one with b entering S[0]. A payload
word is 32 steps, and its bit 31 is the first b produced, its bit 0 the last.
After a word, S equals the word's bits 30:0. Each frame starts afresh from

  S(0) = seed xor sequence[30:0], or 1 where that is zero,

where the seed is bits 30:0 of the stream's template word 1. The generator and
the checker both start every frame from this state, so one errored word in a
frame counts only its own bit errors, and a zeroed payload counts errors.

Example: seed ``0x0000_0001`` and sequence 0 give S(0) = 1 and
P(0) = ``0x0000_0001`` shifted through 32 steps, which the reference model
computes. The testbench's model is the reference for every payload value.

Streams and templates
---------------------

Each stream has two 64-bit template words, loaded at trial start from the top's
template store.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - destination address 47:16
     - destination address 15:0, EtherType
   * - 1
     - VLAN tag
     - bit 31 zero, PRBS seed (bits 30:0)

Word 0 thus holds the destination address in bits 63:16 and the EtherType in
bits 15:0. The source address is a per-port register, so two words cover every
stream at every legal ``STREAMS``: the store holds 4 ports x 32 streams x 2
words = 256 entries at ``STREAMS`` = 32.

Each partition also receives, at every trial start, its port number, its
source address and the trial's slot time (see Template load in the interface
description). These are loaded into the partition, not tied off, because the
same hardened netlist serves all four ports.

Transmit path
-------------

Calendar and shaper
~~~~~~~~~~~~~~~~~~~

The calendar is a 256-entry wheel. An entry holds an active bit (bit 15) and a
stream number (bits 4:0). Bits 14:5 are zero.

For a trial at rate r (1 to 256 active slots) with N streams in use, slot i is
active when floor((i+1)r/256) differs from floor(ir/256), and the k-th active
slot (k from 0, in slot order) carries stream k mod N. The offered rate is the
share of active slots, r/256.

The wheel advances by one slot every slot time, programmed for each frame size
in units of 1/16 clock cycle. For a trial at line rate the slot time is the
frame's time on the wire (frame, FCS, preamble and gap, (B + 24) x 8 bits at
2.5 Gb/s) in ``clk`` cycles, which are 7.5 ns, or 6.666 ns in the 150 MHz
grade. For the sustained workload it is the frame's word
count, so that a full calendar sends back to back. The wheel advances on its
own time whether or not ``txN_tready`` is high. An active slot queues a launch
of its stream. Up to four launches wait, counting the one that the generator
has already taken for the frame after the running one. While four wait the
wheel holds its place, so the offered load never exceeds what the port can
send. An entry that names a stream at or above ``STREAMS`` launches nothing. Slots are
read two ahead so that frames follow each other without a gap.

While ``trial_run`` is low no launch is made. A frame in progress always
completes, and waiting launches are dropped when ``trial_run`` falls. When ``trial_run`` rises, the wheel starts at slot 0 with the slot timer at zero.
With ``tx_tready`` high, the first word of the first frame is at the pins 8
cycles after the first cycle in which ``trial_run`` is high at the partition
pin.

A slot time is a whole number of sixteenths, so software rounds the line-rate
figure up to keep the offered rate at or below line rate. A 60-byte frame
takes 35.84 cycles at 7.5 ns (573.44 sixteenths, so 574) and 40.32 cycles at
6.666 ns (645.12 sixteenths, so 646). A slot time below 16 counts as
16.

Frame generator
~~~~~~~~~~~~~~~

The generator keeps each stream's two template words and its next sequence
number. Every stream's next sequence number is 0 when ``trial_run`` rises.
While a frame streams, the generator selects the state of the next frame's
stream. When the next frame is of the stream still being sent, it takes the
running frame's sequence number plus one instead of the bank's value, since
the bank is written only at the running frame's end. Sequence numbers are 32
bits and wrap.

The output register of a two-entry skid buffer drives ``tx_tdata``,
``tx_tkeep``, ``tx_tlast`` and ``tx_tvalid``. ``tx_tready`` reaches that
buffer directly from the pin. Data never changes while ``tx_tvalid`` is high
and ``tx_tready`` low.

Receive path
------------

The receive stream is registered once at the partition's edge.
``rx_tready`` comes from a register. It is 0 in core reset and, out of reset,
falls only for flow control (see Receive flow control below). The checker
finds the test tag, looks up the stream's sequence state, and classifies the
frame.

A frame is a test frame when it has at least one payload word (8 words), its
signature is ``0x7E57``, its port field equals the partition's port number and
its stream field is below ``STREAMS``.
Any other frame is foreign. A foreign frame counts only at receive counter 7
of stream 0, flagged or not, and changes no sequence state.

Sequence state
~~~~~~~~~~~~~~

Each stream holds an expected number E and a 32-bit history H, in which bit i
set means that frame E-1-i has been received. When ``trial_run`` rises every
stream has E = 0 and H all ones. For a test frame with sequence q, let
d = q - E (32 bits, signed):

.. list-table::
   :header-rows: 1

   * - Case
     - Class
     - Update at the frame's end
   * - d = 0
     - in order
     - E = q + 1, H = (H << 1) | 1
   * - 0 < d < 2^31
     - after a gap of d frames
     - E = q + 1, H = (H << (d + 1)) | 1 (1 where d >= 31)
   * - d < 0, k = E-1-q < 32, H[k] = 0
     - reordered
     - set H[k]
   * - d < 0, k < 32, H[k] = 1
     - duplicate
     - none
   * - d < 0, k >= 32
     - stale
     - none

The class is decided from the tag, but the state and every counter change only
at ``tlast``. A test frame with ``rx_tuser`` high at ``tlast`` is flagged: it
counts only as flagged and changes no sequence state, so that a damaged tag
cannot move E. Back-to-back frames of one stream see the previous frame's update
without delay. The state of a stream is written two cycles after the frame's
last word is registered, and the next frame of that stream reads it at its
word 5, at least five cycles later.

PRBS check
~~~~~~~~~~

For a test frame, the checker starts from S(0) of the stream's seed and the
frame's own sequence number and compares every payload word, the first one
included, counting bit errors in kept lanes. The count is added to the
stream's bit-error counter at the frame's end, for unflagged test frames of
any class.

Receive flow control
~~~~~~~~~~~~~~~~~~~~

The checker never loses a counter update of a frame that it has accepted,
whatever the frame lengths and however long counter reads hold up the update
queue. The result registers hold the up to three updates of one frame, which
leave one a cycle 4 to 6 cycles after its last word is registered, so the ends
of two frames that pass through them must be at least three cycles apart.

A frame of three words or more keeps that distance by itself. A frame of one or
two words, a runt, can end sooner, so it bypasses the result registers. A runt
is always foreign. Runts are summed, and the sum is added to receive counter 7
of stream 0 as one update in a cycle in which no update of a longer frame is
due and the queue has room.

``rx_tready`` is low in the cycle after one in which either of these holds:

* The receive update queue has fewer free entries than the updates owed plus
  four. A frame owes three updates in the four cycles from the one in which its
  last word is in the input register, and after that the updates of its result
  not yet issued. The four cover a frame that ends in the next cycle (three)
  and a runt sum (one).
* A runt sum waits while updates of a longer frame are due. This keeps the sum
  at three or below.

Without counter reads the queue holds at most one update, so a stream of
frames of eight words or more never sees ``rx_tready`` low, and neither does a
stream of runts. A runt that ends while a longer frame's updates are due holds
it low for a few cycles, and frames of three to seven words can see it low at
times. Counter reads that hold up the queue stop the stream at the latest once
five updates wait in it, and it resumes when the reads end. Assertions in the RTL check in
every simulation that no update meets a full queue, that a result never
overwrites updates still due, and that the runt sum never wraps. A proof of the
checker with the receive queue (``make proof``) holds these three, and that
every update leaves the queue in order and unchanged, for every input sequence.

Counters
--------

Each partition has a transmit and a receive array of 256 x 32 bits. Counter c
of stream s is at address 8s + c, so 32 streams fill the array. Counters wrap
modulo 2^32.

.. list-table::
   :header-rows: 1

   * - c
     - Transmit
     - Receive
   * - 0
     - frames sent
     - good frames (in order, after a gap or reordered, not flagged)
   * - 1
     - bytes sent
     - in order
   * - 2
     - zero
     - after a gap
   * - 3
     - zero
     - reordered
   * - 4
     - zero
     - duplicates
   * - 5
     - zero
     - flagged (``rx_tuser`` at ``tlast``)
   * - 6
     - zero
     - PRBS bit errors
   * - 7
     - zero
     - stale frames; at stream 0 also foreign frames

A frame is sent when its last word is accepted (``tx_tvalid``, ``tx_tready``
and ``tx_tlast`` high). Each counted event is one read-modify-write of one
entry: an unflagged test frame updates up to three receive entries (good,
class, bit errors when non-zero), a duplicate or stale frame one or two, and a
runt sum one for up to three runts.

The counter pipeline is the design's one loop. The read address is registered
into the SRAM (cycle 0). The SRAM output, about 5.3 ns after the clock at the
slow corner, is registered at the macro pins (cycle 1). That register takes the
SRAM word, or the sum for the same address that is still in the adder or in
the write registers, through a 2:1 mux whose select is itself a register, so
the late SRAM output passes one mux. The adder adds the increment and registers
the write on port B (cycle 2). The register, the adder and the forwarding mux
form a one-cycle loop, and the SRAM read never sits in it. Where the write
register holds the address being read, the read is not made and the written
value is forwarded.

Updates wait in a queue (4 entries for transmit, 8 for receive) and enter the
pipeline at one a cycle. A counter read from the top takes precedence over the
queue, so its latency is fixed, and it returns the value after every update
already issued to the pipeline. A receive update always finds room, because
the checker stops the receive stream before the queue could fill (see Receive
flow control). A transmit update that finds the queue full is lost, which only
a burst of more than about 30 back-to-back reads during minimum-size traffic
could cause. The top reads only after the drain, and an APB read takes many
``clk`` cycles, so neither comes near that.

Transmit counters of a frame are issued 1 and 2 cycles after its last word is
accepted, and receive counters 4 to 6 cycles after the last word is registered.
A runt sum is issued 1 cycle after the runt's last word is registered at the
earliest, and later while frame updates are due or the queue lacks room. The
bytes sent are counted from ``tx_tkeep`` of the accepted words.

Both arrays have no reset. After every core reset, and whenever the top
requests it at trial start, both are swept to zero through port B in 256
cycles, and ``port_idle`` stays low until the sweep ends. Updates that arrive
during a sweep are dropped.

``port_idle`` is high when no sweep runs, no frame is in progress on the
transmit stream, no launch waits and the last frame's transmit counter updates
have left the queue. Receive updates are left to the drain time.

Trials and the search
---------------------

The top has one search slice per port, a shared sequencer for the template
store and a shared verdict unit. The verdict unit holds the totals T and G,
the threshold product, the comparison and the divider of the loss fraction,
and serves one slice at a time. A search starts when software writes ``START`` in the port's
``CONTROL`` register.

#. The slice sets size index i = 0, lo = 0, hi = 256 and the rate r = 256.
#. Trial start. The slice writes the 256 calendar entries for r, one a cycle.
   Meanwhile the sequencer loads the port's templates and its port number,
   source address and slot time, and the partition sweeps its counters.
   ``trial_run`` rises when all three are done and ``port_idle`` is high.
#. ``trial_run`` stays high for ``TRIAL_CYCLES`` cycles.
#. The slice waits until ``port_idle`` is high and then ``DRAIN_CYCLES``
   more, for frames in the loop to return. It then asks for the verdict
   unit and waits until it holds it.
#. It reads transmit counter 0 and receive counter 0 of streams 0 to N-1 (one
   read returns both) and adds them into the port's totals T (sent) and G
   (good).
#. Verdict. The loss is L = T - G, or 0 where G exceeds T. The trial passes
   when L x 2^18 <= threshold x T, with the threshold an 18-bit fraction in
   units of 2^-18 (0 allows no loss).
#. Search step. A pass sets lo = r, a failure hi = r - 1. While lo < hi the
   next rate is r = (lo + hi + 1) / 2 (rounded down), and the next trial
   starts at once (step 2).
#. When lo = hi the size is done, with lo as its result (0 where even one
   slot failed). The next size starts at step 1's rates, or the search ends
   after ``SIZE_COUNT`` sizes and sets the port's done status and interrupt.

After every verdict the slice computes the loss fraction
min(floor(L x 2^18 / T), 2^18 - 1) (0 where T is 0) and appends a record to the
trial log. Records of different ports are appended in the order of their verdicts.
Verdicts of two ports never fall in one cycle, because they share one
verdict unit.

From release 1.1 every verdict also raises an interrupt bit of its port while
that bit is enabled, and a failing verdict a second one, so that software can follow a search and read
``LAST_SENT`` and ``LAST_GOOD`` of each trial before the port's next verdict
replaces them. The bits are set from the verdict pulse of the slice and the
comparison result of the verdict unit in the cycle after the verdict, and they
change nothing in the search, the trial log or the loss-decision budget.

With ``HOLD`` set in ``CONTROL``, the slice still writes the next calendar at
once after a verdict, but the template load, the counter sweep and
``trial_run`` wait until software writes ``RELEASE``. Software can read every counter in the meantime. The port's holding status
shows the wait, and its interrupt bit is set when the wait begins. ``HOLD`` is
sampled at each search step. It does not hold the first trial after ``START``,
nor the end of a search, which has no next trial. Clearing ``HOLD`` does not
release a waiting port.

Details of the trial sequence:

* A trial starts in the cycle in which the slice starts its calendar writes.
  ``STREAMS_USED``, ``TRIAL_CYCLES``, ``DRAIN_CYCLES`` and ``LOSS_THRESHOLD``
  are read then, and the frame bytes of ``SIZE_i`` one cycle later. The
  source address and slot time are read when the template load runs.
* ``TRIAL_CYCLES`` of 0 raises no ``trial_run``. The trial reads zero counts
  and passes.
* The slice ignores ``port_idle`` for the first 4 cycles after ``trial_run``
  falls and after its sweep request, the round trip to the partition.
* A trial in which no frame is sent has T = G = 0 and passes with loss 0.
* Several ports waiting for the template sequencer are served lowest port
  first. An APB access to the store that meets a load request in one cycle
  goes first.

Shared verdict unit
~~~~~~~~~~~~~~~~~~~

A slice asks for the verdict unit when its drain has ended and reads its
counters only once the unit is granted, one cycle after the request at the
earliest. It keeps the unit through the reads, the verdict and the divide,
until the trial log has taken its record. Slices that are waiting when the
unit is released, or that ask in the same cycle, are served lowest port
first. A slice that asks while the unit is free is granted in the next cycle,
so of two drains that end a cycle apart the earlier takes the unit, whatever
the port numbers. The wait falls before the counter reads, so it adds nothing
to the loss-decision budget, and ``RATE_LATENCY`` stays 9.

A hold lasts ``STREAMS_USED`` + 30 cycles from the grant to the next grant:
``STREAMS_USED`` + 8 cycles to the verdict, 19 for the divide and 3 until
the record is written and the unit passes on. Where an APB counter read of
the granted port is in flight, the reads start when it completes, at most 5
cycles later. A port therefore waits at most three holds, 3 x
(``STREAMS_USED`` + 35) cycles, between the end of its drain and its first
counter read (138 cycles with every port at ``STREAMS_USED`` = 11, 201 at
32). APB counter reads of a waiting port are served as during the drain. An
APB counter read of a port whose verdict unit has been granted waits until the
cycle after its verdict, at most ``STREAMS_USED`` + 9 cycles.

Loss-decision budget
~~~~~~~~~~~~~~~~~~~~

From the final counter read to the first calendar write at the new rate takes
at most 10 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Step
   * - 0
     - partition
     - last counter address into the SRAM
   * - 1
     - partition
     - SRAM data registered at the macro
   * - 2
     - top
     - data registered at the top's input
   * - 3
     - top
     - last stream added to the port's totals
   * - 4 to 5
     - top
     - threshold compare, two stages
   * - 6
     - top
     - binary search step, next rate registered
   * - 7
     - top
     - calendar write registered at the top's output
   * - 8
     - partition
     - calendar write registered at the partition's input
   * - 9
     - partition
     - first write at the calendar SRAM

That leaves one cycle against the bound of 10. A calendar entry of an
inactive slot is all zero. The top counts the edges from
the one that registers the final counter read at its output to the one that
registers the first calendar write there, and reports the count as
``RATE_LATENCY``. Both requests cross the same partition input register to
their SRAMs, so the count equals the one at the SRAMs (9 by design). An assertion in
the RTL holds the bound in every simulation. When the search ends no calendar
write follows, and ``RATE_LATENCY`` keeps its last value. The first trial after
``START`` follows no counter read and leaves it unchanged too.

The template load and the counter sweep run during the 256 calendar writes, so
they add nothing to the budget. Four ports loading at once need 4 x ``STREAMS``
x 2 reads of the shared store (128 at ``STREAMS`` = 16, 256 at 32), which fit
in the sweep only where ports start apart, so ``trial_run`` may rise some
cycles after the calendar is written.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Level
     - Size
     - IHP macro
     - sky130 reference
   * - calendar
     - partition
     - 256 x 16, single port
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - sky130_sram_1kbyte_1rw1r_32x256_8, low half
   * - transmit counters
     - partition
     - 256 x 32, two port
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - sky130_sram_1kbyte_1rw1r_32x256_8
   * - receive counters
     - partition
     - 256 x 32, two port
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - sky130_sram_1kbyte_1rw1r_32x256_8
   * - template store
     - top
     - 256 x 64, single port
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - two sky130_sram_1kbyte_1rw1r_32x256_8
   * - trial log
     - top
     - 256 x 32, single port
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - sky130_sram_1kbyte_1rw1r_32x256_8

Each memory sits behind a wrapper with a read latency of one cycle in both
kits: data addressed at one rising edge is valid before the next. The sky130
macros return read data after the falling edge, which meets that. The IHP
wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs off. A two-port
array is never read and written at one address in one cycle by the design,
because the counter pipeline forwards the sum in flight instead.

Clock gates and scan
--------------------

Clock gates stand behind a wrapper (``sg13g2_slgcp_1`` on IHP, ``sdlclkp`` on
sky130) whose test enable is ``scan_en``. They gate the per-stream template and
state banks in the partition and the register pages at the top.

Scan is full scan with four balanced chains in each partition and four in the
top's own logic. Chip chain k runs from ``scan_in[k]`` through top segment k
and then chain k of ``u_port0`` to ``u_port3`` to ``scan_out[k]``. A chain that
passes from ``pclk`` flops to ``clk`` flops does so through a lockup latch. In
the RTL the scan outputs of the partition are tied low and the top passes the
chain through the partitions, and scan is inserted by the flow.

Timing budgets
--------------

The core clock is 7.5 ns. With 225 ps of setup uncertainty and 5% derates,
a register-to-register path has about 6.9 ns of logic and wire at the slow
corner.

* Counter loop. The IHP two-port SRAM gives read data about 5.3 ns after the
  clock at the slow corner, so its output is registered at the macro pins and
  never feeds the adder directly. The loop (register, forwarding mux, 32-bit
  adder) holds about 2.5 ns of logic.
* Streams. The MACs take 3.0 ns of the cycle at the die pins. The top keeps at
  most 0.5 ns for its port buffers and the 25 um between die pin and partition
  pin, so the partition's stream budget is 3.5 ns in and out. ``tx_tready``
  has 7.5 - 3.5 - 0.225 = 3.8 ns from the partition pin to the skid buffer's
  output register.
* Trial interface. These pins have a register on both sides. The top keeps
  2.5 ns for its clock-to-output or setup (0.6 ns) and the wire and buffers
  across its band (up to 1.9 ns), which is the partition's budget of 2.5 ns in
  and out and leaves the partition 4.8 ns.
* APB. The host takes 10 ns of the 20 ns ``pclk`` cycle in each direction.
  Every path between ``pclk`` and ``clk`` goes through a two-flop synchronizer
  or is held stable by the four-phase handshake, and is bounded at 7.5 ns.
* Scan shift runs at 40 ns with 10 ns at the scan pins.

Floorplan
---------

Partition. The core area is the synthesized standard-cell area, with every
flop counted at its scan twin's area and the tie cells included, plus the
220,660 um2 of the three memories, over 0.52, at an aspect of 1.6. At
``STREAMS`` = 10 and the RTL freeze that is (336,012 + 220,660) / 0.52 =
1,070,524 um2, a core of 1,308.96 x 816.48 um and a die of 1,329.12 x
839.16 um (1,115,344 um2). This outline is frozen in the partition's floorplan
settings, because the top and its outline are built around it, and a later RTL
change must not move it. The floorplan check reports the starting utilization
that the frozen core gives (0.521 at the freeze) and fails outside 0.52 +- 0.06.
The die areas of both levels are also goals of sign-off: at most 1,116,000 um2
for the partition and 6,710,000 um2 for the top. The receive counter array fills the north-west corner. The
transmit counter array and the calendar sit below it across a 40 um channel
that carries the upper array's pins. All three face their pins south and stand
in R0 or MY, so their Metal4 supply pins run upright under the Metal5 straps.
The stream pins take the south edge in the MAC's pin order, transmit in the
west half and receive in the east half. The trial interface pins take the
north edge east of the memories. The transmit logic settles under the west
half and the receive logic under the east half.

Top. The four partitions stand in a row on the south edge with 20 um
channels, their south edges 25 um above the core edge. The rows below them
hold the port buffers, and each stream pin of the die lies directly below its
partition pin. A band 339 um tall above the partitions holds the top's own
logic. The north pin window at its centre carries ``clk``, ``pclk``, the
resets, APB and scan. The template store and the trial log stand on the north
edge west and east of that window, pins facing south. The rows under the
memories are 200 um tall, because the wires between the slices, the registers
and the partitions' north pins pass under them. A 30 um column at each end
carries the power straps that join the south rows to the band. The die is
5,457 x 1,229 um.

The band is about a quarter full, and its logic is placed without regions at
a target density of 0.95, so it gathers within about 2 mm of the pin window.
Each search slice has about 150 nets to its partition but about 650 to its
register page, the register read path and the verdict unit. The slices
therefore stand with the shared logic at the centre, and only their
partition-side registers lie out over their partitions.

Size. The top synthesizes to 14,751 cells, and its 3,573 flops are swapped
for their scan twins in place. Placement adds 418 port buffers, 459 tie
cells, 2 lockup latches, 4,108 repair buffers and 244 cells of rebuilt logic,
and removes 906 cells, which gives 19,076. Of the repair buffers, 1,188 are on
nets of over 64 loads, mostly the trees of ``scan_en`` and the core reset
(1,137), for which the fanout limit of 8 alone sets 942. Another 333 are on
nets to the partitions and 2,585 on the band's own nets. The clock tree adds
893 buffers, and hold repair and the repairs at global routing add 1,688, so
the routed top has 21,657 cells without fill and antenna diodes. With the
partition placed at 15,918 cells, the chip places at 4 x 15,918 + 19,076 =
82,748 cells (runs/band.rst, commit d99cd49), against the plan's estimates of
16,000 for a partition and 14,000 for the top, about 78,000 for the chip. The
top therefore needs about 19,000 placed cells. Of the 5,231 cells that
placement adds, 3,722 are repair buffers in the trees of ``scan_en`` and the
core reset and on the band's own nets. With the partition placed at a density
of 0.90 and ties shared over 45 um at both levels, the release build places
the partition at 15,556 cells and the top at 19,015, so the chip places at
81,239 cells, 4.2% above the plan (runs/release.rst, commit 0d593bd).

The sign-off limits hold a ceiling on cells at each level of twice the plan's
estimate (32,000 and 28,000), because synthesis settings alone move the count
by half. The ceiling is not the estimate, and a count between the two is not
a miss.

Power. The partition has Metal1 rails, Metal5 horizontal straps (over the
memories too) and TopMetal1 vertical straps, which are its supply pins. The
top has TopMetal1 straps over the band and the south rows, never over a
partition, and TopMetal2 horizontal straps over the whole die joined to the
partitions' TopMetal1. A TopMetal2 pair runs along the south rows. TopMetal2
lines are under 5 um wide or 5 um apart. The IR-drop limit of 3% per rail is
shared as 2.0% inside a partition and 1.0% at the top, because the drops add.

Clock. ``clk`` enters at the north pin window. Each partition builds its own
tree, and the top's tree balances its registers against the partitions'
insertion delay from their timing views. ``pclk`` clocks only the APB bridge.

Release 1.1: verdict interrupts by ECO
--------------------------------------

Release 1.1 adds the verdict interrupts of ``IRQ_STATUS`` bits 15:8 as an ECO
on the routed release 1.0 top. The RTL, testbench and scripts of release 1.0
stay as they are, and ``make`` still builds the 1.0 database of both levels.
The RTL, model, testbench and shift-mode constraint changes are patches in
``eco/``, which ``make eco-source`` applies to a copy. The partition does not
change.

The change adds 16 flops (``irq_status`` and ``irq_enable`` bits 15:8) and
changes the next state of 9 (``irq`` and the bridge's ``rdata_hold`` bits
15:8). Their cones are taken from the synthesis of the patched RTL and cut
wherever a net is proved equal to one that the released top already has, which
leaves 283 gates to copy. The ECO stage puts them into the routed top beside
the register block, removes the gates that fed only the replaced cones, joins
the new flops to existing clock leaves, reset nets and scan enable nets with
room, and stitches them into the chain behind ``irq_status`` bit 0. Two repair
rounds then touch only the change's own cells and nets: one on global routes
in both modes, and one on extracted wires at the slow corner.

The release's shift-mode hold repair had put four delay cells ahead of the
first stage of the request synchronizer, 2.2 ns at the slow corner. In
shift that flop loads its scan input, so its D input carries nothing, and the
cells only delayed each APB request into ``clk`` in functional use. The ECO
removes them, and its shift constraints leave the hold check of that one input
out, while the path stays bounded for setup.

Targets of the ECO. The frozen figures of the ECO's sign-off are held to
goals that follow from the size of the change, 299 logic cells. Cones that run
across the band took about 1.5 repair buffers per logic cell in the release,
which gives about 750 added cells, and the goal is at most 800. No released
cell may move. Each added cell brings about three nets, and the released nets
that the cones read or that lose a removed gate are routed again too, about
2,000 in all, and the goal is at most 2,500.

Release 1.2: 150 MHz grade
--------------------------

Release 1.2 is a faster grade of release 1.1. It has the release 1.1
function, verdict interrupts included, with ``clk`` at 150 MHz (6.666 ns) at
the slow corner. The other targets stay as they are: 225 ps and 50 ps of
uncertainty, 5% derates, ``pclk`` at 50 MHz, scan shift at 25 MHz, 3.0 ns at
the stream pins and 10 ns at the APB pins, the IR-drop shares, the routing
layers, the cell ceilings and the outlines. The grade is a drop-in for the
chip. Both levels keep the release outlines and every pin in its place, and
the four partitions stand in the same row.

The grade is selected by the build variable ``GRADE``, as the kit is by
``KIT``. The release builds are ``GRADE=133``. ``GRADE=150`` builds both levels
in full, not as an ECO, from a copy of the tree in ``build/grade150/src`` with
the release 1.1 patches of ``eco/`` and the grade's own patches of
``grade/150/`` applied, so the released netlists do not change. The grade's
patches set the period and the crossing bounds to 6.666 ns. Its flow settings
follow the release's in ``flow/<level>/grade150.tcl``.

Timing plan
~~~~~~~~~~~

The plan starts from the release 1.0 levels and the release 1.1 top as routed,
timed on extracted wires at 7.5 ns and again with the period alone cut to
6.666 ns (runs/grade_census.rst, from the build of commit 533f4e1). A path
loses 0.834 ns, so every endpoint with less slack than that at 7.5 ns fails the
grade as built.

Memory reads. The kit's Liberty gives the two-port 256 x 32 array about
5.28 ns from clock to read data at the slow corner, 5.55 ns with the 5%
derate. At 6.666 ns, less 0.225 ns of uncertainty and a scan flop's setup
(0.33 to 0.47 ns at the slow corner), about 0.45 ns remains for the wire and
logic between a macro pin and the register that takes it, where the release
had 1.3 ns. The single-port arrays are about 0.2 ns faster.

.. list-table::
   :header-rows: 1

   * - Memory read
     - Level
     - Slack at 7.5 ns
     - Logic and wire
     - Slack at 6.666 ns by scaling
   * - receive counters, port A
     - partition
     - +0.810
     - 0.603
     - -0.024
   * - transmit counters, port A
     - partition
     - +0.932
     - 0.451
     - +0.098
   * - calendar
     - partition
     - +1.451
     - 0.217
     - +0.617
   * - template store
     - top
     - +1.314
     - 0.132
     - +0.480
   * - trial log
     - top
     - +1.148
     - 0.110
     - +0.314

The counter arrays' port B and most calendar bits are not read. The counter
reads pass the forwarding mux into ``s2_base`` and into the counter block's
read register ``rd_data``, which leaves no room for the hold buffers that the
release put on their shared segments. In the top both memories are clocked 0.2 to 0.3 ns after
the registers that take their data. The partition's three memories are
therefore clocked ahead of its tree in the grade (see Clock trees below), and
the top's memories stay on the top's tree, where their reads keep 0.3 ns.

Partition ports. The streams keep the top's 3.0 ns plus the 0.5 ns of the
top's port buffers, 3.5 ns at the partition pin, because the MAC's own delay
does not shrink with our period. ``tx_tready`` then has 6.666 - 3.5 - 0.225 =
2.94 ns from the pin to the skid buffer's output register (3.8 ns in the
release), and at the die pin the top has 3.44 ns inside. The registered trial
interface keeps its 2.5 ns on both sides. The top spends it on clock to output
or setup (0.6 ns) and the wire across the band (up to 1.9 ns), which does not
change with the period, and the partition is left 6.666 - 2.5 - 0.225 =
3.94 ns (4.8 ns in the release).

Top. The CSR read path from ``u_csr.sel_index`` to ``u_bridge.rdata_hold``
had +0.608 ns in the release top and +0.456 ns in the release 1.1 top by the
flow's own timing, -0.226 and -0.378 ns at 6.666 ns. 2.4 ns of its 5.7 ns of
cells lie in five single-drive cells that drive 50 to 150 fF, and its wires
add under 0.1 ns, so the path is set by cell sizes and not by distance. It is
closed by sizing on extracted wires.

Crossings. The reset release and the paths between ``pclk`` and ``clk`` stay
bounded at one core period, now 6.666 ns. The worst of them had 1.81 ns to
spare at 7.5 ns, so none falls below zero.

Clock trees. The tree builder's skew bound stays at 0.15 ns, 2.3% of the
period, but that bounds each tree's own leaves only. A partition's insertion
delay is 1.15 to 1.30 ns at the slow corner without derates (up to 1.45 ns
with them). The release 1.1 top clocks its registers between 1.66 and 2.31 ns,
because its gated branches and its balance against the partitions' timing
views spread them, and two of its paths fail at 6.666 ns on that spread
alone. The grade's top is therefore repaired with the propagated tree at
6.666 ns, and no skew is assumed in its budgets.
The partition's memories are taken off the tree before it is built and each
gets one buffer on the trunk, placed south of its clock pins. That clocks them
about 1 ns ahead of the registers that take their read data. The cost falls on
the paths into the memories. Their address and data come from registers with
over 2 ns to spare, and the tightest input, the receive counters' read enable
``A_MEN``, had 1.63 ns at 6.666 ns, about 0.6 ns after the advance. The hold of
those inputs gains the same amount. At the fast corner the arrays give read data 1.87 ns after their
clock, so the read paths keep their hold.

Power and IR drop. Dynamic power grows with the clock, so the grade draws at
least 12.5% more than the release on the same workload, about 17 mW in a
partition (15.2 mW at 133 MHz) and 80 mW in the top (70.8 mW), and more where
the netlist rebuilt at 6.666 ns has more or larger cells. Static IR drop grows
in proportion, from 0.039% to about 0.044% inside a partition and from 0.428%
to about 0.48% at the top, which leaves room against the shares of 2.0% and
1.0%. Both are measured on the grade's sign-off run.

Endpoints below 0.834 ns. The census counts every endpoint by the start of its
worst path. The review of the plan added a path that the census did not list
by its own cause: the template loader's port registers reach slice 3 across
the band through four buffers (1.98 ns), -0.01 ns at 6.666 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Cause
     - Endpoints
     - Worst at 7.5 ns
   * - partition
     - receive counter read into ``s2_base``
     - 3
     - +0.810
   * - partition
     - receive checker's sequence distance (``seq`` to ``distance``)
     - 4
     - +0.730
   * - release top
     - CSR read path into ``rdata_hold``
     - 1
     - +0.608
   * - release top
     - verdict unit's totals (``verdict_owner`` to ``total_sent``)
     - 1
     - +0.805
   * - release 1.1 top
     - CSR read path into ``rdata_hold``
     - 12
     - +0.323
   * - release 1.1 top
     - search slice's frame-size code
     - 6
     - +0.787

No input, output, crossing or bounded path falls below 0.834 ns. The partition
has 8,548 timed endpoints in that census and each top about 11,100.

Closure plan. The grade is closed in the layout first, and the RTL changes
only where a report shows that a path cannot close there. The memory clocks
come first. The rest of the partition's misses and the top's read path are
arithmetic and register selects behind weak cells, which sizing on extracted
wires mends, so the grade adds one stage behind detailed routing that repairs
setup on the extracted layout at the slow corner and routes the changed nets
again. An RTL change, if one is needed, must stay off the counter read and the
loss-decision chain, where a stage would use the spare cycle and break the
one-cycle counter loop. With no RTL change the loss-decision budget stays at
9 cycles.

Closure
~~~~~~~

Both levels closed in the layout, and no RTL changed (runs/grade.rst). The
partition's memories are clocked 0.45 to 0.47 ns after its ``clk`` pin at the
slow corner, against up to 1.73 ns at its registers, so every memory read gains
about 1 ns, and the hold buffers of the tree stage fell from 747 to 539. The
repair on extracted wires resizes what the estimate missed, one cell on the CSR
read path of the first grade build. Every signal pin of a grade level is placed
where the routed release level has it, read from the release DEF, so the grade
keeps the release's pins and their order. The loss-decision budget stays at 9
cycles.

The locked release 1.1 testbench programs its line-rate run with the slot
time of 7.5 ns cycles (574 sixteenths for 60-byte frames, see Calendar and
shaper). At 6.666 ns that slot offers 112% of line rate, so that run's search
ends below the rate that the bench predicts, and the run fails on the grade. The
other eleven runs pass. The miss is listed in signoff/pending.

Measured on the sign-off run, the grade partition draws 16.5 mW on the workload
(+9.0% on 133 MHz) and the top with its partitions 78.5 mW (+10.8%), with
static drops of 0.047% and 0.523%. Power rose less than the clock because the
partition's clock network, with the memories off it, draws about as much as
before (runs/grade.rst).

The bench's ``pclk`` keeps 0.625 ns from every ``clk`` edge at 7.5 ns, but at
6.666 ns its edges drift through those of ``clk``. Where an edge of one falls
within a cell delay of the other, a synchronizer of the routed top takes a
request or an acknowledge one cycle later than the zero-delay reference, so the
trace comparison with extracted delays does not hold on the grade. Both
outcomes are legal for the crossing, and the interface fixes no number of
wait states.

Release 1.2.1: the grade made ready to sign off
-----------------------------------------------

Release 1.2 closes the grade in the layout, but sign-off leaves both grade
configurations open on three items that are not faults of the grade's design.
Release 1.2.1 removes their causes without changing the grade's function or
any netlist of releases 1.0 to 1.2, and signs the grade off. The lock holds
the testbench described below.

Testbench stimulus from the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench takes the core period from ``+period_ns``, but three of its
values were written for 7.5 ns cycles. The testbench of release 1.2.1 derives
each from the period, so that the twelve runs still take only the period:

- The line-rate slot time follows the rule of Calendar and shaper, 574
  sixteenths at 7.5 ns and 646 at 6.666 ns for 60-byte frames, and the
  line-rate trial stays one turn of the wheel and six slots long.
- The MAC model is paced exactly at 2.5 Gb/s, with its credit counted in
  picoseconds of line time (3.2 ns a byte) and the clock period added at each
  edge. At 7.5 ns this is the old credit times 100.
- ``pclk`` is the multiple n/m of the clock period that lies within 0.1% of
  20 ns with the smallest m, and its first edge is a quarter of the clock
  period over m, plus half a ``pclk`` period. Its edges then repeat in m
  phases midway between ``clk`` edges, at least T/(4m) from every ``clk``
  edge through any run. That is 0.625 ns at 7.5 ns (m = 3, the release
  ``pclk`` exactly) and 1.666 ns at 6.666 ns (m = 1, 19.998 ns). The bench
  measures the distance at every edge and fails below it.

At 7.5 ns this testbench drives exactly the release stimulus. No check,
prediction or tolerance changed. The release 1.1 testbench patch is rebased on
it, and the trace bench with extracted delays takes its ``pclk``
(runs/proposed_bench.rst). The testbench-period check keeps three faults that
it must reject at 6.666 ns: the 7.5 ns slot time, a wheel three cycles fast a
slot, and the ``pclk`` rule at 8.0 ns.

Assertions before the first reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL's five assertions judge state that a reset sets. Each now waits until
its domain's synchronized reset has been low once, in a region that synthesis
skips, so a random start state before the first reset is not judged. The
synthesized netlists of every build are unchanged (runs/assert_guard.rst).

Grade build settings
~~~~~~~~~~~~~~~~~~~~

The grade's flow times every memory with the PDK's Liberty, as sign-off does,
in place of the platform copy of the template store whose read data limit
reads as zero (``GRADE_MEMORY_VIEWS=kit``). The top's setup repair on
extracted wires works to a 0.30 ns margin in place of 0.05 ns
(``GRADE_ROUTE_REPAIR_MARGIN=0.30``), so that it sizes small cells that the
estimates before routing leave on the CSR read path. Both are the grade's own
settings from release 1.2.1, and release 1.2 is rebuilt with them set back to
the platform views and 0.05 ns. A 0.40 ns margin was judged and not taken
(runs/grade_ready.rst).

Release 1.3: spare cells
------------------------

Release 1.3 is the release 1.1 function at 133 MHz, built again from synthesis
with spare cells in the base layers of both levels, so that the next fix can be
made in metal. It is a drop-in for release 1.1 with the same ports, pins, pin
order and outlines. Releases 1.0 to 1.2.1 are built as before.

Spare clusters
~~~~~~~~~~~~~~

Spares come in clusters of one mix, placed together, so that a change finds
every kind of gate within a short wire of where it is needed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Reason
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - 43.5
     - Any decode or enable change reduces to these, and drive 2 carries a
       net across the cluster's reach.
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 3, 1
     - 32.7
     - Polarity, which a change mapped to this small set of gates needs most
       often, and a stronger driver for a net with several loads.
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - 23.6
     - To drive a new net that runs further than the cluster, or to split
       a load off a released net.
   * - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``
     - 2 each
     - 47.2
     - AND-OR and OR-AND terms in one stage, which a register's next state
       is made of. The library has ``o21ai`` in drive 1 only.
   * - ``sg13g2_mux2_2``
     - 1
     - 20.0
     - A register's write or read select.
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
     - Compare, parity and count changes. The library has it in drive 1
       only.
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.5
     - The type that the design's registers are after the scan swap, with
       its asynchronous reset.
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5, 1
     - 43.5
     - The cluster's own constants (below).

A cluster is 17 spare cells and 6 tie cells, 288.5 um2. A change may take an
inverter or buffer of drive 4 where its gate has drive 2, since both have the
same function.

Share and spread
~~~~~~~~~~~~~~~~

Spares take about 2% of each level's cell area of release 1.1: 26 clusters in
the partition (7,501 um2, 1.97% of 380,755 um2) and 28 in the top (8,078 um2,
1.97% of 411,005 um2). The chip then carries 132 clusters, 3,036 cells more
than release 1.1.

About half the top's clusters, and three quarters of the partition's, are
spread evenly over the logic. The rest sit where a change is likeliest:

.. list-table::
   :header-rows: 1

   * - Level
     - Spread evenly
     - Placed at
   * - ``tga_port``
     - 19
     - the counter update (registers of ``u_tx_counters`` and
       ``u_rx_counters``), 7
   * - ``tga_top``
     - 14
     - the CSR decode and global registers (``u_csr`` registers ``offset``,
       ``sel_*``, ``decode_error``, ``state`` and ``irq_*``), 8; the bridge
       (``u_bridge``), 3; the trial controller's verdict logic
       (``u_trial_ctrl`` registers ``verdict_*``, ``product_*`` and
       ``threshold*``), 3

Register changes are the most common fix after first silicon, and most of
them pass through the register block's decode and read data, so the CSR
decode gets the most. The change that release 1.3.1 makes there mapped, in
its first form, to 157 of these gates, 53 of them inverters and 30
``o21ai``, about half of the top's inverters and ``o21ai`` cells; the patch
as built uses 163, three of them in the bridge (runs/spares.rst).

Evenly means by the placed logic rather than by the outline, since macros and
partitions hold most of both cores. The cells of the level after global
placement are split in two halves of equal count across their longer extent,
and the halves again, in proportion to the clusters each must take, until
each part takes one cluster, which goes to the cell nearest the centre of its
part. A group's clusters are placed the same way over the group's registers.
The rule follows the logic wherever global placement puts it, so the list
needs no coordinates.

Ties and outputs
~~~~~~~~~~~~~~~~

Every input of a spare but the flop's clock is tied to a tie cell of its own
cluster, and each tie cell drives at most 8 inputs, the library's fanout
limit. The reset input of
the flop goes to the ``tiehi`` cell, and every other input to one of the five
``tielo`` cells. A metal change that uses a spare cuts the tie connection of
each input it needs, and the tie cell stays. Outputs are left open, so an
unused spare loads no net and switches never.

Flops, clock tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is clocked from the start, on the level's core clock, or on
``pclk`` in the bridge's clusters, and the tree builder balances it with the
flops around it. A flop that a later change uses is then clocked at the skew
of its neighbours without a change to the tree, which a metal change could
not rebalance. The cost is the clock pin's power on 132 flops, under 1% of the
chip's flops. The spare flops are not on the scan chains: an unused one holds
a constant, which scan could not test either, and a change that uses one can
stitch it through its ``SCD`` and ``SCE`` pins in metal.

Protection in the flow
~~~~~~~~~~~~~~~~~~~~~~

The clusters go in as a stage of their own after global placement, from the
level's committed list. Every spare and tie cell of a cluster, and every tie
net, is marked don't-touch, so repair neither resizes, buffers nor removes
them, and no repair uses a spare for its own work, since a spare's output
drives nothing. Detailed placement legalizes the clusters with the rest, so
they move by a few sites at most. The clock tree sees only the flops' clock
pins. The stage writes a report of every spare with its cluster, type and
place, and the project's check counts the spares of the routed level against
the list and fails on a missing spare or on a spare whose output is connected
or whose input is off its cluster's ties.

Release 1.3.1: verdict registers in metal
-----------------------------------------

Release 1.3.1 removes review case E2. Software for release 1.0 sees
``IRQ_STATUS`` and ``IRQ_ENABLE`` as release 1.0 did, whatever it writes to
bits 31:8, and the verdict interrupts of release 1.1 move to ``VERDICT_STATUS``
and ``VERDICT_ENABLE`` at ``0x10`` and ``0x14``, at the same bit positions
(interface description, Verdict registers of release 1.3.1). Software tells
the releases apart by reading ``VERDICT_ENABLE``, which older releases answer
with ``pslverr`` and read data 0. Release 1.3.1 answers an access that it refuses
for a core reset with read data ``0x0000_0001``, so no core reset can make it
answer that read as an older release does, where the processor's path returns
the read data of an error response to software. Release 1.3.1 is a drop-in for
software of release 1.0 that tests ``pslverr``, but not for verdict-interrupt
software of releases 1.1 to 1.3, which must move to the new offsets.

The change is a patch of the release 1.1 RTL in ``eco2/``, applied after the
patches of ``eco/``. The sixteen flops of the verdict bits stay as they are.
The register block's decode changes: the global page answers ``0x00`` to
``0x17``, the two status registers clear their own halves from their own
offsets, the two enable registers load their own halves, and the read data
selects on three offset bits in place of two. In the bridge, the two branches
that refuse an access for a core reset load ``prdata`` with ``0x0000_0001`` in
place of 0. Only the next-state logic of ``prdata[0]`` changes: it loads 1
where the bridge sees the core in reset (``core_up_sync`` low) and it waits
for the core or its ``access_phase`` is true, from flops of ``pclk`` that are
already there, so the synchronizers and the reset of the ``pclk`` domain do
not change. The partition does not change.

The change is made on the routed release 1.3 top with its spare cells and new
wiring only. No cell is added, moved or removed, and fill stays where it is.
Each new gate of the patch's synthesis maps to the nearest free spare of its
type, and the tie connections of the inputs it uses are cut. The wiring
changes on Metal1 to Metal3 alone, so that Via3 and every mask above it stay
those of release 1.3: a metal change then costs five masks. The nets that the
change touches are routed on those layers; the router may also move released
wiring on those layers near the change to make way, and nothing above them.
Routing only the touched nets, with every other wire held, did not close
(runs/spares.rst).

Release 1.4: power
------------------

Release 1.4 is the function of release 1.3.1 with less power on the workload, a
drop-in for release 1.3 and 1.3.1 at both levels. The goal is at most 13.70 mW for
the partition and 64.40 mW for the top with its four partitions, 10% below
release 1.3's partition (15.23 mW) and release 1.3.1's top (71.59 mW) on the
same workload at the typical corner. Nothing that a port or a register of the
map shows changes, nor the cycle in which it changes, nor the release probe's
answers, so software sees release 1.3.1.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The workload runs trials for about 8% of its time, and the rest is idle. At
that activity almost all the power is the clock pins of flip-flops that are
clocked in every cycle, and the clock tree that drives them. The tables of
``runs/power`` give the breakdown by unit, cell class, clock gate and
register group.

.. list-table::
   :header-rows: 1

   * - mW
     - partition (release 1.3)
     - top's own cells (release 1.3.1)
   * - flip-flops clocked from the tree (count)
     - 10.03 (1,767)
     - 5.38 (1,024)
   * - flip-flops behind a clock gate (count)
     - 0.08 (2,230)
     - 0.52 (2,594)
   * - clock tree and gates
     - 4.48
     - 4.21
   * - memories
     - 0.55
     - 0.24
   * - all other cells
     - 0.09
     - 0.31
   * - total
     - 15.23
     - 10.66

A flop clocked in every cycle costs about 5.7 uW, one behind a gate that is
open in under 1% of the cycles under 0.1 uW. The 60 gates of the partition and
101 of the top (template and state banks, register pages) are open in under
1% of the cycles, apart from the run gates of the search slices. The counter
arrays, the receive checker, the frame generator with its skid buffer and the
shaper in the partition, and the search slices at the top, hold the flops that
are still clocked in every cycle.

Measures
~~~~~~~~

Each measure is weighed against the breakdown. The estimates count 5.7 uW for
each flop of the partition that goes behind a gate (5.25 uW at the top, from
its own breakdown), scaled by the share of cycles in which the gate is open on
the workload, and the leaf clock buffers that follow them. The new gates' own
clock pins (about 2 uW each) are left out of the estimates and are in the
measured figures.

.. list-table::
   :header-rows: 1
   :widths: 26 10 34 30

   * - Measure
     - Estimate
     - Cost
     - Check
   * - Clock gates on the counter arrays, template bank and partition input
       registers (745 flops)
     - 4.0 mW a partition
     - 27 gate cells, two flags; the first pipeline stage of each array stays
       clocked, since compare trees there crowd the memory's pins
     - equivalence with release 1.3.1, bench, trace
   * - Clock gates in the receive checker (449 flops)
     - 2.4 mW a partition
     - 12 gate cells, two flags that mark a load of the stage before and a
       settling flag
     - the same
   * - Clock gates in the frame generator, skid buffer and shaper (439 flops)
     - 2.35 mW a partition
     - 14 gate cells and one flag
     - the same
   * - Clock tree behind the new gates
     - about 2.5 mW a partition
     - deeper gated trees, so more hold repair
     - sign-off timing and power
   * - Clock gates in the search slices, controller, loader, trial log and
       register block (572 flops)
     - 3.0 mW at the top
     - 24 gate cells, one flag (``threshold_loaded``) and a settling flag in
       each slice; the slices' template bus stays clocked, since the bus comes
       through the loader's selection of a slice, and so do the register
       block's decode registers, which launch the read data path
     - the same, and the release probe sweep
   * - Memory clock and enables held while idle
     - under 0.5 mW a partition
     - a gate on each memory clock, which the memories' early clock and
       0.9 ns of input hold make hard to time
     - not taken
   * - Copies of the template bank's enable register for its repair buffers
     - under 0.05 mW
     - none
     - not taken, the buffers toggle only on writes
   * - Wide multiplexers held still, smaller cells
     - under 0.1 mW
     - none
     - not taken, all other logic is 0.09 mW
   * - Sum of the measures taken
     - 11.2 mW a partition, 4.2 mW of the top's own (with its tree), 49 mW in
       all
     -
     - goal 1.53 mW a partition and 7.19 mW in all

Gating rules
~~~~~~~~~~~~

Every gate stands behind the wrapper with ``scan_en`` as its test enable, so
that every flop shifts in both test modes. Its enable is true in every cycle
in which the group's next value can differ from its present one, so each
register holds the value of release 1.3.1 at every edge from the reset on.
The enable is one of three kinds:

- the group's own load condition, where the code already has one;
- a condition of its cause, such as a stage that loaded in the cycle before,
  held in a flag that resets to 1 so that the group loads during reset as it
  did;
- the change itself (the group's input differs from what it holds), only
  where the input comes from a register or a pin through at most a
  multiplexer, never behind a memory, an adder or a wide compare.

A group gated on its own change has no reset, and a gate whose enable compares
with an unknown register never opens, so such a group would stay unknown in a
four-state netlist. Each of them is also opened by a settling flag that is 1
during a reset and in the cycle after it, so that the group loads there as a
register clocked in every cycle does. The receive checker's input register
compares the stream pins beside its data path, and the flops still take the
pins with no logic before them. Its saving assumes that the MAC holds its data
between frames, as the testbench's does.

A gate over registers with an asynchronous reset is also open while that reset
is asserted. A two-state simulation that starts with the reset already low
sees no reset edge, so such a register takes its reset only at a clock edge
that its gate passes. The gate is then open when the reset ends, so each such
group keeps its own load condition in its register's code, and opening its gate
changes no value.

The crossings of the top (the bridge's request, access, read data and error
registers), the synchronizers and the reset synchronizers keep their clocks.
The gates' enables are timed by the gate's setup check, at least a clock tree
depth ahead of the flops. The register block's decode registers and the
template bus registers stay on the free clock: behind a gate they would start
the top's longest paths a gate's tree later.

Template store controls
~~~~~~~~~~~~~~~~~~~~~~~

The template store keeps its content through a core reset. Its enable, write
and address registers clear at a ``clk`` edge, and so do the loader's state and
done flag and the register block's template request, from which a write
starts. A core reset that meets a write leaves the macro's controls steady
through the edge at which it samples them, so the write completes or is
dropped, and no other entry or half changes. The address is taken from the
access ahead of the reset, and nothing that selects it moves at once, so a
reset that arrives at the edge where a write is taken can also only keep or
drop that write. Releases 1.0 to 1.3.1 clear these registers as the reset
asserts, bit by bit, and a reset inside the macro's setup window can write the
word into another entry or half.

Build
~~~~~

The power changes are a patch of their own (``lowpower/rtl.patch``), applied
after those of ``eco/`` and ``eco2/``. Release 1.4 is built in full at both
levels on the flow of release 1.3, with its spare clusters, four scan chains
a level and release 1.3's routed DEFs for outline, pins and pin order. Behind
detailed routing each level's hold is repaired once more at the fast corner on
extracted wires, since the incremental route behind the repair on estimated
wires moves wiring of the gated trees. At the top the same stage reads the
shift constraints, where ``rst_n`` reaches the core reset synchronizer's clear
pins, and moves the synchronizer's clock pins up the clock tree, a buffer level
at a time, until its removal check has 0.3 ns of slack. The chip's flat timing
counts the reset pins' budget from the mean clock arrival over the partitions'
flops too, which fell about 0.2 ns short of the top's own budget on an earlier
build. Delay on ``rst_n`` would mend the check but also delay the reset's
assertion, which reaches the last port about 0.3 ns ahead of the second clock
edge at the slow corner.
