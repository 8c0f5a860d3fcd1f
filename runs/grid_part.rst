Partition power grid
====================

The partition's power grid was reworked in two passes, first to bring the
static drop on VDD under 1.0% and then to bring the current density under
sign-off's 70% of the LEF limit at 1.25 times the workload power. Both
passes rebuilt the grid of the routed partition of ``10648de`` and routed it
again. They were made on the old outline, a partition of 1,368.96 x 1,311.66 um
in a die of 3,205.92 x 2,683.80 um, with the RTL of ``4a7ba83``, before the area
recovery of ``sizing.rst``. The design is being laid out again on a smaller
outline, so the figures here describe the old layout. The grid is placed from
the die and the tap, so its rules carry over, but the landing's coordinates in
the ``[power]`` sources of ``signoff/prach_part.toml`` are absolute and must
move with the outline.

Drop at the tap
---------------

The partition takes its supply only at its tap, a 30 um TopMetal1 landing for
each rail at the middle of the north edge. Every TopMetal1 strap runs north to
south, so the whole current went down the two tap straps and spread sideways
only on the Metal5 straps and, beside them, on the Metal1 rails through their
via stacks. The power straps over the upper symbol-buffer SRAMs ended at
x = 697.6 um, under the ground tap strap (689.5 to 719.5 um), and the first
power strap over the logic starts at 723.5 um. Power could therefore cross east
of the tap only in the bands between the SRAM pairs, most of it in the north
band just below the landing. Ground has no such gap, because its SRAM straps
run under the power tap strap, which is why VSS read 0.87% against 1.02% on
VDD. The rails beside the tap carried part of that crossing, and the current
density on sign-off's current files read 129.1% of the Metal1 limit there, with
570 segments over 70% between x = 660 and 980 um.

Commit ``22cb838`` changed ``flow/part_pdn.tcl`` and the grid settings as
follows, and ``b3fa4f3`` mended one detail of it.

- A TopMetal1 bar 20 um high, 2 um in from the outer edge, joins each landing
  to every strap of its own net within 300 um on its own side (power to the
  west, ground to the east). The other net's straps under a bar stop 2 um below
  it, with their rail stacks and pin shapes. Their pins still reach past half
  the partition, so the top still continues them.
- Where no strap of a net spans an SRAM's east edge and its halo, Metal5 rungs
  2 um wide, midway between rails, join the net's last strap over the SRAM to
  its first strap past the halo. A rung keeps 0.6 um from the other net and
  either overlaps a strap of its own net by half its width or stays clear of it.
  The routed layout of ``22cb838`` has 65 rungs. A last pdngen pass over the
  existing wires adds their TopVia1.
- Rail stacks have four cuts a layer instead of eight, which halves the rails'
  share of the sideways current. The two tap straps have no rail stacks for
  70 um below the bars, so the crossing there runs on Metal5.
- The tap, the bars and the core height are taken from the die by query.
- With ``b3fa4f3`` a stack removed above a shortened strap or on a cleared tap
  row takes its Metal2 to Metal4 patches with it. These patches exist only
  below four cuts, so the grid of ``22cb838`` is unchanged.

The trials ran ``flow/grid_drop.tcl`` (10% activity, 134.5 mW) on the routed
placement of ``10648de`` with the grid rebuilt, and
``scripts/current_density.py`` on its current files scaled to 1.25 x 77.7 mW.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - Metal1 worst
     - segments over 70%
   * - as routed, 8 cuts, no bars
     - 1.56%
     - 1.46%
     - 113%
     - 189
   * - rungs only
     - 1.48%
     - 1.46%
     - 113%
     - 
   * - bars 20 um high, 300 um reach, rungs, 8 cuts
     - 1.19%
     - 0.91%
     - 82.8%
     - 25
   * - the same with 4 cuts
     - 1.24%
     - 0.95%
     - 64.3%
     - 0
   * - no tap-strap stacks for 30 um below the bars
     - 1.25%
     - 0.95%
     - 52.5%
     - 0
   * - no tap-strap stacks for 70 um (``22cb838``)
     - 1.22%
     - 0.95%
     - 51.1%
     - 0
   * - bars 30 um high
     - 1.13%
     - 0.91%
     - 61.8%
     - 0

Taller bars lower the drop but load the rails under them again, because those
rails are then fed from both ends, so 20 um was kept. A reach of 200 um left
VDD at 1.24% and raised VSS to 0.99%.

Current density near the tap
----------------------------

On the grid of ``22cb838`` sign-off passed the drop, but the current density on
its current files still read 91.6% of the Metal1 limit, on 27 segments of two
VDD rails in the north band (y = 1232.28 um from x = 648 to 806 um, and y =
1285.20 um from x = 616 to 666 um), in the rows where the tap straps have no
rail stacks. On the rail at 1232.28 um the 14 stacks west of x = 648 um took
0.69 mA and those east of it 0.18 mA, while the cells on the rail between x =
600 and 800 um draw about 0.16 mA. About 0.3 mA therefore ran east along the
row, from the power straps west of the tap, which the power bar holds near the
landing's potential, to the cells east of it, whose straps are fed across the
ground tap strap on Metal5 and sit lower. The workload put 1.33 times more
current on this spot than the flow's estimate at 10% activity, which read 69.1%.

Each gap between two cells on such a rail reads the whole row current, while
the rail under a cell reads almost none. This suggests that the analysis
carries the row current through the cells' own supply connections, which the
current file does not list. It is inferred from the balance of the listed
currents and was not seen in the solver.

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ``b06ab88``
     - rail via stacks of two cuts a layer (``rail_via_columns``)
   * - ``e069d98``
     - each SRAM rung counts against the rungs already placed, so that rungs of
       the two nets never share a row
   * - ``556351f``
     - both halves of the near Metal5 pattern carry power
       (``metal5_near_nets``), and ground keeps the far pattern there
   * - ``ab583f4``
     - ground TopMetal1 straps 11 um wide (``ground_strap_width``), power 16 um,
       tap pair 30 um, each net drawn on its own

No Metal5 is added. The near band holds the same straps, with ground's half
given to power. The trials ran ``flow/grid_drop.tcl`` (10% activity, 135 mW)
on the routed placement of ``b3fa4f3`` with the grid rebuilt, with current
density scaled to 1.25 x 77.5 mW. TopMetal1 density here is the union of the
DEF's supply shapes over the die.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD / VSS
     - worst density
     - TopMetal1 density
   * - ``b3fa4f3``
     - 1.27% / 0.97%
     - 68.9%, Metal1
     - 76.9%
   * - power rungs across the tap pair in the band's free rows, 250 um reach
     - 1.21% / 0.97%
     - 59.8%, Metal1
     - 
   * - the same with two cuts
     - 1.27% / 1.03%
     - 45.7%, Metal1
     - 
   * - the same, ground straps 11 um, power 16 um
     - 1.27% / 1.14%
     - 48.4%, Metal5
     - 65.7%
   * - no rungs, near band all power, two cuts, ground 11 um (``ab583f4``)
     - 1.22% / 1.25%
     - 54.4%, Metal5 (VSS SRAM strap), Metal1 44.5%
     - 65.7%

The rungs were routed once (250 um reach, two cuts, ground 11 um). Detailed
routing ended clean, but the global router left 35 gcell edges with more wires
than free tracks near (676.8, 1238.4) um, and 48 clock nets lost their
non-default rule to congestion. They were dropped for the power-only near
band, which needs no extra Metal5.

Results
-------

The columns come from these runs:

- ``10648de``, the second whole sign-off of ``signoff_part.rst`` and the flow's
  timing of ``layout_part.rst``.
- ``22cb838``, ``make timing-part gds-part`` from the grid stage on four
  threads, ``signoff run -j 4 signoff/prach_part.toml --only ir`` on its final
  DEF (sha256 a92e70a2…, 1,274 s with the workload simulation), then
  ``make current-density`` with ``CHECK_PART_DEF`` and ``CHECK_PART_IR`` set to
  that layout and that run.
- ``ab583f4``, ``make final-part`` with synthesis, floorplan and scan swap held
  (final DEF sha256 b367ffb2…),
  ``signoff run -j 4 signoff/prach_part.toml --only ir,grid,routing``,
  ``make current-density`` as above, ``make timing-part``, and the kit's density
  deck on the partition GDS (``run_drc.py --density_only``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``10648de``
     - ``22cb838``
     - ``ab583f4``
     - limit
   * - workload power
     - 77.7 mW
     - 77.5 mW
     - 78.2 mW
     - 
   * - static drop, VDD
     - 1.023% (12.3 mV)
     - 0.898% (10.8 mV)
     - 0.859% (10.3 mV)
     - 1.0%
   * - static drop, VSS
     - 0.87%
     - 0.66% (7.95 mV)
     - 0.816% (9.79 mV)
     - 1.0%
   * - worst current density
     - 129.1%, Metal1
     - 91.6%, Metal1 VDD
     - 47.8%, Metal1 VSS
     - 70%
   * - segments over 70%
     - 570
     - 27
     - 0
     - 0
   * - Metal5 / TopVia1 / TopMetal1 worst
     - 58.2% / 39.0% / 14.7%
     - 43.2% / 18.9% / 11.4%
     - 47.6% / 40.4% / 12.0%
     - 70%
   * - rail vias worst
     - 16.4% (8 cuts)
     - 10.8% (4 cuts)
     - 13.4% (2 cuts)
     - 70%
   * - TopMetal1 density
     - 77.8%
     - 77.9%
     - 65.68% (density deck)
     - 70%
   * - global route, edges over the adjusted capacity
     - 5,861, 23 over the tracks
     - 6,695, none over the tracks
     - 6,193, none over the tracks
     - 
   * - detailed route
     - clean
     - clean
     - clean, sign-off routing 0 violations, 0 shorts, 0 opens
     - 
   * - signal wire, vias
     - 2.64 m, 391,000
     - 2.61 m, 388,699
     - 2.60 m, 385,022
     - 
   * - setup slow, hold fast, after the repair (``func``)
     - +0.169, +0.104 ns
     - +0.154, +0.112 ns
     - +0.268, +0.090 ns
     - 

The TopMetal1 density of the first two layouts is the share of the partition
that TopMetal1 covers, not a reading of the density deck. The 16 um straps at a
20 um step alone cover 80% of their span.

Report lines of the last run:

::

   PASS  grid         7 of 7 items passed, 70 s
   PASS  routing      6 of 6 items passed, 568 s
   drop/VDD pass 0.85858 % (at most 1), 10.3 mV at clkbuf_leaf_342_clk (1344.44, 98.732)
   drop/VSS pass 0.81625 % (at most 1), 9.79 mV at clkbuf_leaf_383_clk (1359.8, 495.482)
   CURRENT DENSITY PASS: 624888 resistors at 1.25 times the files' power, worst 47.8% of the LEF limit, 0 above 70%
   TopMetal1  Density % = 65.68%  [Min = 25.00%,  Max = 70.00%]

The worst VDD point moved from the pin registers in the south-east to the
south-east corner, and the step across the tap pair at the top fell from about
4.4 to 1.9 mV on ``22cb838``. The worst Metal1 figure on VDD is now 45.9%, under
the power bar at (663.8, 1292.76) um, and the rail at y = 1232.28 um carries
0.112 mA (31.9%) where it carried 0.323 mA. VSS drop rose from 0.66% to 0.82%
with the narrower ground straps and no near-band Metal5 for ground, so both
nets now keep about 0.15% to the limit.

What failed or went unchecked
-----------------------------

- The first routing of this grid, with rungs that did not yet keep to their
  own net's straps, left 3 Metal5 spacing violations on VDD, gaps of 0.08 to
  0.19 um between a rung and a power strap over an SRAM. The rung rule above
  mended them, and the second routing was clean.
- On ``22cb838`` the ``func`` session at the slow corner stopped
  ``make timing-part`` on one pin at its capacitance limit,
  ``rebuffer13631/X`` (``sg13g2_buf_1``) driving 0.30 pF against 0.30 pF in the
  north band. It came from the repair on the routed design, which had no
  capacitance margin, and not from the grid. The GDS of ``22cb838`` was then
  made on its own (``make build/prach_part/final.gds``, which rebuilt an
  identical final DEF). The run of ``ab583f4`` reported no electrical item in
  any of its six sessions. Commit ``9abd19b`` later added a second electrical
  repair with a 10% margin.
- The ``ir`` check passed both nets in both runs, but each run reads FAIL
  because the pending row ``prach_part:ir`` covers no failure. That row and the
  partition's figure in the ``current_density`` row of ``signoff/pending``
  still give the figures of ``10648de``.
- In the current files the high Metal1 values lie on runs of one or two
  resistors, about 1 um long, whose neighbours carry under 1% of their current,
  with no via or other resistor at the nodes between them. The 129.1% of
  ``10648de`` has the same form. ``scripts/current_density.py`` takes each
  resistor as it stands, and whether these are real rail currents was not
  settled.
- The estimate and sign-off disagree by place. On ``22cb838`` sign-off read the
  rail 1.33 times above the estimate, and on ``ab583f4`` the worst Metal1
  figures agree (44.5% against 45.9%) but lie in different places, so every new
  grid needs its own sign-off run.
- On ``22cb838`` the near Metal5 pattern is drawn over the far pattern, not in
  its place, because ``-number_of_straps`` counts pairs. The top 240 um carry
  both the 22.68 um and the 15.12 um patterns where they do not collide. This
  was left, and the figures include it.
- The density deck's other findings on the partition GDS (M1.j to M5.j, the
  M2Fil.h to M4Fil.h fill windows, TM2.c) come from the missing metal fill and
  the absence of TopMetal2, not from the grid. Sign-off's DRC does not run the
  density deck.
- The whole sign-off, DRC and LVS were not run on either layout, nor the top's
  flow on the new partition, whose strap continuation was read but not run. The
  top half of ``make current-density`` failed on ``ab583f4`` because that build
  held no top layout.
- On a smaller outline the tap pair may stand wholly over the symbol-buffer
  SRAMs. The rung rule then bridges both nets, and the power-only near band
  may not be needed. Its VSS drop should be read first.
