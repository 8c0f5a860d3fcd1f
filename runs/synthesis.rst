Synthesis
=========

Each level is synthesized at the slow corner (1.08 V, 125 C) against its
``func`` constraints, with registers kept by name. The top is built with
``prach_part`` as a black box, so its figures leave out the four partitions.
Cell counts include the SRAMs and tie cells. Cell area is standard cells only,
before the scan swap. The slack is the synthesis tool's estimate of the layout,
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - RTL
     - N_LANES
     - level
     - cells
     - flops
     - cell area (um2)
     - slack (ns)
     - run time (s)
   * - working tree before the RTL commits (base ``c657248``)
     - 20
     - ``prach_part``
     - 45,164
     - 6,959
     - 702,967
     - +0.04
     - 30
   * - 
     - 
     - ``prach_top``
     - 27,131
     - 5,383
     - 458,997
     - +0.01
     - 13
   * - ``0579d73``
     - 20
     - ``prach_part``
     - 42,819
     - 7,177
     - 685,909
     - +0.05
     - 18
   * - 
     - 
     - ``prach_top``
     - 27,256
     - 5,382
     - 460,815
     - +0.01
     - 13
   * - ``46e0612``
     - 18
     - ``prach_part``
     - 40,832
     - 6,877
     - 654,528
     - +0.01
     - 14
   * - 
     - 
     - ``prach_top``
     - 27,256
     - 5,382
     - 460,815
     - +0.01
     - 9

The first row is the first count, made while the partition's RTL was still
being written; the units changed by some thousand cells before they were
committed. The SRAMs add 571,428 um2 to each partition and 285,369 um2 to the
top. The synthesized netlists of ``46e0612`` and the placed, scan-stitched
netlists built from them were proved equal to the RTL at both levels.

Partition by unit
-----------------

A separate run of ``46e0612`` kept each unit as a module of its own (40,871
cells in all):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
     - planned cells
   * - lane array (18 lanes)
     - 18,314
     - 2,700
     - 286,131
     - 20,000 at 20 lanes
   * - derotator
     - 3,721
     - 439
     - 51,818
     - 2,500
   * - parameter banks
     - 3,118
     - 918
     - 63,125
     - 500
   * - peak search, two engines
     - 4,934
     - 538
     - 65,703
     - 1,300
   * - symbol writer and reader
     - 2,763
     - 835
     - 58,174
     - 800
   * - occasion sequencer, ingress, correlator control
     - 3,440
     - 670
     - 57,017
     - 500
   * - power and profile
     - 1,754
     - 366
     - 30,835
     - 1,500
   * - candidate queue
     - 1,195
     - 277
     - 21,433
     - 500
   * - search control, reference set-up
     - 923
     - 74
     - 11,773
     - 
   * - memory BIST
     - 541
     - 55
     - 7,520
     - 400

The lane array is close to its estimate, but 2,700 of its cells are flops,
which take 46% of its area. The parameter banks, the peak search and the
symbol buffer control are each three to six times their estimate.

Consequence for the outline
---------------------------

The scan swap replaces each ``sg13g2_dfrbpq_1`` (49.0 um2) by
``sg13g2_sdfrbpq_1`` (63.5 um2), which brings the partition's cells to about
0.755 mm2 before the clock tree and repair. At 63% utilization, with 0.571 mm2
of SRAM and 0.031 mm2 of halo, a partition then needs about 1.80 mm2, against
the 1.457 mm2 of the planned 1,235 x 1,180 um. With the planned spine,
channels and margins the outline cannot stay within 7 mm2, so it becomes a
listed miss unless the partition's RTL shrinks. These figures are estimates
from the synthesized netlist, and the placed areas replace them.
