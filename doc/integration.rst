Integration notes
=================

``prach_top`` is delivered as one hardened block. It contains four placed copies
of the partition ``prach_part`` around a spine that holds the top's own logic and
its four SRAMs. The chip around it provides the clocks, resets and supplies, the
channelizer that abuts the west edge, the scheduler across the die to the east,
the AHB-Lite fabric on the north edge and the test access on the south edge.
Ports, registers and the effect of each reset are specified in the interface
page, and the function, floorplan and clocking in the specification.

The page describes the layout of commit ``1f50ba0``. Its figures come from the
whole run of that commit (``make signoff`` on a clean checkout on this
machine), in which the partition signed off and the top passed every sign-off
check but the outline goal, which stays open. The project's own checks of that
run passed. The block is therefore not signed off, and the README lists the
misses that remain.

Outline
-------

The outline is a rectangle with its origin at the south-west corner, and the core
is the whole die. The coordinates below are those of the final DEF of the top
in the whole run of ``1f50ba0``.

.. list-table::
   :header-rows: 1

   * - item
     - orientation
     - x (um)
     - y (um)
   * - die
     - 
     - 0 to 2,753.28
     - 0 to 2,683.80
   * - ``u_part0``, north-west
     - R0
     - 10.08 to 1,170.24
     - 1,361.64 to 2,673.30
   * - ``u_part1``, north-east
     - MY
     - 1,583.04 to 2,743.20
     - 1,361.64 to 2,673.30
   * - ``u_part2``, south-west
     - MX
     - 10.08 to 1,170.24
     - 10.50 to 1,322.16
   * - ``u_part3``, south-east
     - R180
     - 1,583.04 to 2,743.20
     - 10.50 to 1,322.16
   * - spine (rows of the top's own cells)
     - 
     - 1,180.32 to 1,572.96
     - 10.50 to 2,671.62
   * - centre channel
     - 
     - 0 to 2,753.28
     - 1,322.16 to 1,361.64

The die measures 7.389 mm2 with an aspect ratio of 1.026, which is 5.6% over the
specification's 7 mm2. The top's sign-off reports it as an open goal, and it is
listed as a miss. The specification's floorplan section derives these sizes.

Pins
----

The 363 signal pins stand in groups at the middle of each edge. The positions
below are pin centres along the edge, from the same DEF. Within a bus, bit 0 is
the southernmost pin on the west and east edges and the westernmost on the north
and south edges. Pins on the west and east edges alternate between Metal3 and
Metal5, with a pin every 0.42 um on each layer. Pins on the north and south
edges alternate between Metal2 and Metal4 every 0.96 um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - from (um)
     - to (um)
   * - west
     - ``smp0_valid``, ``smp0_first``, ``smp0_beam``, ``smp0_i``, ``smp0_q``,
       ``smp0_ready``
     - y = 1,325.10
     - 1,332.66
   * - west
     - the same for stream 1
     - y = 1,333.92
     - 1,341.48
   * - west
     - the same for stream 2
     - y = 1,342.32
     - 1,349.88
   * - west
     - the same for stream 3
     - y = 1,351.14
     - 1,358.70
   * - east
     - ``rpt_valid`` and ``rpt_ready`` (one position), ``rpt_data``
     - y = 1,335.18
     - 1,348.62
   * - north
     - ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hready``
     - x = 1,323.84
     - 1,385.28
   * - north
     - ``clk`` (Metal4), ``rst_n`` (Metal2)
     - x = 1,390.08
     - 1,391.04
   * - north
     - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - x = 1,395.84
     - 1,428.48
   * - south
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - x = 1,352.16
     - 1,356.00
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x = 1,360.80
     - 1,400.16

The west and east pins lie at the mouth of the centre channel, which carries the
samples to the spine in its west half and the reports from it in its east half.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func`` and ``mbist``
     - ``shift``
     - source
   * - ``clk``
     - north, x = 1,390.08 um
     - 6.51 ns (153.6 MHz)
     - 40 ns
     - five times the 30.72 Msps carrier rate
   * - ``hclk``
     - north, x = 1,323.84 um
     - 10 ns
     - 40 ns
     - AHB-Lite fabric, asynchronous to ``clk``
   * - ``tck``
     - south, x = 1,352.16 um
     - 100 ns
     - 100 ns
     - chip TAP, asynchronous to both

Setup uncertainty is 3% of the period and hold uncertainty 50 ps, with 5% derates
on cell and net delays. Every clock pin is timed as driven by an
``sg13g2_buf_4``, like the other inputs. Memory BIST runs ``clk`` at its full
rate. The ``tck`` domain is not scanned.

The ``clk`` tree starts at the pin, runs down the spine to the die centre and
splits there to the four partition clock pins and the spine's own sinks. The
insertion delay must stay within 5.1 ns and the skew within 0.8 ns at every
corner, and an SRAM clock may arrive at most 0.3 ns before the registers that
capture its read data. The table gives these flat across the levels, from the
``clk`` pin to every register and SRAM clock pin, with the latest arrival under
the late derate. They come from ``make clock-report`` in the whole run of
``1f50ba0``, which passed at all three corners.

.. list-table::
   :header-rows: 1

   * - corner
     - registers and SRAMs
     - insertion, latest (ns)
     - skew (ns)
     - SRAM ahead of its capture registers (ns)
   * - slow, 1.08 V, 125 C
     - 22,880
     - 2.690
     - 0.719
     - 0.214
   * - typical, 1.20 V, 25 C
     - 22,880
     - 1.787
     - 0.520
     - 0.160
   * - fast, 1.32 V, -40 C
     - 22,880
     - 1.269
     - 0.394
     - 0.127

The port budgets count from the mean clock arrival at the block's registers. The
top's sign-off measures it in its ``clocks`` check on the top's netlist, with
the partitions as their timing views, and it is the same in all three modes.
The check also gives the largest offset of a port register's clock from that
mean, which must stay within 0.5 ns for ``clk`` and ``hclk`` in ``func`` and
``mbist`` and within 3 ns for ``tck``. The figures below are from the top's
sign-off in the whole run of ``1f50ba0``.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow (ns)
     - typical (ns)
     - fast (ns)
     - largest port register offset, slow (ns)
   * - ``clk``
     - 2.511
     - 1.615
     - 1.116
     - 0.283 (``rpt_valid``, early), of 363 port registers
   * - ``hclk``
     - 0.392
     - 0.251
     - 0.174
     - 0.140 (``hresetn``, early), of 81 port registers
   * - ``tck``
     - 0.507
     - 0.323
     - 0.221
     - 0.051, of 12 port registers

The channelizer and scheduler registers that face ``smpK_*`` and ``rpt_*`` are
balanced against this arrival. Their clock must arrive later than the chip's
clock at the ``clk`` pin by the block's mean ``clk`` arrival, and any offset from
it is taken from their budget in the next section.

Port timing
-----------

Each budget is the time outside the block, for inputs from the launching edge to
the pin and for outputs from the pin to the capturing edge, counted from the mean
clock arrival above. The minimum delay outside is 0 at every port, so the
outside registers may change the inputs right at their clock edge and may ask for
no hold time at the outputs beyond their own wires. Every input is driven by an
``sg13g2_buf_4`` and every output loaded with 20 fF. The budgets come from
``sdc/prach_top.sdc``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` and ``mbist``
     - ``shift``
   * - samples, ``smpK_*`` (west)
     - ``clk``
     - 2.6 ns (40% of 6.51 ns)
     - 16 ns (40% of 40 ns)
   * - reports, ``rpt_*`` (east)
     - ``clk``
     - 3.5 ns (54%)
     - 16 ns
   * - AHB-Lite, ``irq`` and ``hresetn`` (north)
     - ``hclk``
     - 5.0 ns (50% of 10 ns)
     - 16 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 2.604 ns (40%)
     - 16 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 4.0 ns (40%)
     - 16 ns
   * - ``tms``, ``tdi``, ``trst_n``, ``tdo`` (south)
     - ``tck``
     - 40 ns (40% of 100 ns)
     - 40 ns
   * - ``rst_n``
     - ``clk``
     - no budget, see below
     - 16 ns

In ``func`` and ``mbist``, ``rst_n`` reaches only the reset synchronizers, so its
path from the pin is bounded to one ``clk`` period and has no hold check. In
``shift``, ``test_mode`` hands it to every register and it is timed like the other
core-clock ports.

The top's sign-off times every port in every mode at the three corners. The
table gives the worst slack of each group of ports, from the timing reports of
the top's sign-off in the whole run of ``1f50ba0``. Setup is at the slow corner
in ``func`` and ``mbist``, where it is least, and hold is the least of the
three modes at the fast corner. In ``shift`` every setup slack but that of
``tdo`` is above 16 ns. Paths into and out of ``scan_in[15:0]`` and
``scan_out[15:0]`` end in the partitions, which the top's sign-off times with
their timing views, so these figures rest on those views. Flat timing covers
them on the partition's own netlist.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``smpK_valid``, ``smpK_first``, ``smpK_beam``, ``smpK_i``, ``smpK_q``
     - +0.804 (``smp0_valid``)
     - +0.212 (``smp3_first``)
   * - ``smpK_ready``
     - +0.501 (``smp0_ready``)
     - +0.735 (``smp3_ready``)
   * - ``rpt_ready``
     - +1.316
     - +0.261
   * - ``rpt_valid``, ``rpt_data``
     - +0.564 (``rpt_data[40]``)
     - +0.375 (``rpt_data[27]``)
   * - AHB-Lite inputs
     - +2.325 (``haddr[9]``)
     - +0.130 (``hwdata[15]``)
   * - AHB-Lite outputs and ``irq``
     - +3.987 (``hreadyout``)
     - +0.164 (``hrdata[14]``)
   * - ``hresetn``, recovery and removal
     - +3.491
     - +0.190 (``shift``), +0.381 (``func`` and ``mbist``)
   * - ``scan_in[18:0]``, ``scan_en``, ``test_mode``
     - +0.808 (``scan_in[15]``)
     - +0.115 (``scan_in[16]``)
   * - ``scan_out[18:0]``
     - +0.617 (``scan_out[18]``)
     - +0.483 (``scan_out[12]``)
   * - ``scan_in[19]``, ``scan_out[19]``
     - +2.733 (``scan_out[19]``)
     - +0.847 (``scan_in[19]``)
   * - ``tms``, ``tdi``
     - +55.369 (``tms``)
     - +0.142 (``tdi``)
   * - ``trst_n``, recovery and removal
     - +55.951
     - +0.301
   * - ``tdo``
     - +6.379
     - +50.183
   * - ``rst_n`` in ``func`` and ``mbist``, setup and recovery
     - +5.202
     - no check
   * - ``rst_n`` in ``shift``, setup, recovery and removal
     - +16.993
     - +0.310

Flat timing (``make flat-timing``) reads the routed netlists and parasitics of
both levels in one session for each mode at the slow and fast corners, and
lists the 20 worst paths of each clock. It counts the port budgets from the
mean ``clk`` arrival of all sinks, the partitions' included, which is 2.167 ns
at the slow corner and 0.963 ns at the fast one, against the top's own 2.511 ns
and 1.116 ns above. The outputs on ``clk`` therefore have less setup slack flat
than at sign-off and the inputs less hold slack. A port that is not listed has
at least the slack of the last path of its clock. All six sessions of the whole
run of ``1f50ba0`` passed.

.. list-table::
   :header-rows: 1

   * - session
     - setup, worst
     - hold, worst
     - other ports among the listed paths
   * - ``func`` and ``mbist``, slow
     - +0.085 ns, ``smp0_ready``
     - +0.190 ns, ``scan_in[16]``
     - no other ``clk`` port in setup (+0.106 ns or more), ``haddr[9]`` +2.325 ns
   * - ``func`` and ``mbist``, fast
     - +1.814 ns, ``rpt_data[40]``
     - +0.017 ns, ``scan_in[16]``
     - ``scan_in[17]`` hold +0.064 ns, ``hwdata[15]`` hold +0.129 ns
   * - ``shift``, slow
     - +6.348 ns, ``tdo``
     - +0.190 ns, ``scan_in[16]``
     - ``rst_n`` removal +0.671 ns, recovery +14.388 ns
   * - ``shift``, fast
     - +6.728 ns, ``tdo``
     - +0.017 ns, ``scan_in[16]``
     - ``rst_n`` removal +0.212 ns, recovery +19.567 ns

Delay cells on ``rst_n`` hold its removal slack in ``shift`` to 0.15 ns or more
in the top's own timing, because flat timing reads that path with less slack
(+0.212 ns flat against +0.310 ns at the top's sign-off). The report registers
are clocked a level early (specification, *Clock tree*), and at the fast corner
flat timing clocks ``rpt_data[40]`` at 1.122 ns against the mean of 0.963 ns.

Resets
------

The three resets are active low, asserted asynchronously and independent of one
another. Each is released inside the block on the second rising edge of its own
clock, which must be running for the release to happen. What each does alone,
and what happens to an access in the first cycle after it, is specified in the
interface page (sections *Clocks and resets* and *Reset of one domain*).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - logic
     - what the chip must do
   * - ``rst_n``
     - ``clk``
     - core domain, partitions (released two cycles after the top), BIST hold,
       and, through a copy synchronized to ``hclk``, the crossing's ``hclk``
       half
     - assert it at power-up, and pulse it to leave memory BIST before the beam
       table is written again
   * - ``hresetn``
     - ``hclk``
     - AHB-Lite slave, ``irq``
     - assert it at power-up with the fabric's reset
   * - ``trst_n``
     - ``tck``
     - TAP and the IEEE 1687 network
     - assert it at power-up before ``rst_n`` is released, and give the first two
       ``tck`` edges after its release with ``tms`` high

The TAP's state and the run bits of the 1687 network are cleared only by
``trst_n`` or by Test-Logic-Reset, which takes five ``tck`` edges with ``tms``
high. A run bit left set at power-up would start memory BIST once ``rst_n`` is
released and hold the functional ports until the next ``rst_n``, so the TAP must
be reset before then. ``trst_n`` may be held low through functional operation,
which keeps the TAP in Test-Logic-Reset. While ``test_mode`` is high, ``rst_n``
and ``hresetn`` bypass their synchronizers and drive the registers directly, so
the tester controls them and holds them high while shifting. The TAP's
synchronizer is never bypassed.

No control output is unknown during or after the three resets. The gate-level
run on the routed netlists found all 42 outputs known in its 416 samples
(``make xprop`` in the whole run of ``1f50ba0``).

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V nominal, timed from
1.08 V to 1.32 V. The chip's TopMetal2 trunks reach it only at five taps per
rail, two on the north edge over the middle of the north-west and north-east
partitions, two on the south edge at the same x, and one at the die centre over
the spine. Each tap is a 30 x 30 um TopMetal1 landing per rail, and the two rails
of a tap are 40 um apart from centre to centre. An edge landing sits on a
partition's pair of 30 um tap straps, which run on across the margin to the die
edge and across the centre channel to the partition facing it. The centre landing
sits on the spine's own tap pair.

The table gives the landings over the tap straps of the top in the whole run of
``1f50ba0`` (its final DEF and power grid log). The sign-off feeds the grid at
points inside them (``signoff/prach_top.toml``), and they are the only supply
pins of the top's abstract that ``make handoff`` writes.

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` x (um)
     - ``VSS`` x (um)
     - y (um)
     - lands on
   * - north-west
     - 555.16 to 585.16
     - 595.16 to 625.16
     - 2,653.80 to 2,683.80
     - tap straps of ``u_part0``
   * - south-west
     - 555.16 to 585.16
     - 595.16 to 625.16
     - 0 to 30.00
     - tap straps of ``u_part2``
   * - north-east
     - 2,168.12 to 2,198.12
     - 2,128.12 to 2,158.12
     - 2,653.80 to 2,683.80
     - tap straps of ``u_part1``
   * - south-east
     - 2,168.12 to 2,198.12
     - 2,128.12 to 2,158.12
     - 0 to 30.00
     - tap straps of ``u_part3``
   * - centre
     - 1,341.64 to 1,371.64
     - 1,381.64 to 1,411.64
     - 1,326.90 to 1,356.90
     - spine tap straps

At the edge taps ``VDD`` is the landing farther from the spine, and at the
centre tap it is the western one.

The current per rail is the workload power over the 1.20 V of the IR analysis.
The figures below come from the whole run of ``1f50ba0`` at the typical
corner. The top counts each partition with the 47.41 mW of the partition's own
run, drawn at its supply pins, so the figures of the whole block and of the top
are estimates. The grid itself and the current density on each layer are given
in the specification's *Power grid* section.

.. list-table::
   :header-rows: 1

   * - level
     - power at the peak workload
     - current per rail
     - at 1.25 times the power
     - run
   * - whole block, five taps together (estimate)
     - 234.09 mW (189.63 mW of it in the four partitions, 44.47 mW outside them)
     - 195.1 mA
     - 243.9 mA
     - whole run of ``1f50ba0``, top report, bench ``workload``
   * - one partition, its own tap as the only source
     - 47.41 mW
     - 39.5 mA
     - 49.4 mA
     - whole run of ``1f50ba0``, partition report, bench ``workload``

The current through each tap comes from the flat-grid model of the project's
check (``make flat-grid``). The check puts each partition's own grid and cells
into the routed top in place of its abstract, gives every cell the power of the
sign-off's workload report and feeds the rails at the top's sign-off points. It
then solves the grid with the technology LEF's resistances and shares the
current among the taps, leaving out the via resistors that the router's drop
analysis misplaces under the tap straps. The figures below are the model's,
from the flat-grid check of ``f4acb36`` on the layouts of the whole run of
``1f50ba0``, where each rail carries 195.08 mA (234.09 mW). The centre tap
carries the most, 21.1% of ``VDD`` and 20.3% of ``VSS``, and the four edge taps
share the rest almost evenly.

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` (mA)
     - ``VSS`` (mA)
     - ``VDD`` at 1.25 times the power (mA)
     - ``VSS`` at 1.25 times the power (mA)
   * - north-west
     - 38.46
     - 38.92
     - 48.08
     - 48.65
   * - south-west
     - 38.43
     - 38.98
     - 48.04
     - 48.73
   * - north-east
     - 38.56
     - 38.78
     - 48.19
     - 48.47
   * - south-east
     - 38.53
     - 38.85
     - 48.16
     - 48.56
   * - centre
     - 41.10
     - 39.55
     - 51.37
     - 49.44
   * - all five
     - 195.08
     - 195.08
     - 243.85
     - 243.85

In the flat-grid model the same check finds a worst drop of 8.32 mV (0.693%)
on ``VDD`` and 7.90 mV (0.658%) on ``VSS`` at the workload, and 10.40 mV
(0.867%) and 9.88 mV (0.823%) at 1.25 times the power, against the 2% for both
levels together. The model counts the resistance of the Metal1 rails under the
cells, where the sign-off's analysis ties each rail to the cells' supply pins
along it, so the model reads above the sign-off. Solved alone and fed at its
own tap, the partition reads 8.10 mV on ``VDD`` and 7.39 mV on ``VSS`` in the
model, 5.25 mV and 5.58 mV with its rails tied as the sign-off ties them, and
5.37 mV and 5.58 mV at its sign-off. The specification's *Power grid* section
gives the details.

The static drop is counted from the landings, so the drop in the chip's trunks
and in its vias onto the landings adds to these figures.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - figure
     - run
   * - top, fed at the five taps (estimate)
     - 0.6%
     - 0.529% (``VDD``, 6.34 mV), 0.548% (``VSS``, 6.58 mV)
     - whole run of ``1f50ba0``, top report
   * - partition, fed at its own tap
     - 1.0%
     - 0.447% (``VDD``, 5.37 mV), 0.465% (``VSS``, 5.58 mV)
     - whole run of ``1f50ba0``, partition report
   * - both levels added, at 1.25 times the power (estimate)
     - 2%
     - 1.220% (``VDD``), 1.266% (``VSS``)
     - both reports, scaled by 1.25
   * - DC current density at 1.25 times the power, partition
     - 70% of the LEF limit
     - 32.1% (Metal1)
     - ``make current-density``, whole run of ``1f50ba0``
   * - DC current density at 1.25 times the power, top (estimate)
     - 70% of the LEF limit
     - 32.4% (Metal1)
     - ``make current-density``, whole run of ``1f50ba0``

Layers and keep-outs
--------------------

Signals use Metal1 to Metal5. The block's grid uses Metal1, Metal5 and TopMetal1,
and the block draws nothing on TopMetal2, which belongs to the chip's trunks. The
top's abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip
crosses the block on TopMetal2 alone and comes down to TopMetal1 only onto the ten
landings.

Supply shapes reach the outline in two places. TopMetal1 straps reach the north
and south edges: the spine's 14 straps, and 40 of the 54 straps of each
partition, the tap pair among them. The other 14 of a partition stop short under
its tap bar and end at its outer edge. The two Metal5 straps of each of the
north and south margins run the full width to the west and east edges
(y = 1.75 to 8.75 um and 2,675.05 to 2,682.07 um). Chip wiring on those layers
must keep the layer's spacing from the outline there. These shapes are those of
the top's final DEF in the whole run of ``1f50ba0``.

The channelizer abuts the west edge at the sample pins. The scheduler lies across
the die, and the report wires must reach it within their 3.5 ns budget.

Scan
----

The block has 20 scan chains, shifted at 25 MHz with ``scan_en`` and
``test_mode`` high. Both must be low in functional operation and in memory BIST.
Every chain stays within one clock, and no chain is inverted. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - registers
   * - 0 to 3
     - ``u_part0``
     - ``clk``
     - 1,187, 1,186, 1,186, 1,187
   * - 4 to 7
     - ``u_part1``
     - ``clk``
     - 1,187, 1,186, 1,186, 1,187
   * - 8 to 11
     - ``u_part2``
     - ``clk``
     - 1,187, 1,186, 1,186, 1,187
   * - 12 to 15
     - ``u_part3``
     - ``clk``
     - 1,187, 1,186, 1,186, 1,187
   * - 16 to 18
     - top
     - ``clk``
     - 1,286, 1,282, 1,284
   * - 19
     - top
     - ``hclk``
     - 102

The chains hold 22,938 registers, and the longest has 1,286. The lengths are
those that the chain trace of ``make scan-shift`` found in the routed netlists
of both levels in the whole run of ``1f50ba0``, where the simulation then
shifted 256 bits through every chain and passed. The trace also found that no
chain inverts. The clock of each chain is the one that the scan stitch of that
run logged for it. No check confirms it afterwards, because the simulation
runs ``clk`` and ``hclk`` in phase and the sign-off does not search the
``shift`` mode for crossings.

Memory test access
------------------

Memory BIST of all 28 SRAMs is reached through the block's own TAP, a
controller of IEEE Std 1149.1-2013, *IEEE Standard for Test Access Port and
Boundary-Scan Architecture*, with the state diagram of its clause 6. The
instruction register (clause 7) is 4 bits long, shifts least significant bit
first and captures 0b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - ``tdi`` bits in order
     - data register
   * - ``IDCODE``
     - 0b0001, selected after reset
     - 1, 0, 0, 0
     - 32 bits, 0x0F05A001
   * - ``IJTAG``
     - 0b1000
     - 0, 0, 0, 1
     - the IEEE 1687 network
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1, 1, 1, 1
     - 1 bit, captures 0

The manufacturer field of the identification register (clause 12, bits 11 to 1)
is zero. The TAP has no boundary-scan register, so boundary scan and the chip's
compliance with the standard belong to the chip. ``tdo`` changes on the falling
edge of ``tck`` and has no enable, and it holds its last value outside Shift-IR
and Shift-DR.

The ``IJTAG`` data register is a network of IEEE Std 1687-2014, *IEEE Standard for
Access and Control of Instrumentation Embedded within a Semiconductor Device*,
with one segment insertion bit (SIB, clause 3). Closed, the SIB is the whole
1-bit register. Open, it inserts the MBIST segment between ``tdi`` and itself,
and the register is 16 bits long. The SIB opens or closes at Update-DR with the
bit shifted into it. No ICL or PDL description is delivered, so the tables here
describe the network.

The segment holds one 3-bit instrument register for each memory group. Bit k of a
16-bit scan is the k-th bit shifted in on ``tdi`` and the k-th bit out on
``tdo``:

.. list-table::
   :header-rows: 1

   * - bits
     - register
     - captured at Capture-DR
     - taken at Update-DR
   * - 0
     - SIB
     - 1 while open
     - 1 keeps it open, 0 closes it
   * - 1, 2, 3
     - ``u_part0`` (four symbol buffers, two profile SRAMs)
     - ``run``, ``done``, ``fail``
     - bit 1 as ``run``, bits 2 and 3 ignored
   * - 4, 5, 6
     - ``u_part1``
     - the same
     - the same
   * - 7, 8, 9
     - ``u_part2``
     - the same
     - the same
   * - 10, 11, 12
     - ``u_part3``
     - the same
     - the same
   * - 13, 14, 15
     - top (beam table, two candidate memories, report queue)
     - the same
     - the same

A full run of every group takes the steps below, starting from Test-Logic-Reset.
``tms`` and ``tdi`` are listed per rising edge of ``tck``, and a scan of n bits
gives ``tms`` 0 for the first n - 1 shifts and 1 for the last.

.. list-table::
   :header-rows: 1

   * - step
     - ``tms``
     - ``tdi``
     - ``tdo`` during the shifts
   * - go to Run-Test/Idle
     - 0
     - any
     - 
   * - load ``IJTAG`` (10 edges)
     - 1, 1, 0, 0, then 0, 0, 0, 1, then 1, 0
     - 0, 0, 0, 1 in the four shifts
     - 1, 0, 0, 0 (the capture value)
   * - open the SIB (6 edges)
     - 1, 0, 0, then 1, then 1, 0
     - 1 in the shift
     - 0 (SIB closed)
   * - start every group (21 edges)
     - 1, 0, 0, then 16 shifts, then 1, 0
     - 1, then 1, 0, 0 for each group from ``u_part0`` to the top
     - 1, then 0, 0, 0 for each group
   * - poll, repeated (21 edges each)
     - as the start
     - as the start, so that every ``run`` stays set
     - 1, then ``run``, ``done``, ``fail`` of each group
   * - stop (21 edges)
     - as the start
     - 1, then 0 for every other bit
     - the last status
   * - close the SIB (21 edges)
     - as the start
     - 0 for every bit
     - 

A group has passed when it reads ``run``, ``done``, ``fail`` as 1, 1, 0 and has
failed when it reads 1, 1, 1. Its status crosses from ``clk`` to ``tck`` through
a synchronizer, with ``fail`` settled before ``done`` rises, so ``fail`` is read
only once ``done`` is 1. Both hold until ``run`` is cleared, and clearing ``run``
earlier aborts that group. Any start places the block in the BIST hold, which only
``rst_n`` ends once the run bits are cleared, and the beam table must then be
written again (interface page, *Test access*). Test-Logic-Reset, through
``trst_n`` or ``tms``, clears every ``run`` bit and closes the SIB but leaves the
hold.

Every group runs March C- on all its SRAMs side by side at the ``clk`` rate. Its
controller makes 10 accesses a word and one start cycle, so a group of 256-word
SRAMs takes 2,561 ``clk`` cycles (16.7 us) of accesses, the 64-word beam table
641, and ``done`` rises a few cycles after the last read. These counts are taken
from the RTL. The gate-level run of the final netlists saw every group done
without a fail within 2,903 ``clk`` cycles of the end of the start scan,
including the polls, and read the identification code 0x0F05A001
(``make mbist-gate`` on the routed netlists in the whole run of ``1f50ba0``).

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff``, with a
manifest of their checksums, and ``make handoff-readback`` reads each view back
with a tool that uses it. The built files are not committed. The views of
the whole run of ``1f50ba0`` were built and read back in its checkout
(``runs/handoff.rst``).

.. list-table::
   :header-rows: 1

   * - view
     - ``prach_top``
     - ``prach_part``
   * - layout
     - GDS with the partition's layout in its four places
     - GDS
   * - abstract
     - LEF, supply pins at the ten landings alone
     - LEF, supply pins on its TopMetal1 straps
   * - netlists
     - routed netlist, and one with supply pins
     - the same
   * - timing models
     - Liberty at the slow, typical and fast corners
     - the same
   * - parasitics
     - SPEF at the three corners
     - the same
   * - constraints
     - SDC for ``func``, ``shift`` and ``mbist``, resolved on the routed layout
     - the same

The parasitics are extracted by OpenROAD from the routed layout with the kit's
rules, which are nominal. The slow and fast corners' SPEF is the nominal one
with its capacitance scaled by 1.12 and 0.88 and its resistance kept.
