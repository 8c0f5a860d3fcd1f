Sign-off of the routed top
==========================

Each whole run below is ``make signoff`` on a clean checkout of one commit:
the partition's whole run first, then ``signoff run -j 8 --record
signoff/prach_top.toml``, one run at a time. The top's configuration feeds the
grid at the chip's five taps, gives every tool three times its usual time and
runs the kit's main DRC rules.

Final layout, whole run of ``1f50ba0``
--------------------------------------

The run was made on the machine that replaced the earlier one, from the same
flow as ``456b3ed``, and its layout differs from global placement on
(``signoff_part.rst``). A first run of ``6ccf27f`` gave the same final DEF
(sha256 af24b0a5…). The top's run took 17 minutes after the partition's pass:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 637 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 7.3893e+06 (at most 7e+06) [open: ...]
   SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals

The outline is again the only open item.

.. list-table::
   :header-rows: 1

   * - figure
     - ``456b3ed``, earlier machine
     - ``1f50ba0``, this machine
   * - setup slack, ``func`` and ``mbist`` slow, with the partition's
       Liberty views
     - +0.292 ns
     - +0.116 ns
   * - hold slack, fast
     - +0.068 ns
     - +0.072 ns
   * - cell area, wire length
     - 476,962 um2, 2.223 m
     - 484,857 um2, 2.317 m
   * - power on the bench run ``workload``, typical corner
     - 231.1 mW
     - 234.1 mW
   * - static drop, fed at the five taps
     - 0.48% on VDD, 0.46% on VSS
     - 0.529% on VDD (6.34 mV), 0.548% on VSS (6.58 mV), limit 0.6%
   * - clock latency and skew, slow corner
     - 2.464 ns, 0.350 ns, port skew 0.259 ns
     - 2.511 ns, 0.334 ns, port skew 0.283 ns
   * - DRC, LVS, routing, antenna
     - no fault
     - no fault
   * - mutants
     - 28 of 30 and 18 of 20
     - the same survivors (10, 29, 92 and 108)

The top's setup slack fell by 0.176 ns. Its worst paths are still those of the
resolver, from a candidate word into the entry table.

.. code-block:: text

   setup +0.116  slow func,mbist  u_detect.u_resolver.cand_word[45] -> entry_timing[114]
         +0.128  slow func,mbist  u_detect.u_resolver.cand_word[45] -> entry_timing[112]
         +0.134  slow func,mbist  u_detect.u_resolver.cand_word[45] -> entry_timing[113]
   hold  +0.072  fast all modes   u_test.u_tap.u_reset_sync.stage1 -> stage2 (tck)
         +0.098  fast all modes   u_test.u_ijtag.u_status_sync.stage1[4] -> q[4] (tck)
         +0.100  fast all modes   u_detect.u_resolver.cand_low[3] -> staged_word[0]

The project's checks on the same layouts, from the end of the run:

.. code-block:: text

   SCAN CHAINS PASS: 20 chains, 22938 registers, longest 1286
   SCAN SHIFT PASS: 20 chains, 22938 registers, 256 bits through each
   XPROP PASS: 42 outputs known in 416 samples, during and after the three resets
   MBIST PASS: IDCODE 0f05a001, 5 groups done without fail within 2903 core cycles
   FLAT TIMING PASS: 6 sessions
   CLOCK PASS: 3 corners
   CURRENT DENSITY PASS: 498459 resistors at 1.25 times the files' power, worst 32.1% of the LEF limit, 0 above 70%
   CURRENT DENSITY PASS: 390789 resistors at 1.25 times the files' power, worst 32.4% of the LEF limit, 0 above 70%
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power

Flat timing read setup +0.085 ns (``smp0_ready``, slow) and hold +0.017 ns
(``scan_in[16]``, fast), against +0.101 ns and +0.057 ns in the run of
``456b3ed``. The flat grid is recorded in ``grid_flat.rst``.

Final layout, whole run of ``456b3ed``
--------------------------------------

The commit carries the two bench fixes below and pads removal from ``rst_n``
to 0.15 ns, after flat timing of ``9d07c3b`` missed it by 0.020 ns. The top's
layout therefore differs from that of ``9d07c3b`` from the clock tree on. The
run took 27 minutes after the partition's pass:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 648 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1323 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 7.3893e+06 (at most 7e+06) [open: ...]
   SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals

The outline is the only open item.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` and ``mbist`` slow
     - +0.292 ns, with the partition's Liberty views (the flow: +0.292 ns)
   * - hold slack, fast
     - +0.068 ns (the flow: +0.068 ns)
   * - power on the bench run ``workload``, typical corner
     - 231.1 mW
   * - static drop, fed at the five taps
     - 0.48% on VDD (5.72 mV), 0.46% on VSS (5.53 mV), limit 0.6%
   * - clock latency and skew, slow corner
     - 2.464 ns mean arrival, 0.350 ns skew, 0.259 ns port skew
   * - DRC (590 rules), LVS, routing, antenna
     - no marker, 13 of 13 LVS items, no open or short, no antenna fault
   * - gate-level runs
     - every run passes on both netlists from every start
   * - mutants
     - 28 of 30 and 18 of 20 (survivors 10, 29, 92 and 108)

Worst paths (``scripts/worst_paths.py``):

.. code-block:: text

   setup +0.292  slow func,mbist  u_detect.u_resolver.entry_power[64] -> entry_near[3]
         +0.346  slow func,mbist  u_detect.u_resolver.entry_beam[73] -> entry_timing[148]
         +0.348  slow func,mbist  u_detect.u_resolver.entry_beam[113] -> entry_timing[230]
         +0.352  slow func,mbist  u_detect.u_resolver.entry_beam[73] -> entry_timing[149]
         +0.357  slow func,mbist  u_detect.u_resolver.entry_beam[113] -> entry_timing[224]
   hold  +0.068  fast all modes   u_test.u_tap.u_reset_sync.stage1 -> stage2 (tck)
         +0.074  fast all modes   u_test.u_ijtag.u_status_sync.stage1[4] -> q[4] (tck)
         +0.095  fast all modes   u_detect.u_resolver.cand_word[0] -> report_data[47]
         +0.096  fast all modes   u_detect.u_resolver.cand_word[35] -> u_test.u_run_sync.stage1[4]
         +0.100  fast all modes   u_detect.u_resolver.cand_word[30] -> staged_word[40]

The project's checks on the same layouts, from the end of the run:

.. code-block:: text

   SCAN CHAINS PASS: 20 chains, 22938 registers, longest 1286
   SCAN SHIFT PASS: 20 chains, 22938 registers, 256 bits through each
   XPROP PASS: 42 outputs known in 416 samples, during and after the three resets
   MBIST PASS: IDCODE 0f05a001, 5 groups done without fail within 2903 core cycles
   FLAT TIMING PASS: 6 sessions (setup +0.101 ns, hold +0.057 ns)
   CLOCK PASS: 3 corners (insertion 2.676, 1.738 and 1.206 ns; skew 0.713, 0.448 and 0.308 ns)
   CURRENT DENSITY PASS: partition, worst 39.3% of the LEF limit, 0 above 70%
   CURRENT DENSITY PASS: top, worst 30.1% of the LEF limit, 0 above 70%

``make signoff`` ended with exit 0.

New outline, whole run of ``9d07c3b``
-------------------------------------

The top's run followed the partition's pass and took 23 minutes. Its verdict
was SIGNOFF FAIL, with 28 checks passed, ``gatesim`` failed and ``goals`` open:

.. code-block:: text

   FAIL  gatesim      11 of 24 items passed, 741 s
         fail synth/test=params: fails from seed1: %Error: prach_cand_queue.sv:94: Assertion failed
           in prach_tb.dut.u_u_part3.u_cand_queue: 'assert' failed.
         fail synth/test=mbist: fails from seed1, seed2, seed3, ones: ... 0 memories match the fault path
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL prach_top (not signed off): 28 passed; failed: gatesim; open: goals

Both failures lie in the bench's start-up and its fault model, not in the
design. In the top's synthesized netlist the partitions run from their RTL. A
reset synchronizer of the top that starts at 0 passes no falling edge to the
partition's ``rst_n``, and a simulated asynchronous clear acts on the edge
alone, so from one random start the partition kept its random state until the
first clock edge, where its candidate queue's assertion fired. In silicon the
clear is level-sensitive. The bench now holds ``test_mode`` high, which selects
the synchronizers' bypass, until the resets have fallen (``814564b``). The
flattened top also names the partitions ``u_u_partN``, which the fault model's
partition match missed. With both fixes the top's synthesized netlist passes
the ``params`` and ``mbist`` runs from seeds 1 and 3, rebuilt by hand from the
run's own command lines, and the RTL bench passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` and ``mbist`` slow
     - +0.217 ns, timed with the partition's Liberty views (the flow: +0.217 ns)
   * - hold slack, fast
     - +0.053 ns (the flow: +0.053 ns)
   * - power on the bench run ``workload``, typical corner
     - 231.1 mW
   * - static drop, fed at the five taps
     - 0.48% on VDD (5.72 mV), 0.47% on VSS (5.61 mV), limit 0.6%
   * - clock latency and skew, slow corner
     - 2.397 ns mean arrival, 0.346 ns skew, 0.263 ns port skew
   * - DRC (590 rules), LVS, routing, antenna
     - no marker, 13 of 13 LVS items, no open or short, no antenna fault
   * - mutants
     - 28 of 30 and 18 of 20 in control logic
   * - levels
     - the partition's run of the same commit says PASS
   * - goals
     - die area 7,389,253 um2 against 7,000,000, open and listed; latency
       9,360, symbol 8,920 and stall 0 cycles within their bounds

Worst paths (``scripts/worst_paths.py``):

.. code-block:: text

   setup +0.217  slow func,mbist  u_detect.u_resolver.entry_beam[113] -> entry_timing[230]
         +0.241  slow func,mbist  u_detect.u_resolver.entry_beam[113] -> entry_timing[228]
         +0.242  slow func,mbist  u_detect.u_resolver.entry_beam[113] -> entry_timing[224]
         +0.260  slow func,mbist  u_detect.u_resolver.cand_low[2] -> entry_near[29]
         +0.268  slow func,mbist  u_detect.u_resolver.entry_beam[113] -> entry_power[596]
   hold  +0.053  fast shift       rst_n -> u_core_reset.stage1 (removal)
         +0.055  fast shift       rst_n -> u_core_reset.stage2 (removal)
         +0.068  fast all modes   u_test.u_tap.u_reset_sync.stage1 -> stage2
         +0.074  fast all modes   u_test.u_ijtag.u_status_sync.stage1[4] -> q[4]
         +0.081  fast all modes   hresetn -> u_host_reset.stage1 (removal)

The layout of ``7f2f620`` is the same, and sign-off's parasitics, slack,
electrical, clocks, routing, antenna, LVS and DRC checks passed on it
(``signoff run --only``) after the whole partition run of that commit.

Old outline
-----------

``prach_top`` was signed off whole once, with
``signoff run signoff/prach_top.toml -j 8 --record`` under the machine's
sign-off lock, on run 10 of ``layout_top.rst`` (commit ``fc29489``) and the
routed partition's views and GDS of commit ``10648de``. The run started once
the partition's own whole run had ended, and took 27 minutes. The top's
configuration feeds the grid at the chip's five taps, gives every tool three
times its usual time and runs the kit's main DRC rules, as a release of a
block of over 10,000 cells does.

First run
~~~~~~~~~

Its verdict was SIGNOFF FAIL, with 24 checks passed, five failed and
``goals`` open (the outline, already listed). ``rebuilt``, ``frozen`` and
``faults`` have nothing to judge, and ``record`` wrote the top's figures into
``runs/signoff.csv`` for the first time.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, size, placement, grid, antenna
     - pass
     - 
   * - equiv, rtl
     - pass
     - 6 of 6 items each, with ``scan_en`` at 0
   * - bench
     - pass
     - 17 runs
   * - coverage
     - pass
     - 5 of 5 items
   * - routing
     - pass
     - no marker, no open or short
   * - macros
     - pass
     - 19 of 19 items
   * - parasitics, corners
     - pass
     - 
   * - slack
     - pass
     - 72 items; ``func`` setup +0.0096 ns slow and +1.736 ns fast, hold +0.239 ns
       slow and +0.070 ns fast; ``shift`` setup +6.502 ns slow; ``mbist`` as ``func``
   * - clocks
     - pass
     - 33 of 33 items
   * - constrained, exceptions, sdc
     - pass
     - 
   * - power
     - pass
     - each partition counted with the 77.74 mW of its own run
   * - ir
     - pass
     - 0.44% on VDD (5.28 mV) and 0.41% on VSS, against the top's 0.6%, fed at
       the five taps
   * - drc
     - pass
     - the kit's main rules, no marker; the partition and the SRAMs are black
       boxes here, and the partition passed DRC in its own run; density not checked
   * - lvs
     - pass
     - 13 of 13 items, with the partition and the SRAMs as black boxes
   * - mutants
     - pass
     - 5 survivors listed, in the peak search, the BIST march, the beam table's
       SRAM wrapper and the search control
   * - levels
     - fail
     - the partition's whole run says SIGNOFF FAIL
   * - goals
     - open
     - die area 8,604,050 um2 against 7,000,000; latency 9,366 cycles, a symbol in
       8,896 cycles and no stall, within their goals
   * - structure
     - fail
     - 8 unread inputs: ``hburst[2:0]``, ``hprot[3:0]``, ``htrans[0]``
   * - crossings
     - fail
     - 134 crossings with no entry, in ``func`` and ``mbist``
   * - electrical
     - fail
     - 41 pins over the slew limit at the slow corner in every mode, worst
       3.700 ns against 2.507 ns at ``u_detect.u_resolver.cand_word[43]``;
       2 pins at the typical corner
   * - gatesim
     - fail
     - 12 of 24: every run on the synthesized netlist fails from the third random
       start; every run on the final netlist passes

The worst setup path at sign-off runs from ``core_error`` of the host crossing
to ``hrdata`` of the AHB-Lite slave. The flow's own timing of the same layout
read +0.028 ns at its worst (the resolver loop), +0.240 ns and +0.072 ns of
hold, so it stays within 0.02 ns of sign-off.

Diagnosis
~~~~~~~~~

``structure`` and ``crossings`` failed for want of entries in the top's
configuration. The AHB-Lite slave never reads the burst and protection inputs
and tells a transfer by ``htrans[1]`` alone, so those inputs are now listed
under ``[[allow]]``. The crossings are the synchronizers of the interrupt, the
host handshake and the BIST start and status, the core's reset synchronizer
and its reset state taken into the host domain, and the data held on each side
of the host handshake, which is taken only on the synchronized request or
acknowledge. With these entries (commit ``9453d49``) both checks pass in a run
of ``--only structure,crossings`` on the same layout (7 of 7 and 9 of 9 items).

``electrical``: the registers that have no reset have their reset pins tied
high by one tie cell, which drives 4,432 pins. The placement's repair built a
tree of small buffers behind it, and one branch, a ``buf_1`` with 0.467 pF of
wire, reaches registers of the candidate store and the resolver from 337 um to
1,997 um up the spine. The flow's timer treats a constant net as untimed and
reports no slew there, so the flow's electrical report missed it, while the
sign-off timer and OpenROAD's own on the same DEF see 3.2 to 3.7 ns. One try
gave each load its own tie cell ahead of the repair at placement; the repair
gathered them again behind two tie cells and 452 buffers, the slews stayed
(42 pins over), and setup after the repair stage fell to -0.384 ns, so that
change was not kept. The next remedy is to take the buffers off the tie net
once the repair is done and give each reset pin its own tie cell, or to have
synthesis keep one tie cell a register.

``gatesim``: the failing runs stop at 3,000 ns on the assertion of
``prach_symbol_writer`` that a full command queue takes no push, inside
``u_part0``, when the synthesized top starts from the third random state. The
same runs pass on the final netlist from all four starts, and the partition's
own run fails ``gatesim`` and ``bench`` on its backpressure case. Both belong
to the partition's bench and RTL, not to the top's layout.

``levels`` needs a passing whole run of the partition, whose own run on the
same views and GDS ended in SIGNOFF FAIL (bench, coverage and gatesim on its
backpressure case), so it cannot pass before that run does.

The run gave 362.6 mW at the workload with each partition counted at its own
77.7 mW, 3,004,300 um of signal wire and 615,737 um2 of cells in the top.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

Flat timing across the levels was not run; sign-off times the top by the
partition's views. The kit's extra DRC rules and the density rules were not
run, and the partition and the SRAMs are black boxes in DRC and LVS. The
configuration changes for ``structure`` and ``crossings`` were checked with
``--only`` on the same layout, not in a second whole run.
