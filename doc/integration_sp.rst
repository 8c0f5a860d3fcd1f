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
and their periods, the supply and the test access are those of 1.0. The bench's workload gives 1.0's figures in SP's top report (8,920
cycles a symbol, 9,360 cycles from an occasion's last sample to its last report,
no stall cycles).

The outline, pin and tap coordinates below are those of the layout after the
RTL repairs, from the whole run of commit ``b254821``. The timing, power and
current figures come from the whole run of commit ``88f3ce1`` (``make signoff
VARIANT=sp SIGNOFF_FLAGS=--record`` on a clean checkout) and are not renewed
here; the README gives those of ``b254821``. In that run the
sign-off command gave SIGNOFF PASS at both levels, and the project's checks of
scan shift, unknown outputs, memory BIST, current density and the flat grid
passed. The flat timing and clock checks failed there without a message,
because the flat session read 1.0's SRAM list and stopped when it linked the
design. Commit ``bc795f7`` fixed the two checks, and they were rerun on the same
run's routed netlists and parasitics, where both passed. The whole run itself
therefore exited with an error, and its flat timing and clock figures are those
of the rerun.

Outline
-------

The coordinates are those of the final DEF of the top in the whole run of
``b254821``, with the origin at the south-west corner. The core is the whole
die.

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
     - 10.50 to 2,355.78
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
0.3 ns ahead of the registers that capture its read data. The table gives these
flat across the levels, from the ``clk`` pin to every register and SRAM clock
pin, with the latest arrival under the late derate. They come from ``make
clock-report VARIANT=sp``, rerun with the checks of ``bc795f7`` on the routed
netlists and parasitics of the whole run of ``88f3ce1``, and it passed at all
three corners. At every corner the SRAM furthest ahead of its capture registers
is a symbol buffer (``u_part3/u_symbol_writer.g_beam[1].u_ring.u_macro`` at the
slow corner).

.. list-table::
   :header-rows: 1

   * - corner
     - registers and SRAMs
     - insertion, latest (ns)
     - skew (ns)
     - SRAM ahead of its capture registers (ns)
   * - slow, 1.08 V, 125 C
     - 23,744
     - 2.684
     - 0.667
     - 0.256
   * - typical, 1.20 V, 25 C
     - 23,744
     - 1.691
     - 0.421
     - 0.157
   * - fast, 1.32 V, -40 C
     - 23,744
     - 1.147
     - 0.293
     - 0.109

The port budgets count from the mean clock arrival at the block's registers,
which the top's sign-off measures in its ``clocks`` check, the same in all three
modes. The largest offset of a port register's clock from that mean must stay
within 0.5 ns for ``clk`` and ``hclk`` in ``func`` and ``mbist`` and within 3 ns
for ``tck``. The figures are from the top's sign-off in the whole run of
``88f3ce1``.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow (ns)
     - typical (ns)
     - fast (ns)
     - largest port register offset, slow (ns)
   * - ``clk``
     - 2.513
     - 1.587
     - 1.072
     - 0.247 (``rpt_data[57]``, early), of 363 port registers
   * - ``hclk``
     - 0.405
     - 0.259
     - 0.179
     - 0.005 (``hresp``, late), of 82 port registers
   * - ``tck``
     - 0.768
     - 0.485
     - 0.329
     - 0.024 (``tdo``, late), of 12 port registers

The channelizer and scheduler registers that face ``smpK_*`` and ``rpt_*`` are
balanced against SP's own mean ``clk`` arrival, which is not 1.0's.

Timing
------

The top's sign-off times every port in every mode at the three corners with the
budgets of 1.0, and it passed in the whole run of ``88f3ce1``. Its worst slacks
over the whole top are +0.368 ns in setup (slow corner, ``func`` and ``mbist``)
and +0.072 ns in hold (fast corner, every mode). The slack of each group of
ports is not given for SP.

Flat timing (``make flat-timing VARIANT=sp``) reads the routed netlists and
parasitics of both levels in one session for each mode at the slow and fast
corners and lists the 20 worst paths of each clock. It was rerun with the checks
of ``bc795f7`` on the netlists and parasitics of the whole run of ``88f3ce1``,
and all six sessions passed. It counts the port budgets from the mean ``clk``
arrival of all sinks, the partitions' included, which is 2.198 ns at the slow
corner and 0.944 ns at the fast one, against the top's own 2.513 ns and
1.072 ns above. A port that is not listed has at least the slack of the last
path of its clock.

.. list-table::
   :header-rows: 1

   * - session
     - setup, worst
     - hold, worst
     - other ports among the listed paths
   * - ``func`` and ``mbist``, slow
     - +0.105 ns, the peak search inside a partition
       (``u_correlator.u_profile.mem_dout[24]`` to
       ``gen_search[0].u_engine.field_mask[1]``)
     - +0.226 ns, ``scan_in[16]``
     - no ``clk`` port in setup (+0.120 ns or more), ``haddr[12]`` +2.302 ns
   * - ``func`` and ``mbist``, fast
     - +1.891 ns, ``rpt_data[9]``
     - +0.039 ns, ``scan_in[17]``
     - ``scan_in[16]`` hold +0.056 ns, ``hwdata[7]`` hold +0.130 ns
   * - ``shift``, slow
     - +6.371 ns, ``tdo``
     - +0.226 ns, ``scan_in[16]``
     - ``rst_n`` removal +0.545 ns, recovery +14.473 ns
   * - ``shift``, fast
     - +6.745 ns, ``tdo``
     - +0.039 ns, ``scan_in[17]``
     - ``rst_n`` removal +0.154 ns, recovery +19.607 ns

At the fast corner flat timing clocks ``rpt_data[9]`` at 1.051 ns against the
mean of 0.944 ns.

Resets
------

The resets are those of 1.0. The gate-level run on SP's routed netlists found
all 42 control outputs known in its 416 samples, during and after the three
resets (``make xprop VARIANT=sp`` in the whole run of ``88f3ce1``).

Supplies
--------

The taps are placed as in 1.0, two on the north edge over the middle of the
north-west and north-east partitions, two on the south edge at the same x, and
one at the die centre over the spine. The table gives the landings over the tap
straps of the top in the whole run of ``b254821`` (its final DEF and power
grid log). The sign-off feeds the grid at 18 points a rail inside them
(``signoff/prach_top_sp.toml``). At the edge taps ``VDD`` is the landing farther
from the spine, and at the centre tap it is the western one.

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
at the typical corner. The top counts each partition with the 46.99 mW of the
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
     - 227.90 mW (187.97 mW of it in the four partitions, 39.93 mW outside them)
     - 189.9 mA
     - 237.4 mA
     - whole run of ``88f3ce1``, top report, bench ``workload``
   * - one partition, its own tap as the only source
     - 46.99 mW
     - 39.2 mA
     - 48.9 mA
     - whole run of ``88f3ce1``, partition report, bench ``workload``

The current through each tap comes from the flat-grid model of the project's
check (``make flat-grid VARIANT=sp``), which works as described in 1.0's page.
The figures below are the model's, from the flat-grid check of ``f4acb36`` on
the layouts of the whole run of ``88f3ce1``, where each rail carries 189.92 mA
(227.90 mW).

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` (mA)
     - ``VSS`` (mA)
     - ``VDD`` at 1.25 times the power (mA)
     - ``VSS`` at 1.25 times the power (mA)
   * - north-west
     - 38.23 (20.1%)
     - 38.47 (20.3%)
     - 47.79
     - 48.08
   * - south-west
     - 38.34 (20.2%)
     - 38.45 (20.2%)
     - 47.92
     - 48.06
   * - north-east
     - 38.25 (20.1%)
     - 38.24 (20.1%)
     - 47.81
     - 47.80
   * - south-east
     - 38.36 (20.2%)
     - 38.23 (20.1%)
     - 47.95
     - 47.78
   * - centre
     - 36.74 (19.3%)
     - 36.54 (19.2%)
     - 45.92
     - 45.67
   * - all five
     - 189.92
     - 189.92
     - 237.40
     - 237.40

Both rails share evenly, 19.2% to 20.3% a tap, with the centre tap carrying a
little less than each edge tap.

In the flat-grid model the same check finds a worst drop of 8.43 mV (0.702%)
on ``VDD`` and 8.56 mV (0.713%) on ``VSS`` at the workload, and 10.53 mV
(0.878%) and 10.70 mV (0.892%) at 1.25 times the power, against the 2% for
both levels together. Solved alone and fed at its own tap, the partition
reads 8.18 mV on ``VDD`` and 8.12 mV on ``VSS`` in the model, 4.87 mV and
5.55 mV with its rails tied under the cells as the sign-off ties them, and
4.76 mV and 5.55 mV at its sign-off. The model reads above the sign-off for
the reason given in 1.0's page.

The top of release 1.1 has four Metal5 supply straps across the centre
channel, which the specification's *Power grid* section leaves free. From
release 1.2 on SP's top draws none there. In the flat-grid model the layouts
of the whole run of ``88f3ce1`` with those straps and the one beside the
channel on each side taken out read 8.65 mV on ``VDD`` and 8.61 mV on ``VSS``
(0.901% and 0.897% at 1.25 times the power), and the centre tap's share falls
from 19.3% to 18.4% (``runs/grid_channel_model.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - figure
     - run
   * - top, fed at the five taps (estimate)
     - 0.6%
     - 0.345% (``VDD``, 4.14 mV), 0.317% (``VSS``, 3.80 mV)
     - whole run of ``88f3ce1``, top report
   * - partition, fed at its own tap
     - 1.0%
     - 0.397% (``VDD``, 4.76 mV), 0.463% (``VSS``, 5.55 mV)
     - whole run of ``88f3ce1``, partition report
   * - both levels added, at 1.25 times the power (estimate)
     - 2%
     - 0.927% (``VDD``), 0.974% (``VSS``)
     - both reports, scaled by 1.25
   * - DC current density at 1.25 times the power, partition
     - 70% of the LEF limit
     - 31.1% (Metal1)
     - ``make current-density VARIANT=sp``, whole run of ``88f3ce1``
   * - DC current density at 1.25 times the power, top (estimate)
     - 70% of the LEF limit
     - 29.6% (Metal1)
     - ``make current-density VARIANT=sp``, whole run of ``88f3ce1``

Layers and keep-outs
--------------------

The layers and the abstract's obstruction are those of 1.0. TopMetal1 straps
reach the north and south edges: the spine's 18 straps, and 40 of the 54 straps
of each partition, the tap pair among them. The Metal5 straps in the north and
south margins run the full width to the west and east edges, at y = 1.75 to
8.75 um and 2,305.85 to 2,311.61 um. These shapes are those of the top's final
DEF in the whole run of ``88f3ce1``.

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
     - 1,242, 1,241, 1,241, 1,242
   * - 4 to 7
     - ``u_part1``
     - ``clk``
     - 1,242, 1,241, 1,241, 1,242
   * - 8 to 11
     - ``u_part2``
     - ``clk``
     - 1,242, 1,241, 1,241, 1,242
   * - 12 to 15
     - ``u_part3``
     - ``clk``
     - 1,242, 1,241, 1,241, 1,242
   * - 16 to 18
     - top
     - ``clk``
     - 1,286, 1,282, 1,284
   * - 19
     - top
     - ``hclk``
     - 102

The chains hold 23,818 registers, and the longest has 1,286. The lengths are
those that the chain trace of ``make scan-shift VARIANT=sp`` found in the routed
netlists of both levels in the whole run of ``88f3ce1``, where the simulation
then shifted 256 bits through every chain and passed. The clocks are those that
the scan stitch of that run logged.

Memory test access is that of 1.0. The gate-level simulation of the final
netlists saw all five groups done without a fail within 2,903 ``clk`` cycles of
the end of the start scan and read the identification code 0x0F05A001
(``make mbist-gate VARIANT=sp`` in the whole run of ``88f3ce1``).

Spare cells and metal-only ECOs
-------------------------------

From release 1.2 both levels carry clusters of 20 spare cells (specification,
*Spare cells*): 54 in each partition and 50 in the spine, 5,320 cells in the
block. The outline, pins, taps and chains are those of release 1.1. Every
spare gate input is tied low, every spare flop's reset high, and every spare
output is open, so the spares draw leakage alone. Spare instances are named
``spare_cNN_<cell>`` within their level, so a partition's spares are
``u_partK/spare_cNN_<cell>`` at the top.

.. list-table::
   :header-rows: 1

   * - level
     - spare flops
     - clock
   * - ``prach_part_sp``
     - 108 in each copy
     - ``clk``, sinks of the partition's tree
   * - ``prach_top_sp``
     - 92
     - ``clk``, sinks of the spine's tree
   * - ``prach_top_sp``, clusters ``c38`` and ``c39``
     - 4
     - ``hclk``, beside the AHB-Lite slave
   * - ``prach_top_sp``, clusters ``c03`` and ``c05``
     - 4
     - ``tck``, beside the TAP

The spare flops join no scan chain. A flow that traces the chains or counts
non-scan registers must leave out ``spare_c*``, which are the block's only
non-scan registers.

A change after tape-out is made as a metal-only ECO on the released databases
(specification, *Metal-only ECO*). The release's digests of both levels'
final DEF and GDS stand in ``eco/base_sp.sha256``, and the stage stops on any
other base. A change in a partition changes all four copies, since they share
one layout, and is signed off at the partition and then at the top with the
partition's new views.

Hand-off views
--------------

``make handoff VARIANT=sp`` builds the views of 1.0's page for both SP levels
into ``build/handoff_sp``, with a manifest of their checksums, and ``make
handoff-readback VARIANT=sp`` reads each of them back. The views of the whole
run of ``88f3ce1`` were built and read back in its checkout after the run had
ended. The top's abstract has the ten landings above as its only supply pins.
