Sign-off of the routed partition
================================

``prach_part`` was signed off whole twice, with
``signoff run signoff/prach_part.toml -j 8`` under the machine's sign-off lock,
on the routed layouts of ``layout_part.rst``. The bench tests the partition
where it stands, through ``u_part0`` of the top, so power and static drop come
from the top's workload.

First run
---------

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
----------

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
