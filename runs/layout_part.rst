Partition layout to placement
=============================

The partition was taken from the 18-lane netlist through floorplan, scan swap,
power grid, scan stitching and placement, and then through one pass of the
global router, whose routes are not kept. Timing is at the slow corner with 5%
OCV derates, 3% setup uncertainty and ideal clocks, in the ``func`` mode. Every
stage runs on eight threads.

Outline
-------

The partition area follows from the synthesized cells at 63% utilization,
where utilization is standard-cell area over the partition area less the SRAMs
and their 5 um halos. Each register is counted as its scan twin, since the scan
swap follows the floorplan. Areas are the LEF outlines of the cells.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells of the netlist of ``46e0612``
     - 654,726
   * - scan swap of 6,877 registers (+14.52 um2 each)
     - 99,821
   * - standard cells with scan registers
     - 754,547
   * - area needed for them at 63%
     - 1,197,694
   * - six SRAMs (four 702.83 x 136.97 um, two 784.48 x 118.78 um)
     - 571,428
   * - halos of the three abutted pairs, clipped at the west edge
     - 26,761
   * - partition area needed
     - 1,795,883

The height is 347 rows of 3.78 um (1,311.66 um), which leaves the plan's bands
between the SRAM pairs as they were, and the width is rounded to the site
(1,368.96 um). The partition is then 1,795,610 um2 and starts at 63.0%,
against the plan's 1,235 x 1,180 um. The plan assumed 0.54 mm2 of cells, and
the netlist has 0.755 mm2, so the outline that the top builds from this
partition is over 7 mm2. That miss is listed in ``signoff/pending``. The
floorplan check holds the die to these settings and the starting utilization
to within one point of 63%.

The six SRAMs stand on the west edge as three abutted pairs (symbol buffers 0
and 1, 2 and 3, profile 0 and 1), the upper SRAM of each pair mirrored (MX) so
that both pin edges face a band of logic. The 194 signal pins stand on the east
edge on Metal3 and Metal5, from 12 to 198 um above the south-east corner, in
groups found by port prefix.

First run at full size
----------------------

The first run at 1,368.96 x 1,311.66 um (commit ``1a779ad``, RTL of ``46e0612``)
met setup at placement and on the global routes without any change to the RTL:

::

   part_place: wns max 0.000, worst slack max 0.443
   part_route: wns max 0.000, worst slack max 0.130

The same netlist in the outline that had been set for the 20-lane netlist
started over the target and placed a little denser:

.. list-table::
   :header-rows: 1

   * - outline (um)
     - start utilization
     - placed utilization
     - WNS placed (ns)
     - WNS global routes (ns)
     - TNS (ns)
     - edges over adjusted capacity
   * - 1,356.48 x 1,304.10 (20-lane sizing)
     - 64.4%
     - 67.5%
     - +0.44
     - +0.20
     - 0
     - 3,019 (4,099 tracks)
   * - 1,368.96 x 1,311.66
     - 63.0%
     - 66.1%
     - +0.44
     - +0.13
     - 0
     - 2,778 (3,704 tracks)

The difference in slack on the global routes is within what the placer varies
from one outline to the next.

The worst path on the global routes runs in lane 2 from the accumulator
``acc_i[0]`` through 27 cells to ``chain_i[9]``, the register that shifts the
lane's result to its neighbour. It arrives at 5.62 ns against 5.75 ns. Its last
inverter drives 0.28 pF with a slew of 0.87 ns, so the chain register stands far
from the adder that feeds it. The next paths are the profile's
read-modify-write from the ``mem_dout`` registers at the SRAM (+0.35 ns) and the
lanes' ``acc_last`` broadcast (+0.35 ns). None is within 0.33 ns of failing, so
no RTL was changed.

The report after global placement was dropped. The floorplan removes the
buffers that synthesis added, so before electrical repair ``acc_last`` drives
1,227 pins through one inverter and the report read -62.2 ns, which says
nothing about the placement. Timing is now reported after electrical repair
(-2.32 ns), after timing repair and on the global routes.

Worst hold slack before hold repair is -0.64 ns, on the symbol buffers' bit
masks (``A_BM``), where the SRAM asks for 0.90 ns of hold at the slow corner.
Hold is repaired after the clock tree, which this run does not reach.

Congestion
----------

No grid edge is over its physical capacity. The 2,778 edges over the adjusted
capacity are horizontal and lie in the three bands that the SRAM pin edges face
(the north band and the two bands between the pairs), from about x = 450 to 700
um, where the wires from the whole length of each pin edge turn east. The
overflow per 50 um bin is highest there (up to 152 tracks), and the lane and
symbol-buffer nets make up most of it. The north band also carries the denser
Metal5 straps near the tap. The routes were not adjusted further, since the
router has free tracks on every edge. Detailed routing will show whether the
bands need to be wider.

The picture (``build/pictures/prach_part.png``, with a copy in
``doc/prach_part.png``) colours the registers by unit: lanes green, derotator
yellow, symbol buffer control cyan, peak search magenta, parameter banks red and
profile dark green. The placer put the lane array east of the symbol buffers and
in the two upper bands, the derotator and the parameter banks near the pins, and
the peak search and profile logic beside the profile SRAMs. The lane array is
thus in the north-east rather than spread along the whole spine edge as the
plan draws it, and is not fenced, because timing is met without it.

Repeatability and time
----------------------

Two runs of ``make place-part`` from the synthesized netlist in the work tree,
and one from synthesis onward in a clean export of commit ``c07601d``, gave the
same DEF and netlist (MD5 ``afea6d52`` and ``7c14c844``). Stage times of the
clean run on eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis
     - 12.0
   * - floorplan
     - 0.8
   * - scan swap
     - 0.9
   * - power grid
     - 1.3
   * - scan stitching (with a first placement)
     - 1.7
   * - placement, repair and global route
     - 17.0
   * - synthesis through global route
     - 33.7

Views, drop and checks
----------------------

``make views-part`` writes the LEF and a Liberty view for each corner, each in
its own session from the constraints without input drivers. The output
``cand_valid`` rises 0.82, 0.52 and 0.34 ns after the clock at the slow, typical
and fast corners, so the views do not share one corner's delays.

Static drop at the typical corner, fed from the partition's tap alone at an
assumed 10% activity, was first taken with the placer's own analysis: 1.29% on
VDD and 1.07% on VSS at 91 mW. That analysis warned that the supply pins of all
six SRAMs were cut off from the grid, and so left their current out,
while OpenROAD's ``check_power_grid`` on the same DEF finds every shape of both
nets connected. The drop target now runs in OpenROAD from the DEF, which gives
2.04% on VDD and 1.64% on VSS at 108 mW (44% of it in the SRAMs), against the
partition's 1.0%:

::

   Worstcase IR drop: 2.44e-02 V
   Percentage drop  : 2.04 %
   Worstcase IR drop: 1.97e-02 V
   Percentage drop  : 1.64 %

The drop grows with the distance from the tap strap along x and hardly with y,
so the current spreads east and west on the Metal5 straps over the whole height
rather than near the tap. It is highest in the east half, where the lanes and
the derotator draw most current. One trial with the Metal5 straps near the tap
twice as wide (4 um) made it worse (2.22% on VDD), so the grid is left as it
was until the workload gives the activity. The miss stays listed.

The early sign-off run on the placed DEF passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL, the best an early run gives; placement is not
applicable, since the kit needs no taps). The floorplan check passed every item
on the placed DEF, and its self-test caught a turned SRAM, signals allowed onto
TopMetal1 and a DEF short of one component.

After the occasion ports
------------------------

Commit ``bca0fdd`` added the ports ``occ_started`` and ``occ_opened``. They
joined the ``occ_`` pin group by prefix with no change to the settings (194
signal pins). The netlist has 40,782 cells and 6,881 registers, and its cells
with scan registers take 754,712 um2, so the partition still starts at 63.0%
and keeps its size. The flow was run again from synthesis, twice, with the same
DEF both times (MD5 ``2401a205``), in 40 s.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS placed (ns)
     - WNS global routes (ns)
     - TNS (ns)
     - hold (ns)
     - edges over adjusted capacity
     - placed utilization
     - drop VDD / VSS
   * - ``46e0612``
     - +0.44
     - +0.13
     - 0
     - -0.64
     - 2,778
     - 66.1%
     - 2.04% / 1.64%
   * - ``bca0fdd``
     - +0.44
     - +0.27
     - 0
     - -0.66
     - 2,348
     - 66.3%
     - 2.24% / 1.82%

The views, the picture, the floorplan check (no misses) and the early sign-off
run (lock, sdc, constrained and exceptions passed, 49,068 timed endpoints) were
repeated on this layout, and ``doc/prach_part.png`` is drawn from it.

Not run: clock tree, hold repair, detailed routing and the full sign-off.
