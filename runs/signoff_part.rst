Sign-off of the routed partition
================================

Each whole run below is ``make signoff`` on a clean checkout of one commit
(``signoff run -j 8 --record signoff/prach_part.toml`` after the layout), one
run at a time. The bench tests the partition where it stands, through
``u_part0`` of the top, so power and static drop come from the top's workload.

Final layout, whole run of ``1f50ba0``
--------------------------------------

This run was made on a machine that replaced the one of the runs below, with
the same tools, versions and thread counts. The commit adds documents, the
hand-off read-back's change and the flat grid check to ``456b3ed``, none of
which the layout reads, yet its layout differs from global placement on: the placement's repair read a TNS of -25.974 ns where the run
of ``456b3ed`` read 0, and every stage after it differs. A first run of
``6ccf27f``, whose flow is that of ``456b3ed``, gave the same layout as this
one, byte for byte (final DEF sha256 4598e636…), so each machine repeats its
own result. The difference was later traced to the constraints rather than
the machine: the earlier layouts were built with the views' ``SDC_VIEWS=1`` handed down to the layout
stages, which gives their placement's TNS of 0 and their area of 1,207,491 um2
(``determinism.rst``). After the flow learned to build the single-port derivative
(``7591c3d``), a rebuild of 1.0 in the integration tree gave both final DEFs
again byte for byte (partition 4598e636…, top af24b0a5…), and so did the CI
run of ``1f06d62`` on a clean clone. The whole run of ``a287cc2`` (``make
signoff`` on a clean checkout, without ``--record``, 36 minutes) gave the same
final DEFs and verdicts, with every recorded figure within the record's bounds
and every project check passing:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prach_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN prach_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power

A whole run of ``e76af2d``, after release 1.2's changes to the flow, all of
them taken only where the SP settings ask for them, gave the same again in
31 minutes on 14 cores (``make signoff SIGNOFF_CORES=14``): the same final
DEFs, SIGNOFF PASS at the partition, SIGNOFF OPEN at the top with the die
area alone open, both ``record`` checks passing and every project check
passing.

The whole run of ``1f50ba0`` took 49 minutes, 23 of them in the partition's
sign-off:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1396 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``456b3ed``, earlier machine
     - ``1f50ba0``, this machine
   * - setup slack, ``func`` and ``mbist`` slow
     - +0.104 ns
     - +0.100 ns
   * - hold slack, fast, every mode
     - +0.109 ns
     - +0.108 ns
   * - cell area
     - 636,063 um2
     - 634,897 um2
   * - wire length
     - 2.175 m
     - 2.168 m
   * - power of ``u_part0`` on the bench run ``workload``, typical corner
     - 47.76 mW
     - 47.41 mW
   * - static drop at that power, from the partition's own tap
     - 0.45% on VDD, 0.47% on VSS
     - 0.447% on VDD (5.37 mV), 0.465% on VSS (5.58 mV), limit 1%
   * - clock latency and skew, slow corner
     - 1.583 ns mean arrival, 0.212 ns skew
     - 1.585 ns mean arrival, 0.373 ns skew
   * - mutants, coverage
     - 27 of 30 and 17 of 20, 100%
     - the same survivors, 100%

Worst paths (``scripts/worst_paths.py``):

.. code-block:: text

   setup +0.100  slow func,mbist  u_correlator.u_reader.sample3_q[1] -> gen_lane[9].u_lane.acc_i[21]
         +0.102  slow func,mbist  u_correlator.u_reader.sample_first -> gen_lane[8].u_lane.acc_q[21]
         +0.104  slow func,mbist  u_symbol_writer.ring_rd_data[25] -> u_mbist.u_march.fail
   hold  +0.108  fast all modes   gen_lane[3].u_lane.chain_i[3] -> gen_lane[2].u_lane.acc_q[7]
         +0.110  fast all modes   gen_lane[11].u_lane.chain_q[14] -> gen_lane[10].u_lane.acc_q[19]

Final layout, whole run of ``456b3ed``
--------------------------------------

The commit adds the bench's start-up fix for the top's gate-level runs and
the top's wider removal padding (``signoff_top.rst``). The partition's
layout is the same DEF as that of ``9d07c3b``. The run took 53 minutes on a
loaded machine:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1853 s
   PASS  mutants      2 of 2 items passed
         note: survivor 12 (all), 22 (all), 23 (all); 92, 94, 97 (control)
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Every figure of the run of ``9d07c3b`` below came out the same: setup
+0.104 ns, hold +0.109 ns, 47.76 mW, drops of 0.45% and 0.47%, clock latency
1.583 ns and skew 0.212 ns, mutants 27 of 30 and 17 of 20, coverage 100%.

New outline, whole run of ``9d07c3b``
-------------------------------------

The layout is identical to that of ``7f2f620`` (the same DEF from both clean
builds); the commit adds the bench's new cases and its fault model's fix. The
run took 41 minutes, and its verdict is the partition's first pass:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1677 s
   PASS  mutants      2 of 2 items passed, 2139 s
         note: survivor 23 (all): rtl/part/prach_part.sv:62: mbist_fail is never reset
   PASS  drc          3 of 3 items passed, 2452 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` and ``mbist`` slow
     - +0.104 ns (the flow's timing stage: +0.101 ns)
   * - hold slack, fast, every mode
     - +0.109 ns (the flow: +0.109 ns)
   * - power of ``u_part0`` on the bench run ``workload``, typical corner
     - 47.76 mW
   * - static drop at that power, from the partition's own tap
     - 0.45% on VDD (5.41 mV), 0.47% on VSS (5.64 mV), limit 1%
   * - clock latency and skew, slow corner
     - 1.583 ns mean arrival, 0.212 ns skew
   * - DRC (862 rules), LVS, routing, antenna
     - no marker, 11 of 11 LVS items, no open or short, no antenna fault
   * - gate-level runs
     - every run passes on the synthesized and the final netlist from three
       random starts and from all ones
   * - mutants
     - 27 of 30 and 17 of 20 in control logic (survivors in ``tb/survivors.rst``)
   * - coverage
     - 100% of lines and branches, one point excluded

The worst paths are those of ``7f2f620`` below, since the layout is the same.
``record`` wrote the run's figures into ``runs/signoff.csv``.

New outline, layout of ``7f2f620``
----------------------------------

The first whole run on the new outline, with the extraction of
``timing_correlation.rst``, took 42 minutes. Its verdict was SIGNOFF FAIL with
27 checks passed and ``gatesim`` failed:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1565 s
         fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 27628:
           0 memories match the fault path u_part0.u_symbol_writer.g_beam[1].u_ring.u_macro
   PASS  drc          ran 862 KLayout rules, 0 markers
   SIGNOFF FAIL prach_part (not signed off): 27 passed; failed: gatesim

The gate-level runs flatten the partition's netlist and give each inner
instance a prefix of their own (``\u_u_symbol_writer.g_beam[1].u_ring.u_macro``),
so the symbol-buffer model of the bench, which chose its memory by the end of
its instance path, matched none, and the memory-test run failed at every
start. The model now finds the partition anywhere in the path and the inner
path from its first underscore on (``23e4725``). The gate-level mbist and
detect runs of this layout's final netlist passed with it, rebuilt by hand
from the run's own command lines.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` and ``mbist`` slow
     - +0.104 ns (the flow's timing stage: +0.101 ns)
   * - hold slack, fast
     - +0.109 ns (the flow: +0.109 ns)
   * - static drop at 47.76 mW, from the partition's own tap
     - 0.45% on VDD, 0.47% on VSS (limit 1%)
   * - DRC, LVS, routing, antenna
     - no marker, 11 of 11 LVS items, no open or short, no antenna fault
   * - mutants, old bench
     - 26 of 30 and 17 of 20
   * - coverage
     - 100% of lines and branches, one point excluded

Worst paths (``scripts/worst_paths.py``, five for each group and check in
sign-off's reports):

.. code-block:: text

   setup +0.104  slow func,mbist  u_symbol_writer.ring_rd_data[3] -> u_correlator.u_reader.sample3_i[12]
         +0.129  slow func,mbist  u_occasion_seq.cmd[3] -> u_symbol_writer.g_beam[1].u_ring.u_macro
         +0.130  slow func,mbist  u_occasion_seq.cmd[3] -> u_symbol_writer.g_beam[2].u_ring.u_macro
         +0.139  slow func,mbist  u_correlator.u_reader.sample_q[1] -> gen_lane[13].u_lane.acc_i[21]
         +0.140  slow func,mbist  u_symbol_writer.ring_rd_data[3] -> u_correlator.u_reader.sample3_i[9]
   hold  +0.109  fast all modes   gen_lane[7].u_lane.acc_q[0] -> gen_lane[8].u_lane.reference[4]
         +0.109  fast all modes   smp_i[11] -> u_ingress.in_i[11]
         +0.110  fast all modes   gen_lane[4].u_lane.acc_q[1] -> u_correlator.u_lanes.shadow_reference[29]
         +0.110  fast all modes   gen_lane[9].u_lane.chain_q[9] -> gen_lane[8].u_lane.acc_q[14]
         +0.111  fast all modes   cfg_data[10] -> u_param_bank.data_r[10]

The top's whole run of the same commit was stopped after a few minutes, since
its ``levels`` check could only fail on this partition run.

Old outline
-----------

``prach_part`` was signed off whole twice on the old outline, with
``signoff run signoff/prach_part.toml -j 8`` under the machine's sign-off lock,
on the routed layouts of ``layout_part.rst``.

First run
~~~~~~~~~

The first run read the first routed layout and took 54 minutes. Its verdict was
SIGNOFF FAIL, with 22 checks passed, six failed and ``ir`` open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``structure``
     - 16 unread inputs, 1 net with two drivers
     - ``cfg_data[63:48]`` is not read by the partition; the tie net of
       ``scan_out[0]`` kept the port's name after stitching
   * - ``equiv``
     - 2 of 6,881 registers differ from the synthesized netlist
     - ``high_square[1]`` and ``low_square[1]`` of the power unit, whose tie
       net a flat reading took for ``scan_out[0]``
   * - ``rtl``
     - the same 2 registers differ from the RTL
     - the same
   * - ``electrical``
     - 5 pins over the slew limit in each mode at the slow corner, worst 2.984 ns
       against 2.507 ns
     - the enables of the four ``u_gate_chain`` clock gates, left unrepaired after
       the clock tree
   * - ``mutants``
     - 24 of 30 caught (85% needed), 12 of 20 in control logic (70% needed)
     - the bench, already listed
   * - ``record``
     - no row in ``runs/signoff.csv``
     - the partition had never been recorded
   * - ``ir`` (open)
     - 1.17% on VDD (14.1 mV at ``gen_lane[16].u_lane.acc_q[2]``, 1,358 um east), 0.96%
       on VSS, at 77.8 mW
     - the single tap, listed

The timing checks passed in every mode and corner (63 items), with 0.216 ns of
setup slack and 0.054 ns of hold slack, as did placement, antenna, grid,
crossings, bench (15 runs), routing, coverage, parasitics, corners, LVS, the
kit's DRC with its extra rules, macros, power, constrained, clocks and sdc. The
bench gave 9,366 cycles of latency, 8,896 cycles a symbol and no stall. The
flow's own timing on the same layout read 0.07 ns more setup slack and 0.05 ns
more hold slack than sign-off.

The unread bits of ``cfg_data`` are now listed under ``[[allow]]``, because the
beam parameter words have no field in bits 63 to 48 and only the top's beam table
keeps those bits. The flow mends the other faults, as ``layout_part.rst``
records.

Second run
~~~~~~~~~~

The second run read the second routed layout of ``10648de``, with
``--record``, and took 53 minutes. Its verdict was SIGNOFF FAIL, with 23
checks passed, three failed and two open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``bench``
     - 14 of 15 runs passed; ``test=backpressure`` failed at cycle 120,549 (the full
       report queue never held the samples back)
     - the bench in the work tree changed while the run read it; its new
       backpressure case and ``tests/cases/dense`` were committed after the run
       started
   * - ``coverage``
     - error: the same backpressure run
     - the same
   * - ``gatesim``
     - 22 of 24 items passed; ``test=backpressure`` on the synthesized and the
       final netlist stopped at cycle 0, without ``tests/cases/dense/sched.hex``
     - the same
   * - ``mutants`` (open)
     - error: the backpressure run fails on the RTL as Yosys reads it
     - the same, listed with the bench's own figure
   * - ``ir`` (open)
     - 1.023% on VDD (12.3 mV at ``u_occasion_seq.occ_active_r[1]``, at the pins,
       1,358 um east and 280 um north), 0.87% on VSS, at 77.7 mW
     - the single tap; listed

Structure, equivalence, RTL and electrical now pass, as do the timing checks in
every mode and corner (63 items), placement, antenna, grid, routing, LVS,
parasitics, corners, crossings, macros, power, exceptions, constrained, clocks
and sdc, and the kit's DRC with its extra rules, which ended last, 52 minutes
into the run. Setup slack is 0.189 ns and hold slack 0.030 ns. The worst hold path is
a shift path at the fast corner, from ``chain_q[15]`` of lane 4 to the scan
input of ``acc_q[19]`` in lane 3, across two lane clock gates; the flow's own
session for that mode and corner read 0.104 ns of hold, 0.075 ns more than
sign-off. The run wrote its figures to
``runs/signoff.csv``, which the ``record`` check compares with later runs.

The drop on VDD fell from 1.17% to 1.02%. The flow's own analysis at 10%
activity fell by 10% with the second layout's wider TopMetal1 straps and rail
stacks (1.74% to 1.56%). The second run also fed each rail at a 4 by 4 array
of points over the 30 um landing, where the first had six points on the tap
strap, which is closer to the chip's via array onto the landing. The two
effects were not measured apart. The worst point moved from the lanes in the
north-east to the registers at the pins in the south-east. On the placed
design, rail stacks of 12 columns read a further 2.5% lower than the second
layout's 8, which would bring the drop to about 1.0%, while TopMetal1 straps of
18 um read no lower than 16 um.
