Timing correlation between the flow and sign-off
================================================

The layout of ``f64aecf`` met timing in the flow's own timing stage with
+0.050 ns of setup slack in the partition, but sign-off's slack check read
-0.248 ns on the same files. On the old outline the gap had been about
0.07 ns. This record finds the cause and shows the fix.

Cause
-----

``signoff run signoff/prach_part.toml --only corners,parasitics,slack,clocks,electrical``
on the partition's layout of ``f64aecf`` (build of the previous session):

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 268 s
         fail setup/func/slow_1p08V_125C: -0.24755 ns (at least 0),
           u_symbol_writer.ring_rd_data[1]$_DFF_P_/Q to u_correlator.u_reader.sample3_i[12]$_DFF_P_/D;
           10 of 10506 endpoints miss, by 0.476 ns in all

The worst path is the same in both reports. Its second stage, a ``buf_4``
driving one 1.6 mm net to an ``a22oi_1``, takes 0.37 ns to the gate's output in
the flow and 0.68 ns at sign-off. The net climbs the partition in steps, each a
Metal5 piece and a Metal4 piece joined by a Via4, which the technology LEF
gives 20 ohms. The flow's timer gives -0.248 ns when it reads sign-off's SPEF,
so the two timers agree, and the difference lies in the extraction:

.. list-table::
   :header-rows: 1

   * - extraction of the net
     - capacitance (pF)
     - resistance, driver to load (ohms)
   * - the router's own, kit rules (the flow's SPEF before the fix)
     - 0.325
     - 780
   * - the router's own with ``-lef_res``
     - 0.325
     - 1,178
   * - the router's own, older engine
     - 0.326
     - 783
   * - OpenROAD from the routed DEF, kit rules
     - 0.323
     - 2,089
   * - sign-off's SPEF
     - 0.323
     - 2,089

The flow's SPEF also scaled the resistance with the corner, by 1.11 and 0.89,
where sign-off scales the capacitance alone, by 1.12 and 0.88.

Fix
---

OpenROAD now extracts every routed layout from its DEF (``flow/extract.tcl``,
called by ``write_corner_spefs`` in ``flow/common.tcl``), and the slow and fast
corners scale the capacitance alone by 1.12 and 0.88. The repair stage on the
routed layout times and repairs on that SPEF, with a setup margin of 0.1 ns
(0.05 ns before).

The check ran the partition's repair, final and timing stages again from the
routed layout of a clean build of ``f64aecf`` (``/work/so_w1``) with the new
extraction and the old 0.05 ns margin, then sign-off's timing groups on the
result:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, before
     - sign-off, before
     - flow, after
     - sign-off, after
   * - setup slack, worst mode and corner
     - +0.050
     - -0.248
     - +0.065
     - +0.066
   * - hold slack, worst mode and corner
     - +0.101
     - +0.010
     - +0.109
     - +0.109

"Before" is the previous session's build of ``f64aecf``, "after" the rebuilt
one, so the two columns are different draws of the same flow. After the fix the
flow and sign-off agree to within a picosecond. The worst setup paths after
the fix, from ``scripts/worst_paths.py`` on the sign-off run (its reports hold
five paths for each group and check):

.. code-block:: text

   +0.066  slow func,mbist  u_symbol_writer.ring_rd_data[0] -> u_correlator.u_reader.sample3_i[12]
   +0.090  slow func,mbist  u_occasion_seq.cmd[3] -> u_symbol_writer.g_beam[0].u_ring.u_macro
   +0.102  slow func,mbist  u_symbol_writer.ring_rd_data[0] -> u_correlator.u_reader.sample3_i[9]
   +0.139  slow func,mbist  u_correlator.u_reader.sample_q[1] -> gen_lane[13].u_lane.acc_i[21]
   +0.152  slow func,mbist  u_correlator.u_profile.mem_dout[88] -> u_correlator.u_profile.mem_value[19]

The top
-------

The same run of sign-off's timing groups on the top of ``f64aecf`` passed its
slack (+0.243 ns setup, +0.056 ns hold, with the partition's Liberty views) and
failed its parasitics check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 246 s
         fail slow_1p08V_125C: 46 of 27184 loaded nets have no or partial parasitics
           (unrouted or open?): port_clock_branch_13, port_clock_branch_14, ...

The nets of the early clock branches (``advance_registers`` in
``flow/common.tcl``) shared their buffers' names, so the timer took a node of
such a net, named in another net's coupling, for a pin of the buffer
(``STA-1652 pin port_clock_branch_40:107 not found``). The nets are now named
``port_clock_leaf_net_N`` and ``port_clock_branch_net_N``.

Not checked here
----------------

The top's slack with the new extraction, and both levels' other checks, wait
for the whole runs of the next commit. Two clean builds of ``f64aecf`` and
``7f2f620`` gave the same partition through routing. A rebuild of the
partition in the previous session's build folder, from the same synthesized
netlist, floorplan and grid, diverged from them in the first timing-driven
repair of global placement (a buffer area of 25,238 against 31,563 um2). Its
cause was not found, so every figure here comes from a clean build.
