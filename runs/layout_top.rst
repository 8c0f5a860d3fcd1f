Top layout
==========

The top was taken from its synthesized netlist through floorplan, scan swap,
power grid, scan stitching, placement, clock tree, routing, a repair stage on
the extracted routes and the final database, with timing in every mode at the
slow and fast corners and a GDS merged with the partition's own.
``prach_part`` is read as a hardened block from its LEF and its Liberty view
for each corner. Runs 1 to 7 took it to placement against the views of a
placed partition, with ideal clocks, at the slow corner in the ``func`` mode.
Runs 8 to 10 went on to GDS against the views and GDS of the routed partition
(commit ``10648de``). Run 8 routed with Metal1 allowed, run 9 with Metal2 as
the lowest layer and a repair stage on the extracted routes, and run 10 added
hold repair in the ``shift`` mode. Timing has 5% OCV derates and 3% setup
uncertainty throughout. Every top stage runs on four threads.

Runs 6 and 7 used the RTL of ``bca0fdd``, with the 2-bit ``occ_opened`` and
``occ_started`` partition ports, whose netlist has 27,296 top cells and 5,396
registers. Runs 1 to 5 used the RTL of ``46e0612`` (27,256 cells, 5,382
registers).

Outline
-------

The die is built around four copies of the partition, whose size is read from
its LEF, and a spine sized for the top's own cells at the starting utilization
of 64%. Registers on ``clk`` and ``hclk`` are counted as their scan twins,
since the scan swap follows the floorplan. The spine's utilization counts
standard cells over the spine's rows less the SRAMs and their 5 um halos.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition (LEF of the placed partition)
     - 1,368.96 x 1,311.66 um
   * - top standard cells after buffer removal
     - 448,349 um2
   * - scan swap of 5,306 registers
     - 77,018 um2
   * - rows needed at 64%
     - 820,886 um2
   * - four SRAMs with their halos
     - 317,596 um2
   * - spine width over 2,662.80 um of rows, rounded up to the 0.48 um site
     - 427.68 um
   * - margins (east-west, north-south), gaps beside the spine
     - 10.08 um, 10.50 um, 10.08 um
   * - centre channel
     - 39.48 um
   * - die
     - 3,205.92 x 2,683.80 um, 8.604 mm2, 1.195:1

The channel is the largest multiple of the 0.42 um track pitch within the
specification's 40 um for which the die is a whole number of rows (710), with
margins of at least 10 um. The pins of every partition, mirrored or not, then
stay on the top's tracks, and the core that the grid counts from is the die
itself. A die of 40.32 um channel and 10.08 um margins missed both.

The outline is 1.604 mm2 (23%) over the specification's 7 mm2. Most of it comes
from the partitions, each 1.796 mm2 against the planned 1.457 mm2 (1.355 mm2
in all), and most of the rest from the spine, 427.68 um wide against the
planned 370 um, because the top's cells, 0.525 mm2 with scan, need 0.821 mm2 of
rows at 64%. The miss is listed in ``signoff/pending``.

Floorplan
---------

The partitions stand 2x2 around the spine, ``u_part0`` NW in R0, ``u_part1`` NE
in MY, ``u_part2`` SW in MX and ``u_part3`` SE in R180, so that every partition's
pins face the centre channel. Rows exist only in the spine, so no cell can be
placed in the channel, the gaps or the margins. The four SRAMs are turned so
that their pin edges face the spine's logic (R90 on the west edge, R270 on the
east edge), and none stands within 240 um of the die's centre line, where the
partition pins (up to 195 um from the channel) and the ingress registers lie.

.. list-table::
   :header-rows: 1

   * - SRAM
     - place
     - orientation
     - x, y (um)
   * - beam table
     - west edge, 150 um below the north margin
     - R90
     - 1,389.12, 1,738.82
   * - report queue
     - east edge, just north of the pin band
     - R270
     - 1,698.02, 1,581.90
   * - candidate memory 0
     - west edge, 40 um above the south margin
     - R90
     - 1,389.12, 50.50
   * - candidate memory 1
     - east edge, 40 um above the south margin
     - R270
     - 1,698.02, 50.50

Samples enter on the west edge and reports leave on the east edge, at the
height of the centre channel on Metal3 and Metal5. The host bus and the clock
enter on the north edge and the TAP and scan ports on the south edge, over the
spine. The placed registers stand from north to south as follows: clock entry
and AHB-Lite (median y 2,650 um), beam table and schedule (2,500), report
queue logic (2,020), ingress (1,080, just south of the channel at 1,342), the
resolver around the centre (median 1,364, 10% to 90% between 850 and 2,260),
the candidate store (530) and the TAP (60).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS global (ns)
     - WNS placed (ns)
     - worst setup slack (ns)
     - global route over capacity (edges, tracks)
   * - 1
     - scripts as found: report queue beside the beam table, candidates just south of the pin band, ``-skip_io`` placement
     - -28.356
     - 0.000
     - +0.409
     - not kept
   * - 2
     - report queue north of the pin band, spine from the area
     - -28.494
     - -1.171
     - -1.171
     - not kept
   * - 3
     - timing-driven global placement
     - 0.000
     - 0.000
     - +0.439
     - 16,932, 42,335
   * - 4
     - fence for the resolver over the spine's middle band (trial)
     - -1.330
     - -1.217
     - -1.217
     - not run
   * - 5
     - report queue back beside the beam table (trial)
     - -0.950
     - 0.000
     - +0.436
     - 14,390, 31,501
   * - 6
     - channel of 39.48 um, new netlist
     - -2.582
     - 0.000
     - +0.444
     - 20,292 tracks over 115%
   * - 7
     - candidate memories at the south end
     - -0.608
     - 0.000
     - +0.428
     - 12,558, 26,031

Global placement ran with ``-skip_io`` in runs 1 and 2. The placer then ignores
timing and routes, and in run 2 the resolver spread over 1,400 um of the spine.
Its one-cycle loop failed by 1.171 ns, with ``cand_word`` driving 0.221 pF:

::

   0.748  0.748 ^ u_detect.u_resolver.cand_word[45]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   ...
   0.673  6.530 v _36747_/Y (sg13g2_nand2b_2)
          7.132   data arrival time
         -1.171   slack (VIOLATED)

All pins are placed before placement, so the option was dropped (run 3), and
the loop then met with 0.60 ns. A fence for the resolver's registers and their
logic (run 4) was tried next. The resolver has 279,550 um2 of cells, a third of
the spine's rows, so a fence at the centre forced the placer to 85% density and
pushed other logic out. The loop fell from 0.60 to 0.11 ns and the reset tree
to the resolver failed recovery by 1.2 ns, so no fence is used.

Run 3 left the global router short of capacity in the spine, with a demand of
up to 149% between the beam table and the report queue, and run 6 up to 179%
beside the candidate memories, with 504 gcell edges short of free tracks. Two
SRAMs side by side block Metal1 to Metal4, so the spine's north-south wires on
Metal2 and Metal4 share the gap between them (190 um between the candidate
memories). With the candidate memories at the south end (run 7), only the TAP
and scan wires pass between them, the resolver settles at the spine's centre,
and the router finds free tracks at every gcell edge: 12,558 edges exceed the
adjusted capacity by 26,031 tracks in all, and no area asks for more than
detailed routing can fill.

Over a quarter of the remaining excess lies in the centre channel, whose 148
sample wires fill 79% of its 188 tracks on Metal3 and Metal5 but exceed the
global router's adjusted capacity. Most of the rest lies between the beam table
and the report queue (245 um apart) and at the partition pins.

Timing at placement
-------------------

Run 7 meets setup at placement, WNS 0.000 ns and TNS 0.000 ns. The worst paths:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - candidate memory ``DOUT`` to the register beside it (SRAM read, 5.5 ns)
     - +0.428
   * - resolver loop, ``cand_word`` to ``entry_second``
     - +0.69
   * - resolver report select, ``report_index`` to ``select_power``
     - +0.66
   * - worst hold, before the clock tree and hold repair
     - -0.597

The resolver loop runs through the 25-bit magnitude compare of power and beam,
a ripple of 14 ``a221oi`` stages that took 2.9 ns of the 5.5 ns path in run 1,
then the 32-way hit and the entry enables. Should the loop fail after the clock
tree, a parallel-prefix form of that compare in ``prach_resolver`` is the first
remedy. The report select is
a 32-to-1 multiplexer of 68 bits that a registered index could split in two.

Clock tree
----------

The clock enters on the north edge over the spine. The tree builder takes
the partitions' own tree delay from their Liberty views (1.87 to 2.36 ns at
the slow corner, by the slew at their ``clk`` pins), so it drives the four
partition pins early from the trunk at the die centre and delays the
spine's registers by as much. Liberty's fanout limit of 8 binds the tree
(clusters of 8 sinks, ``buf_8`` and ``buf_16`` only, no limit on the
distance between buffers).

Built that way, the tree clocked the SRAMs with the partition pins, 2.5 ns
ahead of the registers that take their read data, because the SRAM models
carry no tree delay of their own. The SRAM clock pins are therefore taken
off the clock before the tree is built, and each SRAM then gets a buffer of
its own, fed from the net above the leaf buffer that clocks its ``DOUT``
registers. Hold is repaired with ``scan_en`` and ``test_mode`` free and
again in the ``shift`` mode, with 0.05 ns of margin everywhere and a further
0.1 ns at the SRAM clock pins, whose inputs ask for up to 0.9 ns of hold.
Hold repair leaves removal checks alone, so a delay cell is put in front of
each asynchronous pin that misses the margin: in the ``shift`` mode
``rst_n`` reaches the core reset synchronizer straight from its port buffer
and missed removal by 5 ps at the fast corner (run 9) until two pins were
padded. The ``scan_en`` tree is kept, at most 8 loads a net.

On the routed top (run 10), with the flow's parasitics, the clock arrives
as follows. Latency counts the partitions' internal tree delay from their
views and includes the derates.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - latency (ns)
     - skew (ns)
   * - ``clk``, slow
     - 2.366 to 2.910
     - 0.543
   * - ``clk``, fast
     - 0.960 to 1.181
     - 0.221
   * - ``hclk``, slow
     - 0.394 to 0.439
     - 0.045
   * - ``tck``, slow
     - 0.866 to 1.012
     - 0.146

Both limits of the specification, 5.1 ns of insertion and 0.8 ns of skew,
hold with room. Every SRAM clock pin arrives within 0.026 ns of the mean of
its read registers (0.015 ns early to 0.026 ns late at the slow corner), so
the allowance of 0.3 ns early is not used. The tree has 859 buffers on
``clk``, 17 on ``hclk`` and 29 on ``tck``.

Routing
-------

Before global routing an ``sg13g2_antennanp`` is put beside each of the
partitions' input pins, in the nearest spine row, and beside each gate that a
partition drives: 776 diodes, since the partition's abstract carries no
antenna values. Global routing uses adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5, on tracks of 0.48 and 0.42 um. Its
antenna repair added 69 diodes. 12,733 gcell edges exceed the adjusted
capacity by 29,214 tracks, and every edge has free tracks.

The first detailed routes (run 8, also on the views of the placed partition)
allowed Metal1 as a routing layer. They left 3 to 10 Metal2 spacing markers between the access wires of
neighbouring ``A_DOUT`` and ``A_BM`` pins of the turned SRAMs, whose Metal2
pins stand 0.25 um apart and are reached across the layer's direction, and
134 nets over the antenna ratio, most of them from ports and long spine nets.
Rerouting the nets around the markers with other seeds, with wires off the
tracks, with the tie cell moved or with the nets freed of ``dont_touch``
cleared the markers at the west SRAMs but never the two at the report
queue. With Metal2 as the lowest routing layer, as the platform sets it, the
route closed with no marker and no antenna violation in one pass of 286 s.
The route stage still adds diodes and routes again while antenna violations
remain, and routes the nets around any marker again, with every pass held
to 420 s.

.. list-table::
   :header-rows: 1

   * - item
     - run 8 (Metal1 allowed)
     - runs 9 and 10
   * - router markers after the first pass
     - 3 to 5
     - 0
   * - nets over the antenna ratio after the first pass
     - 120 to 134
     - 0
   * - markers left at the end of the stage
     - 2 (report queue, bits 22 and 55)
     - 0
   * - signal wire
     - 
     - 3,004,300 um, 337,883 vias

Repair on the routed design
---------------------------

The route stage writes its database first and then extracts it, since the
extraction drops the router's patches. The repair stage reads those
parasitics, repairs setup to 0.05 ns and hold as above, and routes the
touched nets again.

.. list-table::
   :header-rows: 1

   * - run 10, ``func``
     - WNS slow (ns)
     - TNS slow (ns)
     - worst hold slow (ns)
     - worst hold fast (ns)
   * - after the clock tree (estimated wires)
     - +0.364
     - 0
     - +0.241
     - +0.056
   * - on the global routes
     - -0.485
     - -24.9
     - +0.218
     - +0.047
   * - extracted, before the repair
     - -0.360
     - -14.1
     - +0.238
     - +0.053
   * - after the repair (final timing below)
     - +0.028
     - 0
     - +0.240
     - +0.072

The misses were all in the resolver: its one-cycle loop from ``cand_word``
to ``entry_power`` and ``entry_second`` and the report select from
``report_index`` to ``select_power``. The repair resized 155 cells on 235
endpoints and added 96 hold buffers, and the touched nets routed clean in
13 s.

Timing after routing
--------------------

Run 10, one session for each mode and corner, with the extracted
parasitics scaled by 1.11 for the slow corner and 0.89 for the fast one
(the kit's rules are nominal).

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
     - TNS (ns)
   * - ``func``
     - +0.028
     - +0.240
     - +1.858
     - +0.072
     - 0
   * - ``shift``
     - +6.466
     - +0.240
     - +6.773
     - +0.072
     - 0
   * - ``mbist``
     - +0.028
     - +0.240
     - +1.858
     - +0.072
     - 0

The worst setup path is the resolver loop, ``cand_word[46]`` to
``entry_second[357]``, at +0.028 ns. Eight inputs of the host bus that the
slave never reads (``hburst``, ``hprot`` and ``htrans[0]``) are listed by
the timer as unconstrained endpoints; the stage lets them through and stops
on any other. Four nets exceed the fanout of 8 only by the antenna diodes
beside the partition inputs that they drive (``occ_started`` and two repair
buffers, at 9 and 10 with the diodes, 5 and 6 without), which sign-off sets
aside.

Layout and GDS
--------------

The final database holds 35,129 cells besides 28,930 fill cells (no decap),
with 609,462 um2 of standard cells in 832,828 um2 of spine rows (73.2%), 882
antenna diodes, 386 delay cells from hold repair and the four SRAMs
(285,369 um2). With the partitions the area is 8,077,271 um2. The GDS is
streamed from the routed DEF with the cells left empty, which the kit's cell
and SRAM layouts and the partition's own GDS then fill. The merge stops if
any placed cell finds no layout, and was seen to stop so when the
partition's GDS was left out.

Stage times
-----------

Run 10, which took its placement from run 9, four threads, on this machine
with others' runs beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis of the top (partition as a black box)
     - 14
   * - floorplan, scan swap, power grid and scan stitch
     - 3
   * - placement with the global router's pass
     - 63
   * - clock tree with hold and setup repair
     - 64
   * - global and detailed routing, with extraction
     - 353
   * - repair on the extracted routes
     - 25
   * - fill, checks and the final files
     - 6
   * - timing, six sessions
     - 12
   * - GDS merge
     - 54

Run 7, to placement only, four threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - floorplan
     - 0.5
   * - scan swap
     - 0.3
   * - power grid
     - 0.4
   * - scan stitch
     - 0.8
   * - placement with the global router's pass
     - 42.8

Two runs of the top to placement from the same netlist gave the same DEF,
byte for byte.

Checks
------

The floorplan check passes all 18 items on the placed DEF. Its two top items
on the outline and the SRAM places were seen to fail on run 5's DEF, whose
channel was 40.32 um and whose report queue and candidate memories stood
elsewhere. The early sign-off run on run 7's placed DEF, with the placed
partition's views:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 92 s
   PASS  constrained  26 of 26 items passed, 92 s
   PASS  sdc          31 of 31 items passed, 93 s
   SIGNOFF PARTIAL prach_top (not signed off): 4 passed; ...

The final stage checks that every instance is placed and legal, that the
SRAMs and partitions lie inside the core, on the grid and apart, that every
supply pin is on its net and both grids are whole, and that every endpoint
is constrained. The whole sign-off of the top is recorded in
``signoff_top.rst``.

Open items
----------

- The SRAM Liberty of the platform gives ``max_capacitance`` as "6.4e-14",
  which reads as nearly zero and flagged 224 ``DOUT`` pins at placement. The
  flow now reads the kit's own views (0.064 pF) for every corner.
- The resolver loop meets setup with 0.028 ns at the slow corner, by the
  flow's scaled parasitics. Should sign-off's extraction read it worse, a
  parallel-prefix form of its 25-bit compare is the first remedy.
- Sign-off finds 41 reset pins over the slew limit behind the one tie cell
  that holds the reset pins of 4,432 registers high. The flow's timer treats
  that constant net as untimed, so its own electrical report is silent there.
  ``signoff_top.rst`` gives the diagnosis and the remedy tried.
- Flat timing across the levels was not run on the routed top.
- The candidate memories stand at the south end of the spine, where the plan
  has them at the centre. This needs the same review as other changes to the
  architecture.
- The outline is over 7 mm2, as above.
