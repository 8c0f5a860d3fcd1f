Sign-off of the single-port derivative
======================================

Foremast-PRACH-SP's symbol buffers are single-port 256x32 SRAMs where the
requirements name two-port ones, its one deviation from the requirements.
The whole run is ``make signoff VARIANT=sp SIGNOFF_FLAGS=--record`` on a clean
checkout of one commit: both SP levels' layouts, ``signoff run -j 8 --record
signoff/prach_part_sp.toml``, then the same for ``prach_top_sp``, then the
project's own checks. The configurations are 1.0's with the single-port
symbol buffer and its fault model, the taps at SP's coordinates and the
ring-fill case as an extra bench.

Whole run of ``88f3ce1``
------------------------

Both levels signed off. The run took 47 minutes, 24 of them in the
partition's sign-off and 16 in the top's:

.. code-block:: text

   SIGNOFF PASS prach_part_sp: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS prach_top_sp: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_part_sp``
     - ``prach_top_sp``
   * - outline
     - 1,176.00 x 1,126.44 um (1.325 mm2)
     - 2,848.32 x 2,313.36 um (6.589 mm2, 1.231:1), goal 7 mm2
   * - synthesized cells
     - 32,368
     - 21,674
   * - setup slack, slow, ``func`` and ``mbist``
     - +0.105 ns
     - +0.368 ns, with the partition's Liberty views
   * - hold slack, fast
     - +0.079 ns
     - +0.072 ns
   * - power on the bench run ``workload``, typical corner
     - 46.99 mW
     - 227.90 mW
   * - static drop, limit 1.0% and 0.6%
     - 0.397% on VDD (4.76 mV), 0.463% on VSS (5.55 mV)
     - 0.345% on VDD (4.14 mV), 0.317% on VSS (3.80 mV)
   * - both levels added at 1.25 times the power, limit 2%
     - 0.927% on VDD, 0.974% on VSS
     - 
   * - DRC, LVS, routing, antenna
     - no fault
     - no fault
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control logic
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - bench: symbol, latency, stall
     - 8,920, 9,360 (10,121 in ``overflow``), 0 cycles
     - the same
   * - RTL simulation of the twelve runs
     - 35.8 s
     - 35.9 s

The worst paths, from the sign-off's reports:

.. code-block:: text

   prach_part_sp
   setup +0.105  slow func,mbist  u_correlator.u_profile.mem_dout[24] -> gen_search[0].u_engine.field_mask[1]
         +0.110  slow func,mbist  u_correlator.u_reader.sample3_q[1] -> gen_lane[15].u_lane.acc_i[21]
   hold  +0.079  fast all modes   cfg_data[22] -> u_param_bank.data_r[22]
   prach_top_sp
   setup +0.368  slow func,mbist  u_detect.u_store.u_cand_sram0.u_macro -> u_detect.u_store.read_data[44]
         +0.376  slow func,mbist  u_detect.u_store.u_cand_sram0.u_macro -> u_detect.u_store.read_data[37]
   hold  +0.072  fast func,mbist  u_test.u_ijtag.u_status_sync.stage1[2] -> q[2] (tck)

The partition's ECO stage needed its second round here (``layout_sp.rst``).
The partition's mutant survivors are 8, 12, 22 and 23 over all modules and 93,
95 and 99 in control logic, and the top's 9, 29, 92 and 108
(``tb/survivors.rst``).

The project's checks on the same layouts, from the end of the run:

.. code-block:: text

   SCAN CHAINS PASS: 20 chains, 23818 registers, longest 1286
   SCAN SHIFT PASS: 20 chains, 23818 registers, 256 bits through each
   XPROP PASS: 42 outputs known in 416 samples, during and after the three resets
   MBIST PASS: IDCODE 0f05a001, 5 groups done without fail within 2903 core cycles
   CURRENT DENSITY PASS: 492642 resistors at 1.25 times the files' power, worst 31.1% of the LEF limit, 0 above 70%
   CURRENT DENSITY PASS: 385874 resistors at 1.25 times the files' power, worst 29.6% of the LEF limit, 0 above 70%
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power

The flat timing and clock checks failed in that run without a message: the
flat session read 1.0's SRAM list and stopped at the link of the single-port
macro (ORD-2013). After the fix (``bc795f7``) both ran again on the same run's
netlists and parasitics:

.. code-block:: text

   flat func  slow_1p08V_125C  setup WNS   0.105 ns  hold WNS   0.226 ns
   flat func  fast_1p32V_m40C  setup WNS   1.891 ns  hold WNS   0.039 ns
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 23744 sinks, insertion 2.684 ns (limit 5.1), skew 0.667 ns (limit 0.8), SRAM early by 0.256 ns (limit 0.3)
   clock clk at typ_1p20V_25C: 23744 sinks, insertion 1.691 ns (limit 5.1), skew 0.421 ns (limit 0.8), SRAM early by 0.157 ns (limit 0.3)
   clock clk at fast_1p32V_m40C: 23744 sinks, insertion 1.147 ns (limit 5.1), skew 0.293 ns (limit 0.8), SRAM early by 0.109 ns (limit 0.3)
   CLOCK PASS: 3 corners

The flat grid check of that run gave 189.92 mA a rail, with 49.35 mA (26.0%)
of ``VDD`` on the north-east tap and 27.12 mA (14.3%) on the south-east one,
while the sign-off's own drop at the top was even on both rails. The check had
counted via resistors that the router's drop analysis misplaces under the tap
straps (``tools/README.rst``). The flat-grid check of ``f4acb36`` on the
layouts of the whole run of ``88f3ce1`` leaves out 604 of them on ``VDD`` and
689 on ``VSS``, and gives every tap 19.2% to 20.3% of a rail. Its flat drop at
1.25 times the power is 0.878% on ``VDD`` and 0.892% on ``VSS`` (0.802% and
0.887% in the run). The same model reads the partition alone at 8.18 and
8.12 mV, against the sign-off's 4.76 and 5.55 mV, and that gap is still open,
as for 1.0 (``grid_flat.rst``). It was traced later to the rails under the
cells (``grid_channel_model.rst``).

Whole run of ``ddc6113``
------------------------

With the fixes of the checks and the ``slot_order`` case in place, a whole
run of ``ddc6113`` (``make signoff VARIANT=sp`` on a clean checkout, without
``--record``, 38 minutes) passed in one piece and ended without error. It
gave the final DEFs of ``88f3ce1`` byte for byte (88788f14… and 854559bb…),
every recorded figure within the record's bounds, and the flat timing, clock
and grid figures above. The partition's control survivor 95 is now caught
(18 of 20):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prach_part_sp: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS prach_top_sp: 31 passed; not applicable: frozen, rebuilt, faults
   SCAN CHAINS PASS: 20 chains, 23818 registers, longest 1286
   SCAN SHIFT PASS: 20 chains, 23818 registers, 256 bits through each
   XPROP PASS: 42 outputs known in 416 samples, during and after the three resets
   MBIST PASS: IDCODE 0f05a001, 5 groups done without fail within 2903 core cycles
   FLAT TIMING PASS: 6 sessions
   CLOCK PASS: 3 corners
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power

Rebuilt in CI
-------------

The CI run of ``1f06d62`` (``.ci/run`` on a clean clone, 24 minutes) built both
SP levels from synthesis again and gave the final DEFs of this run byte for
byte (partition 88788f14…, top 854559bb…), and those of release 1.0 as well
(4598e636… and af24b0a5…).

Earlier clean runs
------------------

.. list-table::
   :header-rows: 1

   * - commit
     - result
   * - ``7615238``
     - the partition's timing stage stopped on -0.013 ns of setup after the
       ECO stage, so its sign-off did not run; the top's sign-off failed
       ``slack`` on the partition's view (``min_period`` -0.013 ns at
       ``u_part0/clk``) and ``lvs`` on the unsigned partition, and was stopped
       before its DRC ended
   * - ``12f0bbd``
     - the ECO's second round met setup, but the timing stage stopped on an
       SRAM address pin 0.01 ns over its slew limit; stopped during the top's
       sign-off

Both are described in ``layout_sp.rst``.
