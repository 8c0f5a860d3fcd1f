Occasion faults on the RTL
==========================

Directed runs on the RTL of ``46e0612`` found two faults in the occasion rules
that the bench of that commit did not reach (RT-1 and RT-2 in the review
table). Both stalled the block until ``rst_n``.

* A window that closed an occasion while the next occasion, with R = 1, had a
  ``first`` flag waiting: the held flag lowered ``smp_ready``, and the windows,
  which counted only cycles with ``smp_ready`` high, stopped.
* The only active beam of a partition lost its flag: the occasion never opened
  in that partition, so the missing-flag window never started there.

The fixes (``bca0fdd``) count the cycles in which a held flag waits for an
older open occasion, and open an occasion in every partition once any
partition has opened it. The ``flags`` case was extended with both situations
and a beam that stays silent for a whole occasion (``9a9974d``).

The extended case was run on the RTL before the fix (``fb27c73``) and after it:

.. list-table::
   :header-rows: 1

   * - RTL
     - run ``flags``
     - occasions reported
     - cycles
   * - ``fb27c73``, before the fix
     - fail, watchdog
     - 0 of 3
     - 120,442
   * - ``602ad09``, after the fix
     - pass
     - 3 of 3, incomplete masks 0x0842, 0x0000, 0x0820
     - 60,741

The bench line of the failing run::

   BENCH FAIL cycle 120442: flags: 0 of 3 occasions reported, 1671 1807 1045 1691 samples taken

An occasion in which no beam of any partition gets its flag still never opens.
Software sees it as a schedule that does not advance, and ``rst_n`` clears it.
