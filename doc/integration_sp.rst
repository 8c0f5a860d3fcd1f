Integration notes of the single-port derivative
===============================================

``prach_top_sp`` is the hardened top of Foremast-PRACH-SP, the derivative of
release 1.0 that brings the outline within 7 mm2. Like 1.0 it is delivered as
one block, with four placed copies of the partition around a spine that holds
the top's own logic and its four SRAMs. Its modules, instances and ports keep
1.0's names (``prach_top``, ``prach_part``, ``u_part0`` to ``u_part3``), and its
sign-off levels are ``prach_top_sp`` and ``prach_part_sp``.

The symbol buffers of SP are single-port 256x32 SRAMs, where the requirements
name two-port ones. This is SP's one deviation from the requirements, and 1.0
remains the design to the requirements. The specification's *Single-port
derivative* section describes the change.

Everything that this page does not state is as in 1.0's *Integration notes*.
The ports, registers and resets, the port budgets and constraints, the clocks
and their periods, the supply and the test access are those of 1.0. The
bench's workload gives 1.0's figures in SP's top report (8,920 cycles a symbol,
9,360 cycles from an occasion's last sample to its last report, no stall
cycles).

The coordinates and figures below are those of the whole run of commit
``1eae8be`` (``make signoff VARIANT=sp SIGNOFF_FLAGS=--record SIGNOFF_CORES=10``
on a clean checkout), unless a section names another run. The sign-off command
gave SIGNOFF PASS at both levels, and every project check passed: scan chains
and scan shift, unknown outputs, memory BIST, flat timing in all six sessions,
the clock tree, current density, the flat grid, the macros' edges and the
spare cells. The two SRAMs of each back-to-back pair in the partition stand
one row apart (specification, *Floorplan*).

Outline
-------

The coordinates are those of the top's final DEF, with the origin at the
south-west corner. The core is the whole die.

.. list-table::
   :header-rows: 1

   * - item
     - orientation
     - x (um)
     - y (um)
   * - die
     - 
     - 0 to 2,899.68
     - 0 to 2,366.28
   * - ``u_part0``, north-west
     - R0
     - 10.08 to 1,186.08
     - 1,202.88 to 2,355.78
   * - ``u_part1``, north-east
     - MY
     - 1,713.60 to 2,889.60
     - 1,202.88 to 2,355.78
   * - ``u_part2``, south-west
     - MX
     - 10.08 to 1,186.08
     - 10.50 to 1,163.40
   * - ``u_part3``, south-east
     - R180
     - 1,713.60 to 2,889.60
     - 10.50 to 1,163.40
   * - spine (rows of the top's own cells)
     - 
     - 1,196.16 to 1,703.52
     - 10.50 to 2,354.10
   * - centre channel
     - 
     - 0 to 2,899.68
     - 1,163.40 to 1,202.88

The die measures 6.861 mm2 with an aspect ratio of 1.225, within the
specification's 7 mm2. The partition is 1,176.00 x 1,152.90 um (1.0:
1,160.16 x 1,311.66 um), because its four single-port rings stand two
abreast. The spine is 507.36 um wide. The
gaps, margins and channel have 1.0's sizes.

Pins
----

The 363 signal pins keep 1.0's groups, order, layers and pitches. The positions
below are pin centres along the edge, from the same DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - from (um)
     - to (um)
   * - west
     - ``smp0_valid``, ``smp0_first``, ``smp0_beam``, ``smp0_i``, ``smp0_q``,
       ``smp0_ready``
     - y = 1,166.34
     - 1,173.90
   * - west
     - the same for stream 1
     - y = 1,175.16
     - 1,182.72
   * - west
     - the same for stream 2
     - y = 1,183.56
     - 1,191.12
   * - west
     - the same for stream 3
     - y = 1,192.38
     - 1,199.94
   * - east
     - ``rpt_valid`` and ``rpt_ready`` (one position), ``rpt_data``
     - y = 1,176.42
     - 1,189.86
   * - north
     - ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hready``
     - x = 1,397.28
     - 1,458.72
   * - north
     - ``clk`` (Metal4), ``rst_n`` (Metal2)
     - x = 1,463.52
     - 1,464.48
   * - north
     - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - x = 1,469.28
     - 1,501.92
   * - south
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - x = 1,425.60
     - 1,429.44
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x = 1,434.24
     - 1,473.60

The west and east pins lie at the mouth of the centre channel.

Clocks
------

The clock pins are on the edges of 1.0, at SP's coordinates. The periods,
uncertainties and derates are those of 1.0.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - layer
   * - ``clk``
     - north, x = 1,463.52 um
     - Metal4
   * - ``hclk``
     - north, x = 1,397.28 um
     - Metal2
   * - ``tck``
     - south, x = 1,425.60 um
     - Metal2

The ``clk`` tree is built as in 1.0 and has the same limits: insertion delay
within 5.1 ns and skew within 0.8 ns at every corner, and an SRAM clock at most
0.3 ns ahead of the registers that capture its read data. Each partition's
clock pin is driven through two 8x buffers of its own in the spine
(specification, *Clocking*). The table gives the figures flat across the
levels, from the ``clk`` pin to every register and SRAM clock pin, the spare
flops included, with the latest arrival under the late derate. They come from
the run's clock check (``make clock-report VARIANT=sp``), which passed at all
three corners. The SRAM furthest ahead of its capture registers is the profile
SRAM of slot 1 at every corner, in ``u_part1`` at the slow corner
(``u_part1/u_correlator.u_profile.gen_slot[1].u_sram.u_macro``). That SRAM is
the figure closest to its limit, 0.141 ns within it at the slow corner; the
skew is 0.148 ns within its limit there. The latest register at the slow
corner is ``u_part0/u_correlator.u_lanes.gen_lane[14].u_lane.reference[4]``,
and the earliest sink a profile SRAM of ``u_part2``.

.. list-table::
   :header-rows: 1

   * - corner
     - registers and SRAMs
     - insertion, latest (ns)
     - skew (ns)
     - SRAM ahead of its capture registers (ns)
   * - slow, 1.08 V, 125 C
     - 25,875
     - 2.835
     - 0.652
     - 0.159
   * - typical, 1.20 V, 25 C
     - 25,875
     - 1.859
     - 0.450
     - 0.102
   * - fast, 1.32 V, -40 C
     - 25,875
     - 1.297
     - 0.334
     - 0.071

The port budgets count from the mean clock arrival at the block's registers,
which the top's sign-off measures in its ``clocks`` check, the same in all three
modes. The largest offset of a port register's clock from that mean must stay
within 0.5 ns for ``clk`` and ``hclk`` in ``func`` and ``mbist`` and within 3 ns
for ``tck``. The figures are from the top's sign-off.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow (ns)
     - typical (ns)
     - fast (ns)
     - largest port register offset, slow (ns)
   * - ``clk``
     - 2.568
     - 1.643
     - 1.118
     - 0.250 (``u_detect.u_queue.rpt_data[30]``, early), of 363 port
       registers
   * - ``hclk``
     - 0.411
     - 0.261
     - 0.179
     - 0.004 (``u_ahb_slave.hrdata[13]``, late), of 83 port registers
   * - ``tck``
     - 0.991
     - 0.658
     - 0.464
     - 0.008 (``u_test.u_tap.tdo``, late), of 12 port registers

The channelizer and scheduler registers that face ``smpK_*`` and ``rpt_*`` are
balanced against SP's own mean ``clk`` arrival, which is not 1.0's.

Timing
------

The top's sign-off times every port in every mode at the three corners with the
budgets of 1.0, and it passed. Its worst slacks over the whole top are
+0.269 ns in setup (slow corner, ``func`` and ``mbist``, an SRAM's read into
the candidate store) and +0.068 ns in hold (fast corner, every mode, the TAP's
reset synchronizer). The slack of each group of ports is not given for SP.

Flat timing (``make flat-timing VARIANT=sp``) reads the routed netlists and
parasitics of both levels in one session for each mode at the slow and fast
corners and lists the 20 worst paths of each clock. All six sessions passed.
It counts the port budgets from the mean ``clk`` arrival of all sinks, the
partitions' included, against the top's own 2.568 ns and 1.118 ns above. The
session prints neither that mean nor the register that it takes as the
reference. A port that is not listed has at least the slack of the last path
of its clock.

.. list-table::
   :header-rows: 1

   * - session
     - setup, worst
     - hold, worst
     - other ports among the listed paths
   * - ``func`` and ``mbist``, slow
     - +0.124 ns, inside ``u_part0``, from the correlator's control to a
       lane (``u_correlator.u_control.acc_last`` to
       ``u_correlator.u_lanes.gen_lane[13].u_lane.chain_q[14]``)
     - +0.231 ns, the TAP's reset synchronizer
       (``u_test.u_tap.u_reset_sync``)
     - no ``clk`` port in setup (+0.154 ns or more), ``haddr[8]`` +2.177 ns,
       ``hwdata[30]`` hold +0.413 ns, ``hresetn`` hold +0.434 ns
   * - ``func`` and ``mbist``, fast
     - +2.119 ns, ``rpt_ready``
     - +0.068 ns, the TAP's reset synchronizer
     - ``rpt_valid`` +2.225 ns, ``rpt_data[20]`` +2.264 ns, ``hwdata[30]``
       hold +0.136 ns, ``hresetn`` hold +0.139 ns, no ``clk`` port in hold
       (+0.107 ns or more)
   * - ``shift``, slow
     - +5.572 ns, ``tdo``
     - +0.231 ns, the TAP's reset synchronizer
     - ``rst_n`` removal +0.687 ns, recovery +14.420 ns
   * - ``shift``, fast
     - +6.319 ns, ``tdo``
     - +0.068 ns, the TAP's reset synchronizer
     - ``rst_n`` removal +0.272 ns, recovery +19.601 ns

The worst flat setup path at the slow corner lies inside a partition and is
the partition's own worst path, which its sign-off gives +0.126 ns. The scan
outputs keep 55% of the period outside the partition, as in 1.0, and are the
worst paths across the partition's boundary. Flat timing gives ``scan_out[5]``
(from ``u_part1``) +0.458 ns and ``scan_out[15]`` (from ``u_part3``)
+0.558 ns at the slow corner.

Resets
------

The resets are those of 1.0. The gate-level run on SP's routed netlists found
all 46 control outputs known in its 416 samples, during and after the three
resets (``make xprop VARIANT=sp``).

Supplies
--------

The taps are placed as in 1.0, two on the north edge over the middle of the
north-west and north-east partitions, two on the south edge at the same x, and
one at the die centre over the spine. The table gives the landings over the tap
straps, from the final DEFs of both levels and the top's power grid log. The
sign-off feeds the grid at 18 points a rail inside them
(``signoff/prach_top_sp_common.toml``). At the edge taps ``VDD`` is the landing
farther from the spine, and at the centre tap it is the western one.

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` x (um)
     - ``VSS`` x (um)
     - y (um)
     - lands on
   * - north-west
     - 563.08 to 593.08
     - 603.08 to 633.08
     - 2,336.28 to 2,366.28
     - tap straps of ``u_part0``
   * - south-west
     - 563.08 to 593.08
     - 603.08 to 633.08
     - 0 to 30.00
     - tap straps of ``u_part2``
   * - north-east
     - 2,306.60 to 2,336.60
     - 2,266.60 to 2,296.60
     - 2,336.28 to 2,366.28
     - tap straps of ``u_part1``
   * - south-east
     - 2,306.60 to 2,336.60
     - 2,266.60 to 2,296.60
     - 0 to 30.00
     - tap straps of ``u_part3``
   * - centre
     - 1,414.84 to 1,444.84
     - 1,454.84 to 1,484.84
     - 1,168.14 to 1,198.14
     - spine tap straps

The current per rail is the workload power over the 1.20 V of the IR analysis,
at the typical corner. The top counts each partition with the 51.95 mW of the
partition's own run, drawn at its supply pins, so the figures of the whole
block and of the top are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - power at the peak workload
     - current per rail
     - at 1.25 times the power
     - run
   * - whole block, five taps together (estimate)
     - 258.24 mW (207.80 mW of it in the four partitions, 50.44 mW outside them)
     - 215.2 mA
     - 269.0 mA
     - top report, bench ``workload``
   * - one partition, its own tap as the only source
     - 51.95 mW
     - 43.3 mA
     - 54.1 mA
     - partition report, bench ``workload``

The current through each tap comes from the flat-grid model of the project's
check (``make flat-grid VARIANT=sp``), which works as described in 1.0's page.
The figures below are the model's, where each rail carries 215.20 mA
(258.24 mW).

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` (mA)
     - ``VSS`` (mA)
     - ``VDD`` at 1.25 times the power (mA)
     - ``VSS`` at 1.25 times the power (mA)
   * - north-west
     - 42.90 (19.9%)
     - 43.02 (20.0%)
     - 53.62
     - 53.77
   * - south-west
     - 42.88 (19.9%)
     - 42.98 (20.0%)
     - 53.59
     - 53.73
   * - north-east
     - 42.93 (19.9%)
     - 42.91 (19.9%)
     - 53.66
     - 53.64
   * - south-east
     - 42.92 (19.9%)
     - 42.89 (19.9%)
     - 53.66
     - 53.61
   * - centre
     - 43.57 (20.2%)
     - 43.40 (20.2%)
     - 54.46
     - 54.25
   * - all five
     - 215.20
     - 215.20
     - 269.00
     - 269.00

Both rails share evenly, 19.9% to 20.2% a tap. On both rails the centre tap
carries a little more than each edge tap.

In the flat-grid model the same check finds a worst drop of 8.71 mV (0.726%) on
``VDD`` and 9.45 mV (0.787%) on ``VSS`` at the workload, and 10.89 mV (0.907%)
and 11.81 mV (0.984%) at 1.25 times the power, against the 2% for both levels
together. Solved alone and fed at its own tap, the partition reads 8.18 mV on
``VDD`` and 8.93 mV on ``VSS`` in the model, 5.32 mV and 6.15 mV with its rails
tied under the cells' supply pins, and 5.06 mV and 6.55 mV at its sign-off,
within the 0.5 mV that the check allows. The model reads above the sign-off for
the reason given in 1.0's page.

The top draws no Metal5 supply strap in the centre channel, which the
specification's *Power grid* section leaves free. Only the partitions'
TopMetal1 straps cross it.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - figure
     - run
   * - top, fed at the five taps (estimate)
     - 0.6%
     - 0.445% (``VDD``, 5.34 mV), 0.376% (``VSS``, 4.51 mV)
     - top report
   * - partition, fed at its own tap
     - 1.0%
     - 0.422% (``VDD``, 5.06 mV), 0.546% (``VSS``, 6.55 mV)
     - partition report
   * - both levels added, at 1.25 times the power (estimate)
     - 2%
     - 1.084% (``VDD``), 1.153% (``VSS``)
     - both reports, scaled by 1.25
   * - DC current density at 1.25 times the power, partition
     - 70% of the LEF limit
     - 45.8% (Metal1)
     - ``make current-density VARIANT=sp``
   * - DC current density at 1.25 times the power, top (estimate)
     - 70% of the LEF limit
     - 47.5% (Metal1)
     - ``make current-density VARIANT=sp``

Layers and keep-outs
--------------------

The layers and the abstract's obstruction are those of 1.0. TopMetal1 straps
reach the north and south edges: the spine's 22 straps, and 40 of the 54 straps
of each partition, the tap pair among them. The Metal5 straps in the north and
south margins run the full width to the west and east edges, at y = 1.75 to
8.75 um and 2,357.53 to 2,364.53 um. These shapes are those of the final DEFs
of both levels.

Test
----

The block has 1.0's 20 scan chains, with the same ports, clocks and shift
conditions. A partition holds more registers than in 1.0, because of its write
buffer.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - registers
   * - 0 to 3
     - ``u_part0``
     - ``clk``
     - 1,281, 1,280, 1,280, 1,280
   * - 4 to 7
     - ``u_part1``
     - ``clk``
     - the same
   * - 8 to 11
     - ``u_part2``
     - ``clk``
     - the same
   * - 12 to 15
     - ``u_part3``
     - ``clk``
     - the same
   * - 16 to 18
     - top
     - ``clk``
     - 1,600, 1,600, 1,609
   * - 19
     - top
     - ``hclk``
     - 107

The chains hold 25,400 registers, and the longest has 1,609. The lengths are
those that the chain trace of ``make scan-shift VARIANT=sp`` found in the routed
netlists of both levels, where the simulation then shifted 256 bits through
every chain and passed. The clocks are those that the scan stitch logged.

Memory test access is that of 1.0. The gate-level simulation of the final
netlists saw all five groups done without a fail within 2,903 ``clk`` cycles of
the end of the start scan and read the identification code 0x0F05A001
(``make mbist-gate VARIANT=sp``).

Spare cells and metal-only ECOs
-------------------------------

From release 1.2 both levels carry clusters of 20 spare cells (specification,
*Spare cells*): 57 in each partition and 53 in the spine, 5,620 cells in the
block, as ``make check-spares VARIANT=sp`` counts them. Every spare gate input
is tied low, every spare flop's reset high, and every spare output is open, so
the spares draw leakage alone. Spare instances are named
``spare_cNN_<cell>`` within their level, so a partition's spares are
``u_partK/spare_cNN_<cell>`` at the top.

.. list-table::
   :header-rows: 1

   * - level
     - spare flops
     - clock
   * - ``prach_part_sp``
     - 114 in each copy
     - ``clk``, sinks of the partition's tree
   * - ``prach_top_sp``
     - 98
     - ``clk``, sinks of the spine's tree
   * - ``prach_top_sp``, clusters ``c50`` and ``c51``
     - 4
     - ``hclk``, beside the AHB-Lite slave
   * - ``prach_top_sp``, clusters ``c42`` and ``c45``
     - 4
     - ``tck``, beside the TAP

The spare flops join no scan chain. A flow that traces the chains or counts
non-scan registers must leave out ``spare_c*``, which are the block's only
non-scan registers besides the 90 ``tck`` registers of the TAP and its IEEE
1687 network.

A change after tape-out is made as a metal-only ECO on the released databases
(specification, *Metal-only ECO*). The release's digests of both levels'
final DEF and GDS stand in ``eco/base_sp.sha256``, and the stage stops on any
other base. These are the digests of release 1.2, and the current layout has
other final DEFs and GDS, so the stage stops on it. A change in a partition
changes all four copies, since they share one layout, and is signed off at the
partition and then at the top with the partition's new views.

Hand-off views
--------------

``make handoff VARIANT=sp`` builds the views of 1.0's page for both SP levels
into ``build/handoff_sp``, with a manifest of their checksums, and ``make
handoff-readback VARIANT=sp`` reads each of them back. Both ran on the layout
of the whole run of ``1eae8be``, in its checkout after the run had ended, and
every read-back passed (``runs/handoff.rst``). The top's abstract has five
landings of each rail, at the taps given on this page, as its only supply
pins.
