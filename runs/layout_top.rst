Top layout to placement
=======================

The top was taken from its synthesized netlist through floorplan, scan swap,
power grid, scan stitching and placement, and then through one pass of the
global router, whose routes are not kept. ``prach_part`` is read as a hardened
block, from the LEF and slow-corner Liberty of a placed partition built from
the same RTL. Timing is at the slow corner with 5% OCV derates, 3% setup
uncertainty, scan flops and ideal clocks, in the ``func`` mode. Every top stage
runs on four threads.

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

Stage times
-----------

Run 7, four threads, on this machine:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis of the top (partition as a black box)
     - 14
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
   * - floorplan through placement
     - 44.9

The partition's own flow ran separately in about 25 s and its three views in
5 s. Two runs of the top from the same netlist gave the same DEF, byte for byte.

Checks
------

The floorplan check passes all 18 items on the placed DEF. Its two top items
on the outline and the SRAM places were seen to fail on run 5's DEF, whose
channel was 40.32 um and whose report queue and candidate memories stood
elsewhere. The early sign-off run on the placed DEF, with the placed
partition's views:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 92 s
   PASS  constrained  26 of 26 items passed, 92 s
   PASS  sdc          31 of 31 items passed, 93 s
   SIGNOFF PARTIAL prach_top (not signed off): 4 passed; ...

Open items
----------

- The placement report lists 224 SRAM ``DOUT`` pins over their capacitance
  limit. The platform's SRAM Liberty gives ``max_capacitance`` as "6.4e-14",
  which reads as 6.4e-14 pF, where the kit's own view gives 0.064 pF. The loads
  are about 0.01 pF.
- Hold is not repaired at this stage, and the clock tree, routing and
  extracted timing were not run.
- The candidate memories stand at the south end of the spine, where the plan
  has them at the centre. This needs the same review as other changes to the
  architecture.
- The outline is over 7 mm2, as above.
