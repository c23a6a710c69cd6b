Catskill-TGA interface
======================

This is what is seen at the ports and registers of ``tga_top`` and at the
pins of the partition ``tga_port``. The function behind it is in the
specification (``doc/spec.rst``).

Top ports
---------

N is the port number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     -
     -
     - core clock, 7.5 ns (6.666 ns in the 150 MHz grade)
   * - ``pclk``
     - in
     -
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     -
     - core reset, active low
   * - ``presetn``
     - in
     - async
     -
     - APB reset, active low
   * - ``txN_tdata[31:0]``, ``txN_tkeep[3:0]``, ``txN_tlast``, ``txN_tvalid``
     - out
     - ``clk``
     - 3.0 ns
     - transmit stream to MAC N
   * - ``txN_tready``
     - in
     - ``clk``
     - 3.0 ns
     - MAC N accepts a word
   * - ``rxN_tdata[31:0]``, ``rxN_tkeep[3:0]``, ``rxN_tlast``, ``rxN_tuser``, ``rxN_tvalid``
     - in
     - ``clk``
     - 3.0 ns
     - receive stream from MAC N, ``tuser`` flags a bad frame with ``tlast``
   * - ``rxN_tready``
     - out
     - ``clk``
     - 3.0 ns
     - the engine accepts a word
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[15:0]``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - 10 ns
     - APB request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - 10 ns
     - APB response
   * - ``irq``
     - out
     - ``pclk``
     - 10 ns
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - static
     -
     - scan shift enable, test mode
   * - ``scan_in[3:0]``
     - in
     - shift
     - 10 ns
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - shift
     - 10 ns
     - scan chain outputs

The streams follow AXI4-Stream. A word moves in each cycle in which
``tvalid`` and ``tready`` are both high, and a frame ends with ``tlast``.
While ``txN_tvalid`` is high and ``txN_tready`` low, the transmit data, keep
and last signals hold their values. The MAC may hold ``txN_tready`` low for
any number of cycles, also in the middle of a frame. ``rxN_tuser`` is read
only with ``rxN_tlast``. The MAC delivers frames of 15 to 379 words. A shorter
frame is outside this interface. It is still counted, as foreign where it has
fewer than 8 words, and no count is lost whatever the lengths of the frames
around it.
``rxN_tready`` falls, between frames or within one, only while the receive
counters could not yet take the updates of another frame (see Receive flow
control in the specification). Without counter reads during traffic it stays
high for frames of eight words or more.

In core reset ``txN_tvalid`` and ``rxN_tready`` are 0, so no stream transfer
takes place while the logic behind it is in reset. ``rxN_tready`` rises one
cycle after the partition leaves reset.

The APB slave follows APB3 with wait states. ``paddr[1:0]`` are ignored and
every register is 32 bits wide. An access to an unmapped address, a write to a
read-only location, and any access while the bridge sees the core in reset,
complete with ``pslverr`` high, with read data 0 in releases 1.0 to 1.3. In
release 1.3.1 an access refused while the bridge sees the core in reset returns
read data ``0x0000_0001`` (Verdict registers of release 1.3.1). Every other
access completes with ``pslverr`` low.

Partition pins
--------------

The partition has the top's stream ports without the port number
(``tx_tdata``, ``rx_tready``, ...), the clock, reset and scan pins, and the
trial interface below. Every trial interface pin is registered inside the
partition and driven from, or sampled by, a register at the top. The stream
pins are not, see the specification.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Meaning
   * - ``trial_run``
     - in
     - trial in progress, launches allowed
   * - ``trial_frame_bytes[10:0]``
     - in
     - frame length in bytes (60 to 1514), stable while ``trial_run`` is high
   * - ``cal_wr_en``, ``cal_wr_addr[7:0]``, ``cal_wr_data[15:0]``
     - in
     - calendar write
   * - ``tpl_wr_en``, ``tpl_wr_addr[7:0]``, ``tpl_wr_data[31:0]``
     - in
     - template and trial parameter load
   * - ``cnt_rd_en``, ``cnt_rd_addr[7:0]``
     - in
     - counter read of both arrays at one address
   * - ``cnt_rd_clear``
     - in
     - one-cycle pulse, starts the zero sweep of both counter arrays
   * - ``cnt_rd_valid``, ``cnt_tx_data[31:0]``, ``cnt_rx_data[31:0]``
     - out
     - counter read data
   * - ``port_idle``
     - out
     - no sweep, no frame in progress on transmit, no launch waiting
   * - ``clk``, ``rst_n``
     - in
     - core clock, synchronized core reset from the top
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - scan
   * - ``scan_out[3:0]``
     - out
     - scan

Timing at the pins, with t the cycle in which a request is high at the pin:

* A calendar write at t is presented to the calendar SRAM in cycle t+1 and
  written at the edge that ends it. Calendar writes, which the top issues only
  while no trial runs, take precedence over the shaper's reads.
* A counter read at t returns ``cnt_rd_valid`` with both words in cycle t+3.
  A counter read takes precedence over the update queue, so this latency holds
  in every state but a sweep.
* A template load at t takes effect at the edge that ends cycle t+1.
* ``cnt_rd_clear`` at t starts the sweep, and ``port_idle`` is low from cycle
  t+2 until the sweep ends 256 cycles later.

Template load addresses
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``tpl_wr_addr``
     - Data
   * - ``0sssss00``
     - stream s, template word 0, bits 31:0
   * - ``0sssss01``
     - stream s, template word 0, bits 63:32
   * - ``0sssss10``
     - stream s, template word 1, bits 31:0
   * - ``0sssss11``
     - stream s, template word 1, bits 63:32
   * - ``0x80``
     - port number in bits 1:0
   * - ``0x81``
     - source address bits 31:0
   * - ``0x82``
     - source address bits 47:32 in bits 15:0
   * - ``0x83``
     - slot time in 1/16 cycle, bits 15:0

Loads to a stream at or above ``STREAMS`` and to other addresses are ignored.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Access
   * - ``0x0000`` to ``0x00FF``
     - global registers
     - see below
   * - ``0x0100 + 0x100 N``
     - port N registers
     - see below
   * - ``0x1000`` to ``0x17FF``
     - template store, entry e at ``0x1000 + 8e`` (bits 31:0) and ``+4`` (bits 63:32)
     - read and write
   * - ``0x2000`` to ``0x23FF``
     - trial log, record i at ``0x2000 + 4i``
     - read only
   * - ``0x8000 + 0x800 N``
     - port N transmit counters, address a at ``+4a``
     - read only
   * - ``0x8400 + 0x800 N``
     - port N receive counters, address a at ``+4a``
     - read only

Template store entry e is port e[7:6], stream e[5:1] and word e[0]. Entries
of streams at or above ``STREAMS`` exist and can be written and read, but are
never loaded. Software must write both halves of every entry it uses. The
store and the log have no reset. A core reset that meets a store write lets the
write complete or drops it, and every other entry and half keeps its content.
In releases 1.0 to 1.3.1 such a reset can write the word into another entry or
half.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x5447_41xx``
     - 7:0 ``STREAMS``, 31:8 ``0x544741``
   * - ``0x04``
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 3:0 search done of port N, 7:4 port N holding, 11:8 verdict of port N,
       15:12 failing verdict of port N
   * - ``0x08``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 15:0 enables for ``IRQ_STATUS``
   * - ``0x0C``
     - ``LOG_COUNT``
     - RO
     - 0
     - 15:0 records written since reset, modulo 2^16

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set,
seen in ``pclk`` through a two-flop synchronizer.

The table is that of releases 1.1 to 1.3. Release 1.0 has bits 7:0 only, and
release 1.3.1 moves bits 15:8 to registers of their own (below).

Bits 15:8 are the verdict interrupts of release 1.1. Bit 8+N is set at every
trial verdict of port N while its enable is set, and bit 12+N is set where
that trial failed and its own enable is set, whatever the enable of bit 8+N.
A verdict with the enable at 0 leaves no trace in ``IRQ_STATUS``, so software
written for release 1.0, which leaves these enables at 0, reads the status of
release 1.0. The verdict
cycle is the ``clk`` cycle of the slice's verdict pulse. The bits read 1 from
the cycle after it, one cycle ahead of bit N at the last verdict of a search,
and ``irq`` follows one ``clk`` cycle and one to two ``pclk`` cycles later. By then ``LAST_SENT`` and ``LAST_GOOD`` of port N hold that
trial's totals. They change again in the port's next trial, two ``clk`` cycles
before its verdict sets the bits again. Two verdicts of one port are at least
256 ``clk`` cycles apart, because every trial first writes the 256 calendar
entries. A core reset clears ``IRQ_STATUS`` and ``IRQ_ENABLE``, bits 15:8 too.

Release 1.0 ignored writes to bits 15:8 of ``IRQ_ENABLE``. In releases 1.1 to
1.3, software for 1.0 that writes ones there, for example ``0xFFFF_FFFF``, turns
the verdict interrupts on, and its handler must then clear bits 15:8 as well,
or ``irq`` stays high. Release 1.3.1 ignores these writes as release 1.0 did. A bit that reads 1 for only one or two ``clk`` cycles before it is
cleared may raise ``irq`` for one ``pclk`` cycle or not at all. While ``presetn`` is
asserted ``irq`` is low, and it follows the status again about four ``pclk``
edges after the APB reset ends, with ``IRQ_STATUS`` and ``IRQ_ENABLE`` kept.

Reads and writes take the same path into the core, so two accesses that start
at the same ``pclk`` edge reach the registers in the same ``clk`` cycle.

Record i of the log is written at index i mod 256, so the newest record is at
``LOG_COUNT - 1`` mod 256 and older ones are overwritten after 256 records.
``LOG_COUNT`` counts a verdict's record 20 ``clk`` cycles after ``STATUS`` shows
done or holding for it, so software that has seen done, holding or a verdict
bit reads the log at least that much later.

Verdict registers of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 moves the verdict interrupts of release 1.1 out of ``IRQ_STATUS``
and ``IRQ_ENABLE`` into a register pair of their own, at offsets that releases
1.0 to 1.3 answer with ``pslverr``. The bits keep their positions, so software
written for the verdict interrupts changes only the two offsets.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x04``
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 3:0 search done of port N, 7:4 port N holding. Bits 31:8 read 0 and
       ignore writes
   * - ``0x08``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 7:0 enables for ``IRQ_STATUS``. Bits 31:8 read 0 and ignore writes
   * - ``0x10``
     - ``VERDICT_STATUS``
     - W1C
     - 0
     - 11:8 verdict of port N, 15:12 failing verdict of port N. Other bits read
       0 and ignore writes, which complete normally
   * - ``0x14``
     - ``VERDICT_ENABLE``
     - RW
     - 0
     - 15:8 enables for ``VERDICT_STATUS``. Other bits read 0 and ignore writes

``IRQ_STATUS`` and ``IRQ_ENABLE`` are those of release 1.0: bits 3:0 search
done of port N, 7:4 port N holding, the rest 0. Software for release 1.0 runs
unchanged, whatever it writes to bits 31:8, as long as it does not take the
read data of an access that ends in ``pslverr`` for 0 (below). ``VERDICT_STATUS`` and
``VERDICT_ENABLE`` hold what bits 15:8 of the release 1.1 registers held: bit
8+N is set at every trial verdict of port N while its enable is set, and bit
12+N where that trial failed and its own enable is set, whatever the enable of
bit 8+N. The verdict cycle, the timing of the bits and of ``irq``, and the
``LAST_SENT`` and ``LAST_GOOD`` rule are those of release 1.1 above. At the last verdict of a
search, ``VERDICT_STATUS`` bit 8+N reads 1 one ``clk`` cycle before
``IRQ_STATUS`` bit N. A core reset clears all four registers.

The two pairs are independent. A write to ``IRQ_STATUS`` or ``IRQ_ENABLE``
changes no bit of ``VERDICT_STATUS`` or ``VERDICT_ENABLE``, whatever it holds
in bits 31:8, and a write to the verdict pair changes no bit of the other
pair. Offsets ``0x18`` to ``0xFC`` stay unmapped and complete with ``pslverr``,
as in release 1.0.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
enable, or any bit of ``VERDICT_STATUS`` together with its enable. A bit of
either status register that reads 1 for only one or two ``clk`` cycles before
it is cleared may raise ``irq`` for one ``pclk`` cycle or not at all. While
``presetn`` is asserted ``irq`` is low. It follows both pairs again about four
``pclk`` edges after the APB reset ends, and all four registers keep their
values.

The verdict enables still gate recording, as in release 1.1, so software that
polls for verdicts without the interrupt must set ``VERDICT_ENABLE`` and mask
``irq`` at its interrupt controller. Only a core reset clears
``VERDICT_ENABLE``, so a boot stage that used the verdict pair must clear both
verdict registers before it hands the chip to software for release 1.0.

Release 1.3.1 also marks the accesses that it refuses for a core reset. An
access that the bridge completes with ``pslverr`` because it sees the core in
reset returns read data ``0x0000_0001``, which is not a register's value,
where releases 1.0 to 1.3 return 0. This holds for writes as well, whose read
data carries no meaning in APB3, and for every offset, mapped or not. With the
core up, an access to an unmapped offset and a write to a read-only location
still return read data 0. Software that
tests ``pslverr`` sees no change. Software for release 1.0 that ignores
``pslverr`` reads 1 in place of 0 from a register read during a core reset,
for example one record in ``LOG_COUNT`` or a search done in ``IRQ_STATUS``.

Software tells release 1.3.1 from the others by two reads, neither of which
changes anything. The second read's answer holds whatever core reset meets it:

.. list-table::
   :header-rows: 1

   * - Read
     - Releases 1.0 to 1.3
     - Release 1.3.1
   * - ``ID``
     - normal completion, ``0x544741`` in bits 31:8. While the bridge sees
       the core in reset ``pslverr``, read data 0
     - normal completion, the same. While the bridge sees the core in reset
       ``pslverr``, read data ``0x0000_0001``
   * - ``VERDICT_ENABLE``
     - ``pslverr``, read data 0, whether or not the core is in reset
     - normal completion. While the bridge sees the core in reset
       ``pslverr``, read data ``0x0000_0001``

The probe goes as follows:

1. Read ``ID`` until it completes normally with ``0x544741`` in bits 31:8.
   Reads may follow each other at once. A read that ends in ``pslverr`` was
   refused for a core reset, and the driver gives up after a time of its own
   choosing if the core stays in reset.
2. Read ``VERDICT_ENABLE`` once.
3. A normal completion means release 1.3.1, with the register's value as read
   data. ``pslverr`` with read data ``0x0000_0001`` means release 1.3.1 in
   core reset. ``pslverr`` with read data 0 means one of releases 1.0 to 1.3.
   Any other answer means that the read data did not reach software as the
   port gave it, and the probe has failed.
4. A transfer that an APB reset cuts off starts the probe again from step 1.

APB3 leaves the read data of an error response free, so the probe holds only
where the processor's path to this port returns that read data to software
unchanged, with the error. A path that turns an error into an abort, or that
replaces the read data, cannot run it. On the older releases the second read
always ends in an error response.

Software that must also tell release 1.0 from releases 1.1 to 1.3 goes on as
follows, with ``irq`` masked at its interrupt controller:

1. Read ``IRQ_ENABLE`` and keep the value E.
2. Write E with bits 15:8 set to ``IRQ_ENABLE`` and read it back. Bits 15:8
   read ``0xFF`` on releases 1.1 to 1.3 and 0 on releases 1.0 and 1.3.1.
3. Write E to ``IRQ_ENABLE``.
4. Write ``0x0000_FF00`` to ``IRQ_STATUS``, less the bits 15:8 that E held,
   which removes any verdict bit that the probe let in. Releases 1.0 and
   1.3.1 ignore it.

These steps leave ``IRQ_ENABLE`` as they found it and keep the search-done and
holding enables on throughout, so they may run while searches run.

Software written for releases 1.1 to 1.3 that enables bits 15:8 of
``IRQ_ENABLE`` gets no verdict interrupt from release 1.3.1, and no error
either. It still gets the search-done and holding interrupts, and the trial
log still holds a record of every verdict, but it can no longer read
``LAST_SENT`` and ``LAST_GOOD`` after each trial. Such software sees release
1.3.1 where bits 15:8 of ``IRQ_ENABLE`` read 0 after it wrote them, and must
then use ``VERDICT_STATUS`` and ``VERDICT_ENABLE`` at the same bit positions.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``CONTROL``
     - RW
     - 0
     - 0 ``START`` (write 1, reads 0), 2 ``HOLD``, 3 ``RELEASE`` (write 1, reads 0)
   * - ``0x04``
     - ``STATUS``
     - RO
     - 0
     - 0 busy, 1 holding, 2 done, 3 trial running, 10:8 size index, 24:16 rate
   * - ``0x08``
     - ``TRIAL_CYCLES``
     - RW
     - 0
     - 31:0 trial length in cycles
   * - ``0x0C``
     - ``DRAIN_CYCLES``
     - RW
     - 0
     - 15:0 wait after the trial
   * - ``0x10``
     - ``LOSS_THRESHOLD``
     - RW
     - 0
     - 17:0 allowed loss in units of 2^-18
   * - ``0x14``
     - ``STREAMS_USED``
     - RW
     - 1
     - 5:0 streams in the calendar, 1 to ``STREAMS``
   * - ``0x18``
     - ``SIZE_COUNT``
     - RW
     - 1
     - 3:0 frame sizes in the search, 1 to 8
   * - ``0x1C``
     - ``SRC_ADDR_LO``
     - RW
     - 0
     - 31:0 source address bits 31:0
   * - ``0x20``
     - ``SRC_ADDR_HI``
     - RW
     - 0
     - 15:0 source address bits 47:32
   * - ``0x24``
     - ``RATE_LATENCY``
     - RO
     - 0
     - 7:0 cycles from the final counter read to the first calendar write
   * - ``0x28``
     - ``LAST_SENT``
     - RO
     - 0
     - 31:0 frames sent in the latest trial (T)
   * - ``0x2C``
     - ``LAST_GOOD``
     - RO
     - 0
     - 31:0 good frames in the latest trial (G)
   * - ``0x40 + 4i``
     - ``SIZE_i``, i = 0 to 7
     - RW
     - 0
     - 10:0 frame bytes, 31:16 slot time in 1/16 cycle

Register fields that are not listed read 0 and ignore writes. ``STATUS``
busy is high from ``START`` until the search ends, and done is set when it
ends and cleared by the next ``START``. The rate field is the current trial's
rate (1 to 256). After a search ends, the size index and rate keep those of its
last trial until the next ``START``.

A search reads ``STREAMS_USED``, ``TRIAL_CYCLES``, ``DRAIN_CYCLES``,
``LOSS_THRESHOLD`` and the frame bytes of ``SIZE_i`` at each trial start, and
the source address and the slot time of ``SIZE_i`` when the trial's template
load runs, after ``RELEASE`` for a held trial. ``SIZE_COUNT`` is read at the
verdict that ends each size, and the search ends there once the sizes done
reach it.
``STREAMS_USED`` of 0 counts as 1 and values above ``STREAMS`` as ``STREAMS``.
``SIZE_COUNT`` of 0 counts as 1 and values above 8 as 8. A frame size outside
60 to 1514 is clamped into that range. A slot time below 16 counts as 16 (one
cycle).

Trial log record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - port
   * - 29:27
     - size index
   * - 26:19
     - rate minus 1
   * - 18
     - pass
   * - 17:0
     - loss fraction, min(floor(L x 2^18 / T), 2^18 - 1), 0 where T is 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write of ``IRQ_STATUS`` in the cycle that the controller sets the same bit
       (the verdict cycle for bits 15:8, releases 1.1 to 1.3)
     - the bit stays set. Other bits written with 1 are cleared
   * - a second verdict of port N before software has cleared bit 8+N
     - bit 8+N stays set, and bit 12+N is set where either verdict failed, so one
       set bit stands for one or more verdicts. ``LAST_SENT`` and ``LAST_GOOD``
       hold the later trial. Software that must see every trial reads the trial
       log, which has a record of each verdict
   * - APB write of ``IRQ_ENABLE`` in the verdict cycle
     - the verdict is recorded under the old enables, and ``irq`` follows the new
       enables from the next cycle
   * - APB read of ``IRQ_STATUS`` in the verdict cycle
     - the read returns the bit clear. The bit reads 1 from the next cycle, the
       first cycle in which a write-one-to-clear removes it
   * - Release 1.3.1: APB write of ``VERDICT_STATUS``, ``VERDICT_ENABLE`` or a
       read of ``VERDICT_STATUS`` in the verdict cycle, and a second verdict
       of port N before software has cleared bit 8+N
     - as the four rows above for ``IRQ_STATUS`` bits 15:8 and ``IRQ_ENABLE``
       in releases 1.1 to 1.3
   * - ``START`` while the port is busy, ``RELEASE`` while it is not holding
     - ignored
   * - APB write to a port register during a search
     - takes effect at the next trial start (the source address and slot time
       at the next template load), ``CONTROL`` at once
   * - APB write to a port register while the port holds
     - takes effect at the trial after the held one, because the held trial
       started at the verdict, before the hold, but the source address and slot
       time take effect in the held trial
   * - APB read of a counter while updates run
     - the read goes ahead of the update queue. It returns the value after every update that had entered the read-modify-write pipeline, none of those still queued
   * - APB read of a counter during a sweep
     - the order is free: the old value or zero
   * - APB access to the template store during a template load
     - the access waits (``pready`` low) until no load runs, then completes normally
   * - template load requested during an APB access to the store
     - the load waits for that one access
   * - APB read of the trial log while a record is written
     - the write goes first and the read follows in the next cycle, so a read of the same index returns the new record
   * - two ports end their drains in one cycle, or while another port holds the verdict unit
     - the lower port number takes the unit first. The other reads its counters after the first port's record is written
   * - two ports request a template load in one cycle
     - the lower port number goes first
   * - read and write of one address of a two-port counter array in one cycle
     - never issued: the pipeline forwards the sum in flight and the SRAM read is not used
   * - calendar write and shaper read in one cycle
     - the write goes first, the read is repeated
   * - APB access meeting a core reset
     - normal completion only where the acknowledge reaches ``pclk`` before the reset flag, else ``pslverr`` (a write may have taken effect)
   * - Release 1.3.1: APB access meeting a core reset
     - as above, and a ``pslverr`` carries read data ``0x0000_0001``
   * - APB access in flight at an APB reset
     - dropped on the APB side, finished in the core
