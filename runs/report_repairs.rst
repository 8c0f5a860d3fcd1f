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

Partition of 1.0
----------------

The repaired partition's first route stopped with 51 shorts on Metal5 over
the north end of the SRAM column (x 3 to 620 um, y 1,150 to 1,217 um), after
64 passes that had levelled off between 51 and 65:

.. code-block:: text

   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill,
     up to 204% near (662.4, 1180.8) um.
   Error: part_route.tcl, 82 the router left 51 violations

The shorted nets ran from the north band, above the SRAM column, to the
sample reader at about (600, 920) um, for example ``rebuffer10018/X`` at
(293, 1228) um to ``u_correlator.u_reader.sample3_i[8]``. Placement at a
density of 72% had put 48 of the reader's registers, 12 of the power unit's
and 404 repair buffers (208 before) in the north band. A round of rerouting
around the markers restarted at 3,536 violations and ended at 74. The
placer's routing-driven mode with the global router's demand gave the same
placement. The placer now spreads the cells to 66%, about their placed
utilization, and the partition routed clean in 15 passes. Of the settings
tried on the way, 67% left 3,513 violations after six passes and was
stopped, and 68% routed clean but the repair on the routes left setup at
-0.230 ns on the memory test's compare and a lane's accumulator. The
floorplan check holds the placed partition to 72%, the density at which it
was first seen to route (``placed_utilization_limit``), where it had held it
to the placer's own target.

The top then missed setup by 0.026 ns on ``scan_out[3]``. Chain 3 ends in
lane 0, far from the partition's pins, so the partition's view gave 4.47 ns
from the clock to that pin, 0.47 ns more than the layout before, and the
spine's buffers to the south edge took another 1.05 ns against the top's 40%
budget. The partition's layout settings give its scan outputs 55% of the
period outside (``scan_output_share``, read by the partition's SDC), and the
partition's repair brought the path in. SP's partition keeps the shared 45%.

Top of 1.0
----------

The resolver's second candidate register doubled the registers that the tree
clocks a level early, and the net above them had no room for five more
branches under the fanout limit of 8. The branches that a net has no room for
now hang from the nearest nets at the same depth of the tree. With the spine
fixed at 391.68 um the top's cells start at 70.2%:

.. code-block:: text

   spine: 448801 um2 of cells, 70529 more after the scan swap, 303586 um2 of
     SRAMs with halos, 391.68 um wide at 70.2%

The route ended with no violation. The repair on the routes, with 0.1 ns in
hand, left the resolver's one-cycle loop at -0.026 ns once extracted, and
with 0.3 ns it met: setup +0.226 ns and hold +0.066 ns at the stage's timing.
The floorplan stops beyond 71%.

SP
--

At the sizing of 56% the top's new cells widened SP's spine and its die to
6.917 mm2, away from the taps of its sign-off configuration, and the sign-off
failed its drop check. In the same whole run (``2898157``) the partition's
routed clock spread by 0.893 ns (0.462 ns before), because global routing
crowded the band between the ring pair and the profile pair to 134% and took
the non-default rule off eleven clock nets, and the flat clock check read
1.140 ns of skew against 0.8 ns:

.. code-block:: text

   SIGNOFF FAIL prach_top_sp (not signed off): 29 passed; failed: ir
   clock clk at slow_1p08V_125C: 25826 sinks, insertion 3.305 ns (limit 5.1),
     skew 1.140 ns (limit 0.8), SRAM early by 0.202 ns (limit 0.3)
   FLAT TIMING FAIL: 5 of 6 sessions

SP's spine now stays at its released 507.36 um (the cells start at 59.5%), and
its partition is placed at 68%, about its placed utilization, as 1.0's is.
The partition routed clean, the top met setup by +0.264 ns and hold by +0.074
ns at the stage's timing, and the flat clock check read 0.765 ns of skew at
the slow corner.

Whole runs
----------

1.0's whole run of ``b341a4c`` and SP's of ``bd12ddf`` (``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` on clean checkouts, 43 and 46
minutes, each with other work beside it):

.. code-block:: text

   SIGNOFF PASS prach_part: 28 passed
   SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 24400 sinks, insertion 2.944 ns (limit 5.1),
     skew 0.692 ns (limit 0.8), SRAM early by 0.192 ns (limit 0.3)
   LISTED VDD: 5.30 mV with the rails tied, the sign-off 5.88 mV
     (signoff/pending: flat_grid_part_vdd)

   SIGNOFF PASS prach_part_sp: 28 passed
   SIGNOFF PASS prach_top_sp: 30 passed
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 25818 sinks, insertion 2.893 ns (limit 5.1),
     skew 0.765 ns (limit 0.8), SRAM early by 0.250 ns (limit 0.3)
   SPARES PASS: 57 clusters (at least 54), reach 146.0 um (at most 150)

Every other project check passed in both. The open goal of 1.0's top is its
die area of 7.387 mm2. The partition's tied drop on ``VDD`` misses the
sign-off's by 0.58 mV, where the layout of ``9449769`` missed it by 1.60 mV
(``runs/grid_tied.rst``); the gap on the new layout was not traced.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, ``9449769``
     - 1.0, ``b341a4c``
     - SP, ``9449769``
     - SP, ``bd12ddf``
   * - die
     - 7.535 mm2
     - 7.387 mm2
     - 6.861 mm2
     - 6.861 mm2
   * - top's cells (sign-off's ``size``)
     - 26,474
     - 28,324
     - 26,474
     - 28,324
   * - partition setup and hold
     - +0.237 and +0.103 ns
     - +0.075 and +0.085 ns
     - +0.184 and +0.075 ns
     - +0.105 and +0.103 ns
   * - top setup and hold
     - +0.149 and +0.074 ns
     - +0.226 and +0.066 ns
     - +0.315 and +0.064 ns
     - +0.289 and +0.074 ns
   * - flat clock skew and SRAM lead, slow
     - 0.585 and 0.248 ns
     - 0.692 and 0.192 ns
     - 0.707 and 0.097 ns
     - 0.765 and 0.250 ns
   * - mutants, partition and top
     - 27 and 28 of 30
     - 27 and 28 of 30
     - 26 and 28 of 30
     - 26 and 28 of 30
   * - power of the block
     - 239.37 mW
     - 250.61 mW
     - 251.23 mW
     - 262.11 mW

CI (``.ci/run`` with an empty HOME on a clean clone of ``320a030``) passed 35
of 35 steps in 29 minutes, with SP's whole run beside it. The check of the
top's testbench, coverage and mutants took 851 s, against about 580 s before
the new cases.
