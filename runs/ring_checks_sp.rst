Single-port ring checks
=======================

Release 1.1 left three gaps in the tests of SP's symbol buffers. A writer that
queues a symbol's descriptor before its buffered last word reaches the ring
gave the right reports in every run, because that word is read at least 161
cycles after it is written (design review, SP-5). The memory test's case for a
stuck bit on port A of a two-port ring passes on SP without testing anything,
and no case held a bit of the single port's write data. Partition mutant 8
(``ring_pending[2]`` stuck at 1) only delays ring 2's words.

The symbol writer now asserts, at each queued symbol, that no entry left in the
buffer addresses a word of that symbol (``queued_buffered`` for the entries
already there, ``queued_entering`` for the word that enters in that cycle), and
that no word waits in the buffer for more than the nine cycles of the depth
derivation (``buffer_wait``). The ring's simulation model takes a stuck
write-data bit of one ring from the command line. ``make ring-selftest
VARIANT=sp`` runs the bad inputs below in the simulator and passes only when
each fails on the expected assertion or group, and CI runs it after SP's steps.
The runs are of commit ``cefdbca``.

Bad inputs
----------

The writer cases are patches in ``tests/cases/symbol_writer``, applied to a
copy of the writer.

.. list-table::
   :header-rows: 1

   * - input
     - run
     - result
   * - writer that queues a symbol as its last word arrives, buffered or not
       (``early_queue.patch``)
     - ``backpressure`` on ``ring_fill``, simulator
     - fail: 90 assertion failures (``queued_entering`` 76,
       ``queued_buffered`` 14), although the bench ends with BENCH PASS
   * - the same writer
     - ``workload``, simulator
     - fail: 36 assertion failures (32 and 4), BENCH PASS
   * - the same writer
     - sign-off ``bench`` of ``prach_part_sp``
     - fail, 13 of 15 items: ``workload`` and ``reps12``
   * - mutant 8 (``ring2_buffered.patch``)
     - ``reps12``, simulator
     - fail: 20 failures of ``buffer_wait``, all in ``u_part2``; the other 13
       runs pass
   * - mutant 8
     - sign-off ``bench`` of ``prach_part_sp``
     - fail, 14 of 15 items: ``reps12``; ``latency_cycles`` 9,360,
       ``symbol_cycles`` 8,920 and ``stall_cycles`` 0 as without it
   * - bit 13 of ring 1's write data in ``u_part2`` stuck at 1
     - memory BIST through the TAP on the synthesized netlists and on the final
       netlists of the whole run of ``88f3ce1``
     - fail: ``group 2 shows 101 after 1 polls``
   * - bit 30 of ring 3's write data in ``u_part1`` stuck at 0
     - the same
     - fail: ``group 1 shows 101 after 3 polls``

The sign-off bench stops at the first failed assertion::

   fail run/test=workload: %Error: prach_symbol_writer.sv:316: Assertion failed in
     prach_tb.dut.u_part0.u_symbol_writer.g_beam[1].queued_entering: 'assert' failed.
   fail run/test=reps12: %Error: prach_symbol_writer.sv:331: Assertion failed in
     prach_tb.dut.u_part2.u_symbol_writer.g_slot[0].buffer_wait: 'assert' failed.

With mutant 8 the first failure in ``reps12`` comes at 75,089,595 ps. A sample
of phase 1 on ring 2 is issued in the idle cycle c = 135 of a pass on ring 2,
and the correct writer writes its first word straight into the ring. That word
now enters the buffer and takes the idle cycle c = 3 of the next pass, so the
second word, buffered at c = 136, is written at c = 7, ten cycles after it
arrived.

To see that the nine cycles of the derivation are reached, the bound of
``buffer_wait`` was lowered to eight cycles in a copy of the writer. The
correct writer then failed ``workload``, ``reps12``, ``bursty``,
``backpressure`` and ``backpressure`` on ``ring_fill`` in the simulator, and
with nine it passes them all.

An earlier form of the queue assertion compared the buffer in the cycle after
the push, with ``$past`` of signals declared inside the beam's generate block.
The sign-off bench then missed the early writer in ``workload``, because its
simulator (Verilator) took those signals of every beam from beam 0, as a small
example with a generate loop of two instances showed. The assertions now take
no ``$past`` of such signals, and ``buffer_wait`` takes it only of the module's
own ``entry_valid``.

Design
------

.. list-table::
   :header-rows: 1

   * - check
     - before (``5cc186a``)
     - after
   * - sign-off ``bench`` of ``prach_part_sp``
     - 15 of 15
     - 15 of 15, ``latency_cycles`` 9,360, ``symbol_cycles`` 8,920,
       ``stall_cycles`` 0
   * - sign-off ``coverage`` of ``prach_part_sp``
     - not run
     - lines and branches 100%
   * - sign-off ``bench`` and ``coverage`` of ``prach_top_sp``
     - not run
     - 17 of 17, lines and branches 100%
   * - sign-off ``mutants`` of ``prach_part_sp``
     - 26 of 30 and 18 of 20 (``ddc6113``)
     - 26 of 30 and 18 of 20, survivors 8, 12, 22, 23, 93 and 99
   * - the 14 runs on the RTL in the simulator, extra cases included
     - not run
     - pass
   * - run ``mbist`` on the final netlists of ``88f3ce1`` with the changed ring
       model, simulator
     - not run
     - pass
   * - ``make mbist-gate VARIANT=sp`` on the synthesized netlists
     - not run
     - pass

Assertions are not synthesized, and the helper signal of the queue assertion
loads nothing. ``make VARIANT=sp synth`` gives netlists byte-identical to those
of the whole run of ``88f3ce1``:

.. code-block:: text

   03cab5da6ce5d98bd7ee7fabd59856187d5b669cf153f494b75d9e70b4f2814d  prach_part_sp/synth.v
   d46d92a578bd818c94fa6ff8e1df87a229fda292f2044d5f12a930d912328ce8  prach_top_sp/synth.v

The sign-off's mutant runs simulate the RTL without its assertions, so mutant 8
still counts as a survivor there. The sign-off's gate-level runs and the
layouts of release 1.2 were not run here, and the rings' self-test was run on
1.1's final netlists and the synthesized ones, not on 1.2's.
