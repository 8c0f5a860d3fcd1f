Layout of the smaller netlist
=============================

After the area recovery (``runs/sizing.rst``) the partition synthesizes to
556,369 um2 of cells with scan registers and the top's own logic to 407,282
um2 in the spine, against 754,547 and 525,367 um2 before. Each trial below ran
the partition flow of the integration tree through global and detailed
routing with only the outline settings changed, on eight threads (six for the
two trials that ran side by side), with the partition's grid of
``runs/grid_part.rst``. The last two rows are the layouts of ``4704d14``.

Partition outlines
------------------

At 63% the partition needs 1,481,314 um2 with its SRAMs and halos. The first
trials kept that area and tried shapes near the planned 1.2:1 die, then the
original height with the area's width. The south band includes the 3.78 um
core margin.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - start utilization
     - bands (north, inner, south; um)
     - result
   * - 1,224.96 x 1,209.60
     - 63%
     - 75.60, 136.08, 72.62
     - global route overflow: 329 nets across the north band's opening, 185
       tracks
   * - 1,224.96 x 1,209.60
     - 63%
     - 90.72, 136.08, 57.50
     - global route overflow: 463 nets across the opening between the lower
       ring pair and the profile pair, 323 tracks
   * - 1,159.68 x 1,277.64
     - 63%
     - 90.72, 170.10, 57.50
     - global route overflow: 342 nets across the south band, 154 tracks
   * - 1,129.44 x 1,311.66
     - 63%
     - 90.72, 170.10, 91.52
     - global route overflow: 356 nets across the north band's opening, 192
       tracks
   * - 1,190.40 x 1,311.66
     - 57.8%
     - 90.72, 170.10, 91.52
     - routed; 7 shorts between power and ground rungs of the grid, then none
       once a placed rung blocks the other net's rung in its row
   * - 1,250.88 x 1,311.66
     - 53.4%
     - 90.72, 170.10, 91.52
     - routed; 23 shorts between rungs, as above
   * - 1,160.16 x 1,311.66
     - 60.2%
     - 90.72, 170.10, 91.52
     - routed with no violation; setup +0.050 ns, hold +0.101 ns

From the failing router's report at 1,129.44 um::

   [WARNING GRT-1285] 356 nets must cross the edge of the area from (0.0, 1209.6)
   to (691.2, 1311.7) um, but at these settings the router counts 192 tracks across
   it, so the route can't finish.

The placement picture of that trial shows the lane array spread into the north
band and the first inner band beside the SRAMs. With a narrow strip of rows
east of the SRAM column, the lanes spill into the bands, and the wires of the
lane chain, the sample broadcast and the SRAM pins all leave through the
bands' openings toward the spine edge. The band heights of the old outline
route, and any lower band overflows, so the height stays at 1,311.66 um. The
width is the smallest tried that routes.

Spine width
-----------

The spine is sized from the top's cells over its rows. At the plan's 64% it
came to 355.68 um, the die to 2,776.80 x 2,683.80 um, and the top's detailed
router stopped with 1,361 violations after its first pass and over 7,000 after
the antenna rounds, most of them sample wires that found no track from the
channel into the spine and spacing faults on the spine's north-south wires.
The global router saw up to 163% demand at (1,324.8, 1,728.0) um in the spine.
At 56% the spine is 389.28 um wide (392.64 um once the report register came back) and the route had no violation. A further
56 shorts came from TopMetal1 straps that the top continued across the die
margin at the partitions' outer edges, where the partition's own straps stop
under its tap bar. The top now continues a partition strap across a gap only
where the strap reaches that partition edge.

Final layouts
-------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - setup, slow (ns)
     - hold, fast (ns)
     - router violations
   * - ``prach_part``
     - 1,160.16 x 1,311.66
     - +0.050
     - +0.101
     - 0
   * - ``prach_top``
     - 2,753.28 x 2,683.80
     - +0.132
     - +0.067
     - 0

Setup and hold are the flow's own timing on the extracted routes in every mode
(``make timing-part``, ``make timing-top``). On the first top layout the path
from the resolver's report index straight into the report queue's SRAM missed
setup by 0.061 ns, and the resolver loop by 0.017 ns. The report register of
the frozen RTL came back, and the resolver's staged limit registers moved to
the earlier clock branch with the candidate word. The partition's drop from
its own tap was 0.46% and its worst current density 32.1% of the LEF limit at
1.25 times the workload power (``signoff run --only ir`` and
``make current-density`` on the 1,160.16 um layout).
DRC, LVS, antennas at sign-off and the gate-level checks were not run in these
trials.
