Occasions that end together, and the resolver's overflow count
==============================================================

Two faults of the RTL of ``81786cd``, shared by release 1.0 and the
single-port derivative, were mended, and both designs were laid out and
signed off again. Every run below was made on the machine named in
``runs/table.rst`` at the flow's thread counts.

Cases before and after
----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - run (case)
     - on ``81786cd``
     - on the repaired RTL
   * - four occasions that end together, two parts of 64 candidates each
     - ``overflow`` (``end_four``)
     - summaries 9,922, 10,056, 10,187 and 10,330 cycles after their last
       samples, ``BENCH FAIL ... occasion 4 summary 10330 cycles after its
       last sample``
     - 9,894, 9,996, 10,095 and 10,174 cycles, pass
   * - a merged pair without a resolver entry counted once
     - ``detect`` (``pair_overflow``)
     - ``reports 32, resolver_overflow 25, candidate_overflow 0; expected 32,
       27, 0`` and 26 against 28
     - exact, pass

The same case with one of the four heavy occasions quiet gives 10,130 cycles
on ``81786cd`` and 10,061 after the repair. ``end_together`` (two occasions
of 256 candidates) went from 10,193 to 10,098 cycles, and the heavy occasion
of ``overflow`` from 9,995 to 9,954.

Where the cycles went
---------------------

In ``end_four`` all four partitions search a beam with a candidate in every
zone at the end, and the four occasions end within a few cycles of each
other. Two things set the last summary's time.

The candidate store wrote one candidate a cycle. With four partitions
sending, each got a grant every four cycles and held its search at every
zone end, where one partition alone gets two words every six cycles, the
round trip of its two outstanding grants.

The resolver then took the occasions one after the other, each for its 64
pairs, the pipeline and its 33 reports. The report queue's single port gave
reads priority, so the reports went in at one every two cycles, and the
occasions followed each other at about 140 cycles.

Repairs and trials
------------------

Each step was judged on ``end_four`` in the bench, then on 1.0's top, whose
spine is fixed at 391.68 um and was the tightest. The top's stages ran from
the partition of the same inputs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``end_four`` (cycles)
     - 1.0 spine start
     - 1.0 top after routing
   * - ``81786cd``
     - 10,330
     - 70.2% (``b341a4c``)
     - +0.226 ns setup
   * - queue writes first while an occasion waits (``7968cc8``)
     - 10,234
     - 70.0%
     - +0.061 ns setup, 0 violations
   * - and a second candidate write in the same cycle by the first pop's
       choice (``60e111a``, not kept)
     - 10,174
     - 72.9%
     - 0 violations, setup -0.893 ns after the repair on the routes
   * - or a second pop of its own for each SRAM (``a86a559``)
     - 10,174
     - 71.9%
     - placed at 80%: setup -0.048 ns; placed at 76%: +0.229 ns

Writes first. While another ready occasion waits, the queue takes the
resolver's writes ahead of its reads, so 33 reports go in in 33 cycles and
the next occasion starts about 33 cycles sooner. The last occasion of a
group keeps the reads first, so its reports leave at one every two cycles.
This alone left ``end_four`` 6 cycles inside the bound.

Two candidates a cycle. Each SRAM now has a pop of its own, and two
partitions are granted a cycle, so the four partitions are held only by
their own round trip. The first form chose the second candidate after the
first, in the SRAM that the first left free. Synthesized alone, the store
took 261,753 um2 against 247,139 before. The form kept pops each SRAM
round robin over the partitions whose next word goes there (258,328 um2)
and gives the same ``end_four``. A third form, which popped a partition's
spare and pin words together, took 255,772 um2 and gained nothing, since the
two rarely held candidates at once.

Placement. The second write's cells start 1.0's spine at 71.9%. Placed at
the flow's 80%, the routed spine closed with no violation, but the repair on
the routes left the resolver's compare path 0.048 ns short: a four-input
NAND of one size, far from its load, which sizing could not mend. Two trials
of the repair did worse: running it again on the extracted routes of each
round read -0.048, -0.053 and -0.132 ns, and a margin of 0.45 ns read -0.748
ns. Neither was kept. Placed at 76%, with the same netlist, the top closed
at +0.229 ns setup and +0.066 ns hold, and was 78.9% full once placed
(``make check-floorplan``, against 80%). SP's spine, which is wider, starts
at 60.9%, and its top closed at +0.172 and +0.067 ns at its own density.

Overflow count. The resolver adds the second word of a merged pair to
``resolver_overflow`` when its key finds no entry, so the count no longer
depends on where the words stand in a region.

Whole runs
----------

1.0's whole run of ``339e801`` (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10`` on a clean checkout, 50 minutes, with SP's layout beside
it):

.. code-block:: text

   SIGNOFF PASS prach_part: 28 passed
   SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 24457 sinks, insertion 2.960 ns (limit 5.1),
     skew 0.690 ns (limit 0.8), SRAM early by 0.192 ns (limit 0.3)
   LISTED VDD: 5.30 mV with the rails tied, the sign-off 5.88 mV
     (signoff/pending: flat_grid_part_vdd)

The open goal is the die area of 7.387 mm2, as before, and every other
project check passed. The partition's inputs are those of ``b341a4c``, and
its slack, drop and power are the same. The tied-rail comparison of the
partition was tried again and still misses by 0.58 mV.

SP's layout of ``339e801``, built in its own clean checkout and signed off
there after 1.0's run (``make signoff VARIANT=sp SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10``), passed the sign-off at both levels, but flat timing of
both levels failed:

.. code-block:: text

   SIGNOFF PASS prach_part_sp: 28 passed
   SIGNOFF PASS prach_top_sp: 30 passed
   flat func  slow_1p08V_125C  setup WNS  -0.015 ns  hold WNS   0.226 ns
   FLAT TIMING FAIL: 2 of 6 sessions

The path runs from the last register of a scan chain in ``u_part0`` to
``scan_out[3]`` at the south edge. The chain ends in a lane far from the
partition's pin, which costs 0.98 ns inside the partition, and the spine
adds 0.86 ns. The flow's timing of the top alone had +0.172 ns on that port,
against a reference register that arrives 0.196 ns later than the one that
flat timing takes at the mean arrival of both levels. 1.0's partition keeps
55% of the period outside for its scan outputs for that reason, and SP's now
does the same (``d100342``). With it the paths across the partitions' edges
keep +0.394 ns flat in the trial layout, SP's partition closes
at +0.016 ns and its top at +0.215 and +0.075 ns, and flat timing passes in
every session. A trial that let the top's repair spend more area on the
routed layout passed flat timing with +0.051 ns, but only because the
mean-arrival reference moved to a register that shares more of the launch
clock's path. The path's arrival was unchanged, so the trial was not kept.

SP's whole run of ``d100342`` (``make signoff VARIANT=sp
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` on a clean checkout, 53 minutes):

.. code-block:: text

   SIGNOFF PASS prach_part_sp: 28 passed
   SIGNOFF PASS prach_top_sp: 30 passed
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 25875 sinks, insertion 2.738 ns (limit 5.1),
     skew 0.595 ns (limit 0.8), SRAM early by 0.278 ns (limit 0.3)
   SPARES PASS: 57 clusters (at least 54), reach 143.8 um (at most 150)
   SPARES PASS: 53 clusters (at least 50), reach 138.3 um (at most 150)

Every other project check passed. The hand-off views of both designs were
built and read back in the runs' checkouts after the runs
(``runs/handoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, ``b341a4c``
     - 1.0, ``339e801``
     - SP, ``bd12ddf``
     - SP, ``d100342``
   * - top's cells (sign-off's ``size``)
     - 28,324
     - 29,309
     - 28,324
     - 29,309
   * - partition setup and hold
     - +0.075 and +0.085 ns
     - +0.075 and +0.085 ns
     - +0.105 and +0.103 ns
     - +0.019 and +0.094 ns
   * - top setup and hold
     - +0.226 and +0.066 ns
     - +0.230 and +0.066 ns
     - +0.289 and +0.074 ns
     - +0.216 and +0.075 ns
   * - flat setup and hold
     - +0.074 and +0.066 ns
     - +0.074 and +0.066 ns
     - +0.099 and +0.074 ns
     - +0.016 and +0.075 ns
   * - flat clock skew and SRAM lead, slow
     - 0.692 and 0.192 ns
     - 0.690 and 0.192 ns
     - 0.765 and 0.250 ns
     - 0.595 and 0.278 ns
   * - mutants, partition and top
     - 27 and 28 of 30
     - 27 and 28 of 30
     - 26 and 28 of 30
     - 26 and 28 of 30
   * - power of the block
     - 250.61 mW
     - 251.52 mW
     - 262.11 mW
     - 262.60 mW

SP's margins are small: its flat setup is a path inside the partition, and
its SRAM lead is 0.022 ns within the limit. Neither was worked on further.
