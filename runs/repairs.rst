RTL repairs and the layouts after them
======================================

Five faults of the RTL of ``6806fc9``, shared by release 1.0 and the
single-port derivative, were mended (design review, RT-4 to RT-7 and OC-1),
and both designs were laid out and signed off again. Every run below was made
on the machine named in ``runs/table.rst`` at the flow's thread counts.

Cases before and after
----------------------

Each fault has a case that fails on the RTL of ``6806fc9`` and passes on the
repaired RTL. The folded runs carry the new cases after their own.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - on ``6806fc9``
   * - overlapping occasions of two beam groups
     - ``flags`` (cases ``overlap`` and ``overlap_part``)
     - occasion 0 with one repetition (power 2,946 where 14,112 is due),
       occasion 1 reported 41,844 cycles after its last sample,
       ``smpK_ready`` low in 77,174 cycles
   * - the same, four groups back to back (review, OC-2)
     - ``bursty`` (case ``groups``)
     - ``smpK_ready`` low in 83,948 cycles at the input rate
   * - candidates of a third occasion (review, OC-3)
     - ``bursty`` (case ``regions``)
     - 7 reports where 9 are due, 2 candidates in ``candidate_overflow``
   * - ``rst_n`` into the AHB-Lite slave
     - ``reset_core_skew`` (``make reset-skew``)
     - ``core_up`` changed at the slave 0.200 ns before an ``hclk`` edge
   * - ``hresetn`` against the crossing's capture
     - ``reset_host_capture`` (``make reset-skew``)
     - a STAGE write of ``0214`` became a COMMIT of beam 5, and one of
       ``0210`` a SCHED write
   * - a COMMIT cut by ``rst_n``
     - ``commit_reset`` (``make reset-skew``)
     - beam 9 read a mix of old and staged words, and beam 0 word 0 was
       written with zeros
   * - ``rpt_valid`` at the start of BIST
     - ``mbist``
     - ``rpt_valid`` fell 19 cycles after Update-DR with no transfer

The skew runs delay nets inside the design, which the sign-off's bench may
not do, so a bench of their own wraps the testbench
(``tb/prach_skew_tb.sv``). The new cases were first separate runs. The
sign-off's bench takes at most twelve, so they joined ``flags``, ``bursty``
and ``mbist``.

Review of the occasion handling
-------------------------------

The first repair kept four occasion slots and two candidate regions in each
partition. Its review (OC-2 to OC-7) showed three groups of beams with
back-to-back occasions stalling two streams, and a third occasion's
candidates lost with aligned flags. The slots became eight at the top and four
in each partition, counted only for occasions with an active beam there, and
the regions eight in a pool. Eight slots in every partition as well added 250
registers and 1,675 cells to each, and were dropped.

Partition of 1.0
----------------

The first route of the repaired partition stopped in the first global
route, with congestion at the mouth of the north band:

.. code-block:: text

   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill,
     up to 137% near (676.8, 1224.0) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The route of ``6806fc9`` shows the spot at 170% near (676.8, 1180.8) um in
its first global route and routes clean. The stage now lets the first global route end with
congestion and judges the detailed router's count. The partition routed with
no violation, setup +0.103 ns and hold +0.088 ns at the stage's timing, and
starts at 62.1%.

Partition of SP
---------------

On SP's frozen outline the repaired partition starts at 65.3%, against the
specified 63%. Its layout routed clean, but setup missed after the three ECO
rounds on a lane's accumulator, whose multiply had been spread over a long
wire:

.. code-block:: text

   part_eco_round2 slow: wns max -0.205
   part_eco_round3 slow: wns max -0.156
   Endpoint: u_correlator.u_lanes.gen_lane[17].u_lane.acc_i[21]

The partition grew to keep 63%. Six rows at its foot (1,149.12 um) moved the
crowding into the band between the ring pair and the profile pair:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
     up to 189% near (748.8, 619.2) um.
   router: 2337 violations after detailed routing

The rows went into that band instead, which also took the hot spot of the
frozen outline's run (136% near (403.2, 792.0) um). With the final RTL the
partition is 1,176.00 x 1,152.90 um, its inner band 196.56 um, it starts at
63.2%, routes with no violation and met setup by +0.183 ns and hold by
+0.075 ns at the stage's timing.

Tops
----

The floorplan sizes the spine from its cells at 56%, so both dies widened:
1.0 to 2,807.52 x 2,683.80 um (7.535 mm2) and SP to 2,899.68 x 2,366.28 um
(6.861 mm2). The first 1.0 top missed setup by 0.029 ns in the candidate
store, from the resolver's current slot through the region lookup, the wait
decision and the round robin to a region's count. The current slot's regions
are now registered beside it when it is chosen, since they no longer change,
and both tops met timing (1.0 +0.350 ns, SP +0.324 ns at the stage's timing).
The sign-off configurations' power sources moved to the taps' new places.

Whole runs of b254821
---------------------

SP's whole run of ``b254821`` (``make signoff VARIANT=sp SIGNOFF_FLAGS=--record
SIGNOFF_CORES=14`` on a clean checkout, 2,074 s):

.. code-block:: text

   SIGNOFF OPEN prach_part_sp (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN prach_top_sp (not signed off): 29 passed; open: levels
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 25581 sinks, insertion 2.833 ns (limit 5.1),
     skew 0.837 ns (limit 0.8), SRAM early by 0.097 ns (limit 0.3)
   CLOCK FAIL: 1 of 3 corners
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power
   SPARES PASS: 57 clusters (at least 54), reach 145.3 um (at most 150)
   SPARES PASS: 53 clusters (at least 50), reach 141.4 um (at most 150)

The partition's mutants caught 25 of 30 against 26 (``tb/survivors.rst``),
and the top's ``levels`` check takes the partition's open verdict. The flat
clock skew at the slow corner is 0.837 ns against 0.8 ns, where release 1.2
had 0.783 ns. The partition's own tree spreads its registers over 0.462 ns
(insertion 1.565 to 2.027 ns at the slow corner, in its timing stage), and
the top's tree was balanced to the latest of them (next section).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``cdfd800``)
     - after the repairs (``b254821``)
   * - SP partition setup and hold
     - +0.183 and +0.093 ns
     - +0.184 and +0.075 ns
   * - SP top setup and hold
     - +0.369 and +0.073 ns
     - +0.324 and +0.072 ns
   * - flat setup and hold
     - +0.183 and +0.008 ns
     - +0.183 and +0.034 ns
   * - flat clock skew, slow
     - 0.783 ns
     - 0.837 ns
   * - die
     - 6.589 mm2
     - 6.861 mm2
   * - power of the block
     - 235.68 mW
     - 251.13 mW
   * - partition drop, VDD and VSS
     - 0.405% and 0.497%
     - 0.414% and 0.511%

1.0's whole run of the same commit followed on the same checkout (1,913 s):

.. code-block:: text

   SIGNOFF PASS prach_part: 28 passed
   SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 24163 sinks, insertion 2.796 ns (limit 5.1),
     skew 0.796 ns (limit 0.8), SRAM early by 0.345 ns (limit 0.3)
   CLOCK FAIL at slow_1p08V_125C: u_part1/u_symbol_writer.g_beam[2].u_ring.u_macro early by 0.345 ns
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power
   tap currents: VDD: 5.26 mV with the rails tied under the cells, where the sign-off reads 6.88 mV
   make[1]: *** [flow/checks.mk:187: flat-grid] Error 1

The top is open on its die area alone (7.5348e+06 um2), as 1.0 was. The
partition's figures: setup +0.103 ns, hold +0.088 ns, drop 0.573% and
0.505%, 48.08 mW, mutants 26 of 30 and 17 of 20. The top's: setup +0.350 ns,
hold +0.072 ns, drop 0.379% and 0.369%, 238.74 mW for the block, mutants 26
of 30 and 19 of 20. The clock check fails on ring 2 of ``u_part1``, whose
SRAM is clocked 0.345 ns before its read registers at the slow corner. This
is the lead that release 1.2 mended in SP with 16x buffers on clock branches
over 380 um, a setting that 1.0's flow did not take.

``make flat-grid`` also failed for 1.0, after its flat figures had passed.
Its last step solves the partition alone with the rails tied under the
cells' pins and compares the drop with the sign-off's (``scripts/tap_currents.py``),
and on ``VDD`` it read 5.26 mV where the sign-off read 6.88 mV, beyond the
0.5 mV allowed. It went unnoticed when this record was first written. The next whole run
repeats it (below).

Flat clock
----------

The top's tree builder balances the spine's registers to the latest register
in each partition's timing view (its ``max_clock_tree_path``, 1.85 to 2.34 ns
at the slow corner in SP's view), not to the bulk of the partition's
registers. In SP's flat analysis of ``b254821`` at the slow corner, under the
late derate, the spine's registers arrived at a median of 2.770 ns and the
partitions' at 2.310 ns. The skew ran from the spine's latest register
(2.833 ns, ``u_detect.u_resolver.entry_timing[247]``) to a partition's
earliest under the early derate (1.997 ns, lane 17's ``chain_q`` in
``u_part2``). 1.0 showed the same gap, 2.730 against 2.370 ns.

Two ``sg13g2_buf_8`` now stand ahead of each partition's clock pin, put in
after the tree is built (``flow/top_cts.tcl``). They moved the clock tree
latency at ``u_part2/clk`` from 2.119 to 2.300 ns in SP's tree stage, which
centres the partitions' registers on the spine's. 1.0's partition also takes
the 16x buffers on 8x clock branches over 380 um (eight of them), which
brought ring 2's SRAM nearer its read registers. The checks on the layouts
built from the routed partitions of ``b254821``:

.. list-table::
   :header-rows: 1

   * - check at the slow corner
     - ``b254821``
     - with the buffers and the 16x branches
   * - SP skew, flat
     - 0.837 ns
     - 0.707 ns
   * - 1.0 skew, flat
     - 0.796 ns
     - 0.585 ns
   * - 1.0 SRAM ahead of its read registers
     - 0.345 ns
     - 0.248 ns
   * - SP and 1.0 top setup at the stage's timing
     - +0.324 and +0.350 ns
     - +0.315 and +0.148 ns

1.0's top loses setup on paths out of the partitions, which now launch later,
and keeps +0.148 ns. Flat timing passed in every session of both designs.

Whole runs of 9449769
---------------------

SP's whole run of ``5eac4e1``, with the clock buffers and the ``mbist`` case,
gave SIGNOFF PASS at both levels and passed every project check. Its
partition's mutants caught 26 of 30, mutant 23 among them. The two cases for
the tops' survivors followed in ``9449769``, which changes only the testbench,
and both designs were run again on clean checkouts of it (``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``, 1.0 in 1,732 s, then SP in
1,861 s). The final DEFs of both 1.0 runs, ``9548cec`` and ``9449769``, are
byte-identical, and so are those of SP's two runs.

1.0:

.. code-block:: text

   SIGNOFF PASS prach_part: 28 passed
   SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 24163 sinks, insertion 2.781 ns (limit 5.1),
     skew 0.585 ns (limit 0.8), SRAM early by 0.248 ns (limit 0.3)
   CLOCK PASS: 3 corners
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power
   tap currents: VDD: 5.30 mV with the rails tied under the cells, where the sign-off reads 6.90 mV
   make[1]: *** [flow/checks.mk:187: flat-grid] Error 1

SP:

.. code-block:: text

   SIGNOFF PASS prach_part_sp: 28 passed
   SIGNOFF PASS prach_top_sp: 30 passed
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 25581 sinks, insertion 2.871 ns (limit 5.1),
     skew 0.707 ns (limit 0.8), SRAM early by 0.097 ns (limit 0.3)
   CLOCK PASS: 3 corners
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power
   SPARES PASS: 57 clusters (at least 54), reach 145.3 um (at most 150)
   SPARES PASS: 53 clusters (at least 50), reach 141.4 um (at most 150)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, ``b254821``
     - 1.0, ``9449769``
     - SP, ``b254821``
     - SP, ``9449769``
   * - partition setup and hold
     - +0.103 and +0.088 ns
     - +0.237 and +0.103 ns
     - +0.184 and +0.075 ns
     - +0.184 and +0.075 ns
   * - top setup and hold
     - +0.350 and +0.072 ns
     - +0.149 and +0.074 ns
     - +0.324 and +0.072 ns
     - +0.315 and +0.064 ns
   * - flat clock skew and SRAM lead, slow
     - 0.796 and 0.345 ns
     - 0.585 and 0.248 ns
     - 0.837 and 0.097 ns
     - 0.707 and 0.097 ns
   * - mutants, partition and top
     - 26 and 26 of 30
     - 27 and 28 of 30
     - 25 and 26 of 30
     - 26 and 28 of 30
   * - power of the block
     - 238.74 mW
     - 239.37 mW
     - 251.13 mW
     - 251.23 mW

The flat-grid step that fails for 1.0 solves the partition alone twice from
the same network: as written (8.08 mV on ``VDD``, as the router's own drop
analysis reports) and with the rails tied under each run of abutting cells
(5.30 mV). The sign-off's analysis reads 6.90 mV, at the east edge near
(1157, 106) um, where the tied model reads 5.07 mV. Its resistances, feed
points and cell powers are those of the model, and both draw 40.24 mA. Set
beside each other cell by cell, the two maps differ by a slope across the
partition, the sign-off up to 1.6 mV lower in the west and 0.8 mV higher in
the east, averaged over 200 um squares. Keeping the via resistors that the
model leaves out (87 on ``VDD``) lowers the tied drop to 4.39 mV, so they
are not the cause. The sign-off's database cannot be read by the router for
a direct comparison (a different schema). The cause is open.
