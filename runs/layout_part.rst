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
nets connected. The drop target then ran in OpenROAD from the DEF and gave
2.04% on VDD and 1.64% on VSS at 108 mW (44% of it in the SRAMs), against the
partition's 1.0%. One trial with the Metal5 straps near the tap twice as wide
(4 um) read worse (2.22% on VDD). Both figures were later found to rest on
wrong resistances and on straps that the grid generator left out, as the
section on static drop below explains.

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


Placement with the port paths timed
-----------------------------------

The first global placement left the ports out of its timing, which also turned
off its timing and routability aims, although the pins are placed by then. With
the ports included, the slack on the global routes rose from +0.27 to +0.38 ns
with the same utilization. The scan stitching keeps its wire-length-only first
placement, which only tells where each register stands.

The SRAM views are now read from the kit for every corner. The platform's copy
of the 256x64 view gives the output capacitance limit as ``6.4e-14``, which
reads as almost nothing, where the kit's view gives 0.064 pF.

Clock tree
----------

The tree is built at the slow and fast corners together, with ``sg13g2_buf_8``
and ``sg13g2_buf_16``, clusters of at most 8 sinks within 60 um, and a skew
bound of 0.15 ns. The first tree had a limit of 160 um between buffers and
``sg13g2_buf_4`` in its list. It padded every ungated branch with chains of
single-fanout buffers to match the branches behind the lane clock gates, and
reached 3.82 to 3.92 ns at the registers, against about 2.3 ns for the
partition's half of the insertion. Trials from the same placement, each
measured at the slow corner on estimated wires:

.. list-table::
   :header-rows: 1

   * - buffers
     - distance limit (um)
     - cluster span (um)
     - skew bound (ns)
     - register insertion (ns)
     - clock buffers
   * - buf_4, buf_8, buf_16
     - 160
     - 60
     - 0.15
     - 3.82 to 3.92
     - 
   * - buf_4, buf_8, buf_16
     - 300
     - 60
     - 0.15
     - 2.53 to 2.63
     - 1,813
   * - buf_4, buf_8, buf_16
     - 300
     - 100
     - 0.30
     - 2.90 to 3.00
     - 1,417
   * - buf_8, buf_16
     - none
     - 60
     - 0.30
     - 1.79 to 1.87
     - 1,685

The last settings, with the skew bound of 0.15 ns, are kept.

Hold is repaired after the tree with scan enable and test mode left free, so
that the shift paths are repaired too, to a margin of 0.05 ns, and to a further
0.1 ns at the SRAM clock pins. Setup is repaired in the functional mode. With
scan enable free, the first repair on the global routes took its paths through
the scan enable buffer tree at the functional period, read -5.35 ns there and
inserted 768 buffers, most of them on that tree. Scan enable settles over a shift cycle, so
those paths are not timed at the functional period. The scan enable tree is
checked at each stage (about 1,300 nets, at most 8 loads each).

First routed run
----------------

The global router takes the adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5. It ended without giving up, with 5,211 grid edges
over their adjusted capacity and 27 over their physical capacity, all near the
tap pair at (677, 1224) um, where the wires from the pin edge of the upper
SRAM pair cross the via stacks under the two 30 um straps. Timing on the
global routes was met at +0.12 ns. Hold repair (490 delay cells) then cost the
lane chain registers setup, and the repair ended at -0.17 ns, on paths from
``acc_i[0]`` to ``chain_i[16]`` in lane 3, where a delay cell for the short
chain path stands on the adder path as well. Detailed routing went from 3,566
violations after its first pass to none in 101 s, and found no antenna
violation. Fill cells (``sg13g2_fill_8`` down to ``sg13g2_fill_1``, no decap)
are placed after routing.

The routed wires are extracted with the kit's nominal rules, and the slow and
fast corners get those parasitics scaled by 1.11 and 0.89, the spread that
sign-off assumes. Timed so, the functional mode missed by 0.421 ns at the slow
corner (total -2.17 ns, 23 endpoints). The worst path ran from
``ring_a_data[52]`` in the symbol writer to the BIST compare register
``u_mbist.u_ring_march.fail``, through a ``sg13g2_nand4_1`` that drives
0.10 pF with a slew of 1.8 ns, and its capture clock came 0.39 ns before the
launch clock. The next were the lane 3 chain paths (-0.38 ns).

A repair stage on the routed design reads those parasitics, repairs setup and
then hold, and routes only the nets that it touched. It inserted 427 buffers
and 85 delay cells and resized 146 cells, and detailed routing of the touched
nets took 5 s. After extracting again, setup was met by +0.286 ns and hold by
+0.104 ns in every mode. This layout went through the whole sign-off (see
``signoff_part.rst``), which failed on two faults of the flow that the second
run mends:

* Synthesis had shared the tie cell of ``scan_out[0]`` with two constant
  registers of the power unit. The scan stitching moved the port to the end of
  chain 0 but left the tie net with the port's name, so a flat reading of the
  DEF joined the two, and the structure, equivalence and RTL checks failed on
  ``high_square[1]`` and ``low_square[1]``. The stitching now renames such a
  net.
* Five pins on the enable net of the four lane groups' ``u_gate_chain``
  clock gates had a slew of 2.98 ns against 2.51 ns at the slow corner. No
  stage after placement repaired the electrical limits, and the flow's timing
  sessions wrote them to a report without judging them. The route stage and
  the repair stage now run the electrical repair, and every timing session
  fails on a slew, capacitance or fanout violation.

Second routed run
-----------------

The second run has the same settings with the grid changes of the section on
static drop below (TopMetal1 straps of 16 um and rail via stacks of 8
columns). The global routes had 5,861 edges over their adjusted capacity and 23
over their physical capacity, again at the tap pair, and met timing before and
after repair (+0.095 and +0.015 ns). The electrical repair inserted 242
buffers, and hold repair 162 delay cells. Detailed routing ended clean in 146 s
with 2.64 m of wire and 391,000 vias. Timed on the extracted routes, setup was
already met (+0.169 ns), and the repair stage added 105 delay cells for hold
margin only. The routed partition has 1,415,604 um2 of cells and SRAMs, 40,956
fill cells, 1,697 clock buffers and 431 delay cells.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - pins over electrical limits
   * - func
     - slow
     - +0.169
     - 0
     - +0.301
     - 0
   * - func
     - fast
     - +2.486
     - 0
     - +0.104
     - 0
   * - shift
     - slow
     - +15.294
     - 0
     - +0.302
     - 0
   * - shift
     - fast
     - +18.682
     - 0
     - +0.104
     - 0
   * - mbist
     - slow
     - +0.169
     - 0
     - +0.301
     - 0
   * - mbist
     - fast
     - +2.486
     - 0
     - +0.104
     - 0

The clock reaches the 6,881 register clock pins after 1.632 to 1.899 ns at the
slow corner and 0.664 to 0.780 ns at the fast corner, so the spread is 0.27 and
0.12 ns (0.46 and 0.20 ns in the first run). The SRAM clock pins arrive
between 0.042 ns ahead of and 0.037 ns after the mean clock of the registers
that take their read data at the slow corner. Symbol buffer 0 is the one that
arrives late, against the plan's lead of 0 to 0.3 ns. Its read paths still
meet setup, and the clock of the SRAMs is not yet steered.

Static drop
-----------

The partition is fed at its own tap alone: a 30 um TopMetal1 landing a rail at
the middle of the north edge, over the tap pair of straps. Current leaves the
tap strap sideways only on the Metal5 straps, since the TopMetal1 straps all
run north to south.

Two faults made the earlier figures unreliable. First, the drop script read the
platform's wire values with ``set_layer_rc`` before the analysis, and the
analysis then takes that resistance, meant for a signal wire, in place of the
LEF's sheet resistance. Setting the Metal5 resistance in the database to a
thousandth changed nothing, while the same change through ``set_layer_rc`` took
the drop from 2.00% to 0.78%. Sign-off takes the technology LEF's resistances,
so the script now keeps only the platform's signal and clock wire values, for
the switching power. On the same placed DEF the drop fell from 2.00% to 1.33%
on VDD. Second, a Metal5 strap wider than about 2.8 um overlaps the via stacks
of the other net's rails, which lie 1.89 um on either side, and the grid
generator then leaves the whole strap out. The 4 um straps of the earlier trial
were all missing from its grid, which is why it read worse, and a 2.8 um strap
everywhere left 3 of 137 Metal5 logic straps in place (2.35%).

Each layer's share, found by setting its resistance to a thousandth on the
placed DEF with the LEF's values (VDD, 10% activity, 108 mW):

.. list-table::
   :header-rows: 1

   * - resistance set near zero
     - VDD drop
   * - none
     - 1.33%
   * - TopMetal1
     - 0.46%
   * - Metal5
     - 0.53%
   * - all vias
     - 0.93%

The drop is therefore shared between the tap strap, which carries the whole
current south, and the Metal5 straps, which carry it sideways. Grid trials on
the placement of the first routed run, each with its global route where one
was tried:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - global route
   * - first run (Metal5 2 um at 22.68 um, 15.12 um in the top 240 um; TopMetal1 12 and 10 um; stacks of 4 columns)
     - 1.33%
     - clean
   * - Metal5 at 7.56 um in the top 240 um
     - 1.16%
     - 
   * - the same and TopMetal1 16 um
     - 1.07%
     - 327 nets over 190 tracks above the upper SRAM pair
   * - the same over the top 480 um
     - 1.03%
     - 
   * - Metal5 at 7.56 um in a 240 um band below the north band, TopMetal1 16 um
     - 1.05%
     - 327 nets over 190 tracks above the upper SRAM pair
   * - the same with TopMetal1 12 and 10 um
     - 1.07%
     - 612 nets over 462 tracks between the SRAM pairs
   * - TopMetal1 16 um alone
     - 1.23%
     - 
   * - stacks of 8 columns alone
     - 1.28%
     - 
   * - TopMetal1 16 um and stacks of 8 columns (second run)
     - 1.19%
     - clean

Every grid that came near 1.0% closed the bands that the SRAM pin edges face,
whose wires must leave east on Metal3 and Metal5. The second run therefore
takes only the wider TopMetal1 straps and the wider stacks, which cost no
signal track in the bands. On the routed partition at 10% activity the drop
on VDD fell from 1.74% to 1.56% (134 mW; the clock tree, the repairs and the
delay cells add power over the placed design). Sign-off measures it at the
workload's own activity: 1.17% on VDD and 0.96% on VSS at 77.8 mW on the first
routed run, and 1.02% and 0.87% at 77.7 mW on the second, against 1.0%. The
miss stays listed. Rail via stacks of 12 columns read 2.5% lower again on the
placed design and are the next step.

Checks in the flow
------------------

Each stage stops with an error on what CI must not let through:

.. list-table::
   :header-rows: 1

   * - check
     - stages
     - seen to fail on
   * - a constraint that names nothing
     - every read of the constraints after the tree
     - constraints naming a missing port and a missing instance
   * - an unconstrained endpoint, a loop or an unclocked generated clock
     - final, timing
     - constraints with the clock alone
   * - a macro outside the core, off the grid, unfixed or overlapping another
     - route, repair, final
     - one SRAM moved onto its neighbour
   * - a supply pin on no net, or a grid that is not whole
     - tree, route, repair, final
     - one cell's VDD pin disconnected
   * - a router violation that ``signoff/pending`` does not list
     - route, repair
     - a report with one short
   * - negative setup or hold slack that ``signoff/pending`` does not list
     - timing (each mode and corner)
     - the first routed run before its repair (-0.421 ns)
   * - a slew, capacitance or fanout violation that ``signoff/pending`` does not list
     - timing (each mode and corner)
     - not tried on a bad input
   * - scan enable driving more than 16 loads from one net
     - tree, route
     - not tried on a bad input

The bad inputs were tried in a scratch session on the routed database. CI now
runs the partition through the timing sessions.

Hand-off
--------

``make handoff-part`` builds the LEF, the Liberty view of each corner (one
session a corner, from the constraints without input drivers, on the extracted
routes), the GDS, the netlist, the DEF, the SPEF of each corner and a copy of
the constraints, and lists their checksums in ``handoff/manifest.txt``. The GDS
is streamed with KLayout from the DEF, with the kit's own GDS of the cells and
SRAMs.

Stage times of the second run on eight threads, with a sign-off run and
another level's routing on the same machine:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - floorplan, scan swap, power grid, scan stitching
     - 4
   * - placement and its global route
     - 26
   * - clock tree, hold and setup repair
     - 41
   * - global route, repair, detailed route, fill
     - 171
   * - repair on the routed design, with two extractions
     - 36
   * - final database and parasitics
     - 20
   * - timing, six sessions side by side
     - 5
   * - views, three sessions side by side
     - 7
   * - GDS
     - 25

Not run: equivalence of the routed netlist (``make equiv-part`` still proves
the placed one), and the flow's own drop analysis at the workload's activity,
which only sign-off has.
