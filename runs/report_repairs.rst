Repairs of the report order, cut writes and held flags
======================================================

Four faults of the RTL of ``c532396``, shared by release 1.0 and the
single-port derivative, were mended, and both designs were laid out and
signed off again. Every run below was made on the machine named in
``runs/table.rst`` at the flow's thread counts.

Cases before and after
----------------------

Each fault has a case that fails on the RTL of ``c532396`` and passes on the
repaired RTL. The cases ride in existing runs, after the run's own, because
the sign-off's bench takes at most twelve runs.

.. list-table::
   :header-rows: 1

   * - fault
     - run (case)
     - on ``c532396``
   * - an occasion overtaken by 16 later ones is never reported
     - ``reps12`` (``overtaken``)
     - ``summary 888c00000000ccc0 of an occasion that is not outstanding
       (oldest 1, 17 queued)``, every 29 cycles
   * - a core-side write cut by ``hresetn`` in its data phase
     - ``reset_host``
     - ``hresetn 0.3 ns into the data phase of STAGE 021c: reads ecc79ca2,
       written cd105c4d over 6753ada7``; IRQ_ENABLE, CTRL, a COMMIT (beam 9
       rewritten for beam 5) and a SCHED took reset-time data as well
   * - report back-pressure closes a long occasion by its window
     - ``backpressure`` (``report_stall``)
     - occasion 8's summary with incomplete ``0x000C``, its detections
       differing, 1,666 samples dropped, the flag held 88,312 cycles
   * - two occasions that end together
     - ``overflow`` (``end_together``)
     - occasion 2's summary 10,448 cycles after its last sample

On the repaired RTL all four pass. Of the cut writes, the repaired slave
drops every write whose data phase the reset cuts (0 of 18 STAGE and COMMIT
writes completed), which the case allows. The case ``pairs`` in ``detect``
followed for two of the three mutants that survived in the resolver's new
logic (``tb/survivors.rst``).

Order of ready occasions
------------------------

The candidate store chose the oldest ready occasion by its number's distance
from the next number to launch, in four bits. While a long occasion waited
for its samples, sixteen others were reported and the distance wrapped to 0,
so no ready slot won and the resolver took slot 0, which was not ready, again
and again. The store now keeps the order in which its slots became ready as
an 8 x 8 matrix of bits, and takes only a slot that has been ready for a full
cycle. The top's synthesized area fell by 4,124 um2.

Resolver
--------

Two occasions that end together in every partition were resolved one after
the other. The timeline of ``end_together``, in cycles after the occasions'
last sample, from a directed run at 18 lanes:

.. list-table::
   :header-rows: 1

   * - step
     - one candidate a cycle
     - two a cycle
   * - both occasions ready
     - 9,785 and 9,790
     - the same
   * - first occasion's candidates read
     - 257 cycles
     - 129 cycles
   * - first occasion's reports
     - 69 cycles
     - 69 cycles
   * - first summary
     - 10,117
     - 9,990
   * - second summary
     - 10,446
     - 10,191

Each region now holds its even words in one candidate SRAM and its odd words
in the other, and the resolver reads a pair a cycle. Two words of one key are
merged before the entries, the weaker power standing in for the near-tie
flag, and each entry compares its key with both candidates. The power and
beam of the matching entry are taken once a candidate for the comparisons,
which replaced four comparators in each entry. The top's synthesized cells
grew by 29,196 um2, of which the resolver takes most. A first version that
kept the comparators in every entry for both candidates cost 88,000 um2 for
the same cycles. Overlapping the reports with the next read, or a shorter
pipeline, left the second summary between 10,240 and 10,370 cycles.

The bound now holds for two occasions that end together at any candidate
load. A third that ends with them adds about 200 cycles at 256 candidates an
occasion, which takes it to about 10,390 cycles; this is not simulated.

Held flags and windows
----------------------

A held flag's cycles counted for the windows of every open occasion, whatever
the flag waited for. They now count only while the next occasion needs a top
slot, room in the partition or a beam's bank that only the close of an open
beam can free (interface, *Occasions*). The schedule tells the partitions
when all eight slots hold occasions that some partition has not ended
(``occ_full``, a new partition input), and drives ``occ_active`` with the
next occasion's beams between launches. In every bench run before the new
case only the bank condition was ever met; ``report_stall`` holds the flag
for a top slot under report back-pressure.

Cut writes
----------

A core-side write took ``hwdata`` into the crossing at the edge that raised
its request, up to two ``hclk`` edges after ``hresetn`` fell. The crossing
now loads the write's address and data while idle, in the data phase, and the
request rises three edges later only if ``hresetn`` was high at the edge after
the load. A core-side write takes up to three more ``hclk`` cycles.
