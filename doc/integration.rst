Integration notes
=================

``prach_top`` is delivered as one hardened block. It contains four placed copies
of the partition ``prach_part`` around a spine that holds the top's own logic and
its four SRAMs. The chip around it provides the clocks, resets and supplies, the
channelizer that abuts the west edge, the scheduler across the die to the east,
the AHB-Lite fabric on the north edge and the test access on the south edge.
Ports, registers and the effect of each reset are specified in the interface
page, and the function, floorplan and clocking in the specification.

The page describes the layout that the head builds for release 1.0 with the
RTL repairs (README, *After the RTL repairs*), the later repairs of the
candidate store, the report queue and the resolver, and the spine fixed at
391.68 um, with the two SRAMs of each pair in the partition one row apart
(README, *Rules across the SRAMs' edges*). Its coordinates and figures come
from the whole run of commit ``339e801`` (``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` on a clean checkout), before the
pairs were parted, unless a section names another run. The outline, pins,
landings and grid did not change. The clock tree, flat timing's worst paths,
power, drop, current density and hand-off views are those of the whole run
of ``90e5c39``, which has the parted pairs; the top's clock means, port budgets and port slacks were not
renewed. In both runs the partition signed off, and the top passed every
sign-off check but the outline goal, which stays open. Every one of the
project's own checks passed: scan chains and scan shift, unknown outputs,
memory BIST, flat timing, the clock tree, current density, the flat grid
and, in ``90e5c39``, the macro-edge check. The block is
therefore not signed off, and the README lists the misses that remain.

Outline
-------

The outline is a rectangle with its origin at the south-west corner, and the core
is the whole die. The coordinates below are those of the top's final DEF.

.. list-table::
   :header-rows: 1

   * - item
     - orientation
     - x (um)
     - y (um)
   * - die
     - 
     - 0 to 2,752.32
     - 0 to 2,683.80
   * - ``u_part0``, north-west
     - R0
     - 10.08 to 1,170.24
     - 1,361.64 to 2,673.30
   * - ``u_part1``, north-east
     - MY
     - 1,582.08 to 2,742.24
     - 1,361.64 to 2,673.30
   * - ``u_part2``, south-west
     - MX
     - 10.08 to 1,170.24
     - 10.50 to 1,322.16
   * - ``u_part3``, south-east
     - R180
     - 1,582.08 to 2,742.24
     - 10.50 to 1,322.16
   * - spine (rows of the top's own cells)
     - 
     - 1,180.32 to 1,572.00
     - 10.50 to 2,671.62
   * - centre channel
     - 
     - 0 to 2,752.32
     - 1,322.16 to 1,361.64

The die measures 7.387 mm2 with an aspect ratio of 1.026, which is 5.5% over the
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
     - x = 1,323.36
     - 1,384.80
   * - north
     - ``clk`` (Metal4), ``rst_n`` (Metal2)
     - x = 1,389.60
     - 1,390.56
   * - north
     - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - x = 1,395.36
     - 1,428.00
   * - south
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - x = 1,351.68
     - 1,355.52
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x = 1,360.32
     - 1,399.68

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
     - north, x = 1,389.60 um
     - 6.51 ns (153.6 MHz)
     - 40 ns
     - five times the 30.72 Msps carrier rate
   * - ``hclk``
     - north, x = 1,323.36 um
     - 10 ns
     - 40 ns
     - AHB-Lite fabric, asynchronous to ``clk``
   * - ``tck``
     - south, x = 1,351.68 um
     - 100 ns
     - 100 ns
     - chip TAP, asynchronous to both

Setup uncertainty is 3% of the period and hold uncertainty 50 ps, with 5% derates
on cell and net delays. Every clock pin is timed as driven by an
``sg13g2_buf_4``, like the other inputs. Memory BIST runs ``clk`` at its full
rate. The ``tck`` domain is not scanned.

The ``clk`` tree starts at the pin, runs down the spine to the die centre and
splits there to the four partition clock pins and the spine's own sinks. Each
partition clock pin is driven through two 8x buffers of its own in the spine,
and inside the partition an 8x clock buffer whose branch spans more than
380 um is a 16x one, fifteen of them in this layout (specification,
*Clocking*). The insertion delay must stay within 5.1 ns and the skew within
0.8 ns at every corner, and an SRAM clock may arrive at most 0.3 ns before the
registers that capture its read data. The table gives these flat across the
levels, from the ``clk`` pin to every register and SRAM clock pin, with the
latest arrival under the late derate. They come from ``make clock-report``,
which passed at all three corners. The SRAM furthest ahead of its capture
registers is the symbol buffer of beam 1 at every corner
(``u_part3/u_symbol_writer.g_beam[1].u_ring.u_macro`` at the slow corner,
the same SRAM of ``u_part1`` at the typical corner and of ``u_part2`` at the
fast one).

.. list-table::
   :header-rows: 1

   * - corner
     - registers and SRAMs
     - insertion, latest (ns)
     - skew (ns)
     - SRAM ahead of its capture registers (ns)
   * - slow, 1.08 V, 125 C
     - 24,457
     - 2.929
     - 0.683
     - 0.122
   * - typical, 1.20 V, 25 C
     - 24,457
     - 1.920
     - 0.497
     - 0.082
   * - fast, 1.32 V, -40 C
     - 24,457
     - 1.335
     - 0.365
     - 0.057

The port budgets count from the mean clock arrival at the block's registers. The
top's sign-off measures it in its ``clocks`` check on the top's netlist, with
the partitions as their timing views, and it is the same in all three modes.
The check also gives the largest offset of a port register's clock from that
mean, which must stay within 0.5 ns for ``clk`` and ``hclk`` in ``func`` and
``mbist`` and within 3 ns for ``tck``. The figures below are from the top's
sign-off.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow (ns)
     - typical (ns)
     - fast (ns)
     - largest port register offset, slow (ns)
   * - ``clk``
     - 2.739
     - 1.755
     - 1.211
     - 0.218 (``rpt_data[51]``, early), of 363 port registers
   * - ``hclk``
     - 0.411
     - 0.263
     - 0.181
     - 0.005 (``u_ahb_slave.hrdata[22]``, early), of 84 port registers
   * - ``tck``
     - 1.242
     - 0.799
     - 0.547
     - 0.019 (``u_test.u_tap.idcode_shift[31]``, late), of 12 port
       registers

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
the top's sign-off. Setup is at the slow corner in ``func`` and ``mbist``,
where it is least, and hold is the least of the three modes at the fast
corner. In ``shift`` every setup slack but that of ``tdo`` is above 16 ns.
Paths into and out of ``scan_in[15:0]`` and ``scan_out[15:0]`` end in the
partitions, which the top's sign-off times with their timing views, so these
figures rest on those views. Flat timing covers them on the partition's own
netlist.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``smpK_valid``, ``smpK_first``, ``smpK_beam``, ``smpK_i``, ``smpK_q``
     - +1.027 (``smp1_i[8]``)
     - +0.184 (``smp2_q[14]``)
   * - ``smpK_ready``
     - +0.587 (``smp3_ready``)
     - +0.661 (``smp2_ready``)
   * - ``rpt_ready``
     - +1.028
     - +0.342
   * - ``rpt_valid``, ``rpt_data``
     - +0.846 (``rpt_data[25]``)
     - +0.287 (``rpt_data[58]``)
   * - AHB-Lite inputs
     - +2.264 (``haddr[5]``)
     - +0.126 (``hwdata[27]``)
   * - AHB-Lite outputs and ``irq``
     - +3.953 (``hrdata[5]``)
     - +0.156 (``hrdata[25]``)
   * - ``hresetn``, recovery and removal
     - +3.370
     - +0.355 (``shift``), +0.394 (``func`` and ``mbist``)
   * - ``hresetn`` as a level, into its ``hclk`` synchronizer
     - +3.975
     - +0.142
   * - ``scan_in[18:0]``, ``scan_en``, ``test_mode``
     - +0.292 (``scan_in[2]``)
     - +0.118 (``scan_in[16]``)
   * - ``scan_out[18:0]``
     - +0.733 (``scan_out[16]``)
     - +0.599 (``scan_out[12]``)
   * - ``scan_in[19]``, ``scan_out[19]``
     - +1.683 (``scan_out[19]``)
     - +0.833 (``scan_in[19]``)
   * - ``tms``, ``tdi``
     - +52.934 (``tdi``)
     - +0.110 (``tms``)
   * - ``trst_n``, recovery and removal
     - +55.853
     - +0.274
   * - ``tdo``
     - +6.447
     - +50.149
   * - ``rst_n`` in ``func`` and ``mbist``, setup and recovery
     - +5.271
     - no check
   * - ``rst_n`` in ``shift``, setup, recovery and removal
     - +16.673
     - +0.266

Flat timing (``make flat-timing``) reads the routed netlists and parasitics of
both levels in one session for each mode at the slow and fast corners, and
lists the 20 worst paths of each clock. All six sessions passed in the whole
run of ``90e5c39``, whose worst paths the table gives; the reference registers
below and the port figures of the table's last column are those of the run of
``339e801`` and were not renewed. It counts the
port budgets from the mean ``clk`` arrival of all sinks, the partitions'
included, against the top's own 2.739 ns and 1.211 ns above. The session does
not print that mean. The register that it takes as the reference for the port
budgets is ``u_part1/u_correlator.u_lanes.shadow_reference[77]`` at the slow
corner, as seen in ``shift``, and
``u_part2/u_correlator.gen_search[1].u_engine.cand_power[7]`` at the fast
one. As the capturing clock of the listed port paths, under the early derate,
it arrives at 2.467 ns and 1.102 ns. A port that is not listed has at least
the slack of the last path of its clock.

.. list-table::
   :header-rows: 1

   * - session
     - setup, worst
     - hold, worst
     - other ports among the listed paths
   * - ``func`` and ``mbist``, slow
     - +0.098 ns, a sample into a lane's accumulator inside a partition
       (``u_part2/u_correlator.u_reader.sample_i[11]`` to
       ``u_part2/u_correlator.u_lanes.gen_lane[3].u_lane.acc_i[20]``)
     - +0.228 ns, the status synchronizer of the IEEE 1687 network
       (``u_test.u_ijtag.u_status_sync``)
     - no ``clk`` port in setup (+0.110 ns or more), ``haddr[5]`` +2.264 ns,
       ``scan_in[16]`` hold +0.262 ns, ``hresetn`` hold +0.446 ns
   * - ``func`` and ``mbist``, fast
     - +2.053 ns, ``rpt_ready``
     - +0.066 ns, the same synchronizer
     - ``scan_in[16]`` hold +0.070 ns, ``tms`` hold +0.110 ns, ``hwdata[27]``
       hold +0.126 ns, ``hresetn`` hold +0.142 ns
   * - ``shift``, slow
     - +6.419 ns, ``tdo``
     - +0.228 ns, the same synchronizer
     - ``rst_n`` removal +0.681 ns, recovery +13.341 ns
   * - ``shift``, fast
     - +6.764 ns, ``tdo``
     - +0.066 ns, the same synchronizer
     - ``tms`` hold +0.110 ns, ``rst_n`` removal +0.218 ns, recovery
       +19.142 ns

Delay cells on ``rst_n`` hold its removal slack in ``shift`` to 0.15 ns or more
in the top's own timing, to leave room for flat timing, which can read that
path with less slack than the top alone. In this layout flat timing reads it
at +0.218 ns against +0.266 ns at the top's sign-off. The report registers are
clocked one level of the tree early, ``rpt_data[51]`` 0.218 ns ahead of the
mean at the slow corner. Flat timing lists no report output among the 20
worst hold paths of ``clk`` at the fast corner, so each keeps at least
+0.106 ns of hold slack flat, against +0.287 ns (``rpt_data[58]``) at the
top's sign-off. The scan input ``scan_in[16]`` keeps +0.070 ns of hold flat
at the fast corner, against +0.118 ns at the top's sign-off.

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
run on the routed netlists found all 46 outputs known in its 416 samples
(``make xprop``).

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

The table gives the landings over the tap straps, from the top's final DEF and
power grid log and the abstract that ``make handoff`` wrote in the same
checkout. The sign-off feeds the grid at points inside them
(``signoff/prach_top.toml``), and they are the only supply pins of the top's
abstract that ``make handoff`` writes.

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
     - 2,167.16 to 2,197.16
     - 2,127.16 to 2,157.16
     - 2,653.80 to 2,683.80
     - tap straps of ``u_part1``
   * - south-east
     - 2,167.16 to 2,197.16
     - 2,127.16 to 2,157.16
     - 0 to 30.00
     - tap straps of ``u_part3``
   * - centre
     - 1,341.16 to 1,371.16
     - 1,381.16 to 1,411.16
     - 1,326.90 to 1,356.90
     - spine tap straps

At the edge taps ``VDD`` is the landing farther from the spine, and at the
centre tap it is the western one.

The current per rail is the workload power over the 1.20 V of the IR analysis.
The figures below are at the typical corner. The top counts each partition
with the 50.24 mW of the partition's own run, drawn at its supply pins, so the
figures of the whole block and of the top are estimates. The grid itself and
the current density on each layer are given in the specification's *Power
grid* section.

.. list-table::
   :header-rows: 1

   * - level
     - power at the peak workload
     - current per rail
     - at 1.25 times the power
     - run
   * - whole block, five taps together (estimate)
     - 249.58 mW (200.98 mW of it in the four partitions, 48.60 mW outside them)
     - 208.0 mA
     - 260.0 mA
     - top report, bench ``workload``
   * - one partition, its own tap as the only source
     - 50.24 mW
     - 41.9 mA
     - 52.3 mA
     - partition report, bench ``workload``

The current through each tap comes from the flat-grid model of the project's
check (``make flat-grid``). The check puts each partition's own grid and cells
into the routed top in place of its abstract, gives every cell the power of the
sign-off's workload report and feeds the rails at the top's sign-off points. It
then solves the grid with the technology LEF's resistances and shares the
current among the taps, leaving out the via resistors that the router's drop
analysis misplaces under the tap straps. The figures below are the model's,
where ``VDD`` and ``VSS`` each carry 207.98 mA (249.58 mW). The centre tap
carries the most, 22.0% of ``VDD`` and 21.2% of ``VSS``, and the four edge
taps share the rest almost evenly, 19.5% to 19.7% each. The same run of the
check confirms the model against the partition's sign-off on both rails to
0.5 mV (below).

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` (mA)
     - ``VSS`` (mA)
     - ``VDD`` at 1.25 times the power (mA)
     - ``VSS`` at 1.25 times the power (mA)
   * - north-west
     - 40.52
     - 41.01
     - 50.65
     - 51.26
   * - south-west
     - 40.48
     - 41.05
     - 50.60
     - 51.31
   * - north-east
     - 40.69
     - 40.90
     - 50.86
     - 51.13
   * - south-east
     - 40.64
     - 40.94
     - 50.80
     - 51.17
   * - centre
     - 45.65
     - 44.09
     - 57.07
     - 55.11
   * - all five
     - 207.98
     - 207.98
     - 259.98
     - 259.98

In the flat-grid model the same check finds a worst drop of 8.62 mV (0.719%)
on ``VDD`` and 9.49 mV (0.791%) on ``VSS`` at the workload, and 10.78 mV
(0.898%) and 11.86 mV (0.988%) at 1.25 times the power, within the 2% for both
levels together. The model counts the resistance of the Metal1 rails under the
cells, where the sign-off's analysis ties the rails to the cells' supply pins,
so the model reads above the sign-off. To check the model, the partition is
solved alone and fed at its own tap, as modelled and again with its rails tied
under runs of the cells' supply pins. On ``VSS`` it reads 8.97 mV in the model
and 5.69 mV tied, where its sign-off reads 5.76 mV. On ``VDD`` it reads
8.37 mV and 5.49 mV, where its sign-off reads 5.92 mV. Both tied figures lie
within the 0.5 mV that the check allows. On the layout of ``9449769`` the
``VDD`` figure lay 1.6 mV below the sign-off's, a gap traced to the sign-off's
Metal1 network (``runs/grid_tied.rst``), and the miss was listed until this
run. The specification's *Power grid* section gives the details.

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
     - 0.369% (``VDD``, 4.43 mV), 0.356% (``VSS``, 4.27 mV)
     - top report
   * - partition, fed at its own tap
     - 1.0%
     - 0.494% (``VDD``, 5.92 mV), 0.480% (``VSS``, 5.76 mV)
     - partition report
   * - both levels added, at 1.25 times the power (estimate)
     - 2%
     - 1.078% (``VDD``), 1.045% (``VSS``)
     - both reports, scaled by 1.25
   * - DC current density at 1.25 times the power, partition
     - 70% of the LEF limit
     - 40.4% (Metal1)
     - ``make current-density``
   * - DC current density at 1.25 times the power, top (estimate)
     - 70% of the LEF limit
     - 32.2% (Metal1)
     - ``make current-density``

Layers and keep-outs
--------------------

Signals use Metal1 to Metal5. The block's grid uses Metal1, Metal5 and TopMetal1,
and the block draws nothing on TopMetal2, which belongs to the chip's trunks. The
top's abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip
crosses the block on TopMetal2 alone and comes down to TopMetal1 only onto the ten
landings.

Supply shapes reach the outline in three places. TopMetal1 straps reach the
north and south edges: the spine's 18 straps, and 40 of the 54 straps of each
partition, the tap pair among them. The other 14 of a partition stop short under
its tap bar and end at its outer edge. The two Metal5 straps of each of the
north and south margins run the full width to the west and east edges
(y = 1.75 to 8.75 um and 2,675.05 to 2,682.07 um). Two ``VDD`` Metal5 straps
of the three that cross the centre channel (specification, *Top grid*) reach
the east edge on either side of the report pins (y = 1,330.61 to 1,332.61 um
and 1,353.29 to 1,355.29 um). Chip wiring on those layers must keep the
layer's spacing from the outline there. These shapes are those of the top's
final DEF.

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
     - 1,226, 1,225, 1,225, 1,225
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

The chains hold 24,520 registers, and the longest has 1,609. The lengths are
those that the chain trace of ``make scan-shift`` found in the routed netlists
of both levels, where the simulation then shifted 256 bits through every chain
and passed. The trace also found that no chain inverts. The clock of each chain
is the one that the scan stitch logged for it. No check confirms it
afterwards, because the simulation runs ``clk`` and ``hclk`` in phase and the
sign-off does not search the ``shift`` mode for crossings.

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
(``make mbist-gate`` on the routed netlists).

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff``, with a
manifest of their checksums, and ``make handoff-readback`` reads each view back
with a tool that uses it. The built files are not committed. The views of the
current layout were built and read back in the checkout of the whole run of
``90e5c39`` after the run, and every read-back passed (``runs/handoff.rst``).
The top's timing model, timed in a wrapper, reads the port slacks of the
top's netlist within 0.007 ns at the slow corner. It reads 0.109 ns less
input setup slack at the typical corner (3.323 ns against 3.432 ns) and
0.072 ns less at the fast corner (3.187 ns against 3.259 ns), and its other
port slacks within 0.007 ns. The read-back checks no tolerance there, and
the difference was not traced.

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
