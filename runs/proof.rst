Receive queue proof
===================

The receive checker and the receive counter array share one rule: every
counter update of an accepted frame reaches the 8-entry update queue and
leaves it unchanged, whatever the frames and however long counter reads hold
the queue. Until now the rule rested on the bench run ``test=runts`` and on the
three assertions in the checker's RTL, which only judge the cases that a
simulation reaches. ``make proof`` now proves it for every input sequence.

The job (``proof/rx_queue.sby``) reads the RTL of ``rx_checker`` and
``counter_rmw`` as it is, at a queue depth of 8, with the kit wrappers of the
clock gate and the two-port memory. A wrapper in ``proof/`` connects them as
the partition does and adds the properties that need more than one module.

What is assumed
---------------

* Reset is asserted in the first cycle. After that ``rst_n`` is free, and
  every property is judged only while it is high.
* Every input of both modules is free in every cycle: the receive stream
  (``rx_tvalid``, ``rx_tlast``, ``rx_tuser``, data and keep, with no
  handshake rule), counter reads (``rd_en``, ``rd_addr``), ``clear``,
  ``trial_start``, the seeds and the port number. ``scan_en`` is held at 0.
* The memory's read data and the clock gate's output are cut to free values,
  because their kit cells have no model here. The stream states behind the
  gates (``expected``, ``history``) are cut to free values as well, so the
  proof holds for every sequence state and every frame class.
* A clear or a reset empties the queue by design. An update that arrives
  during a sweep is dropped by design, so the properties below exclude it.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Where
     - Holds
   * - ``update_kept``
     - RTL
     - no update meets a full queue
   * - ``due_kept``
     - RTL
     - a frame result never overwrites updates still due
   * - ``runt_kept``
     - RTL
     - the runt sum never wraps
   * - ``update_taken``
     - wrapper
     - every update outside a sweep and a clear is pushed into the queue
   * - ``queue_bounded``
     - wrapper
     - the queue count never exceeds the depth
   * - ``sweep_empty``
     - wrapper
     - the queue is empty through a sweep
   * - ``result_kept``
     - wrapper
     - two frames that pass through the result registers end at least three
       cycles apart
   * - ``watch_held``, ``watch_issued``
     - wrapper
     - an update chosen freely as it enters the queue moves up one place per
       pop, keeps its address and increment, and leaves as the queue head

``queue_bounded`` and ``sweep_empty`` were added to strengthen the induction.
Without ``queue_bounded`` the induction step starts from a queue count above
the depth (9 to 11 in its trace), where the room wraps, and fails.

Result
------

Commit 4879abf, whose RTL is that of release 1.0 (0d593bd). The class decision
holds a 32-bit subtraction (``seq - stream_expected``), so both tasks run on
z3 and neither uses the installed Yices.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Depth
     - Time
     - Result
   * - ``kind``
     - ``smtbmc z3``, k-induction
     - 12, induction closes at 9 (fails at 8)
     - 9 s
     - PASS, all 9 properties
   * - ``pdr``
     - ``abc pdr``, traces checked by ``aigsmt z3``
     - unbounded
     - 12 s
     - PASS, all 9 properties

::

    proof kind: PASS: successful proof by k-induction (9 s)
    proof pdr: PASS: Property proved (12 s)
    proof: PASS

The first run kept the shift register of the queue as a memory, and z3 had not
closed the induction after 20 minutes. Mapping it to flops (``memory_map``)
brought the whole job under half a minute.

Bad cases
---------

``make proof-fails`` removes the runt wait from the checker's ``rx_tready``
(``tests/cases/proof_bad.sed``) and passes only when PDR finds a trace::

    failed assertion rx_queue_proof.\u_checker.runt_kept at rx_checker.sv:424.7-424.79 step 20

The k-induction task cannot refute it, since its base case of 12 cycles is too
short for the trace. It ends undecided, which ``make proof`` counts as a
failure. Two more mutants were run by hand and not kept as cases. A queue that
writes a push beside a pop one place too high was refuted by ``watch_held`` at
cycle 263, and the room kept cut from 4 to 2 was refuted by ``update_kept`` at
cycle 308. Both traces need the 256-cycle sweep after reset to end first.

Notes
-----

* With the room kept cut from 4 to 3, PDR still proves every property, while
  k-induction at depth 12 is undecided. The fourth entry, which Receive flow
  control in the specification sets aside for a runt sum, is therefore a
  spare. A runt sum is issued only while the room check holds, so it needs no
  entry of its own. The RTL keeps 4.
* The proof ends at the queue head. The read-modify-write pipeline behind it
  (forwarding and the adder) is covered by the bench and the mutants only.
* The RTL assertions are immediate ones under an asynchronous reset, which the
  proof treats as a synchronous reset (``async2sync``).
* The job is not part of CI or of ``make checks``.
