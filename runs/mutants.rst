Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic. At commit 960c600 the bench caught 86.7% and 85% at the partition and
96.7% and 95% at the top (bars 85% and 70%). Each survivor was answered with
a sharper test where a port can show it: the ``long_trial`` run (a threshold
product row for sent counts of 2^14 and more), ``short_trials`` (a sequence
bank written outside a frame's end, an entry lost when the shaper's slot queue
pushes and pops together), a replayed frame in ``loss`` (a history cleared by
a small gap), and an APB reset on a store access held by a template load in
``resets``. Each was seen to fail on the mutant made by hand in a copy of the
RTL.

The survivors below change nothing that a port can show within the
specification or the bench's 40 s budget.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - ``rx_checker`` input valid flag without reset
     - the flag loads ``rx_tvalid`` and ``rx_tready`` every cycle, and
       ``rx_tready`` is cleared at once by the reset, so whatever reads the
       flag is in reset or reloaded before use
   * - ``shaper`` slot queue count not zero, stuck at 1
     - once the first entry arrives the slot queue never empties in a trial,
       and a monitor over all twelve runs counted no such cycle
   * - ``counter_rmw`` clear ignored at the issue of a queued update
     - the top clears the counters only after ``port_idle``, which needs an
       empty transmit queue
   * - ``counter_rmw`` queue order when pushing and popping together
     - needs two or three queued updates; APB reads in traffic are single
       cycles far apart, and a monitor saw a depth of one at most
   * - counter write data bit 27 stuck at 0
     - counters restart each trial, and the fastest needs 4.2 million cycles
       in one trial to reach bit 27
   * - calendar data bit 9 stuck at 1
     - calendar bits 14:5 are zero by the specification and never read

After the receive flow control (commit 443aec3) and the bench's ``runts`` run
(commit 22767fe), the draws gave 86.7% and 85% at the partition and 96.7% and
95% at the top again, in ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels. The survivors are of the
families above. One mutant of the new logic survived a draw on the RTL before
the ``runts`` run existed: the checker's test that no frame update is due,
stuck at 1, which drops the hold while a runt sum waits. The ``runts`` run
sends runts right behind test frames with bit errors. Made by hand in a copy
of the RTL at commit 22767fe, that mutant fails the ``runts`` run (``rx_tready
never fell on port 0 away from counter reads``), and the other eleven runs
pass.

The depth claim for the update queue came from a monitor run before the
``runts`` run, which reads counters while runts arrive. It was not measured
again, so a queue depth of two or more may now be reachable and the
queue-order survivors may have a test.

Not run: a mutant draw with another seed.
