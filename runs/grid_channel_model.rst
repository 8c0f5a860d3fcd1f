Channel straps and the flat-grid model against the sign-off
===========================================================

Two grid findings of release 1.1 were traced for release 1.2 on the layouts
of the whole run of ``88f3ce1`` (SP) and, for the model, of ``1f50ba0``
(1.0). The runs below took single stages and project scripts on copies of
those layouts, on a machine with an AMD EPYC processor, with the router and
OpenROAD 26Q2 (versions in ``tools/README.rst``). No whole flow and no sign-off run was made.

Metal5 straps across the centre channel
---------------------------------------

The specification's *Power grid* section leaves the centre channel free of
Metal5 supply straps, and ``flow/top_pdn.tcl`` means to skip it. SP's final
DEF holds four straps there, between the south partitions' top edge at
y = 1,136.94 um and the north partitions' bottom edge at 1,176.42 um, each
running nearly the width of the die:

.. code-block:: text

   NEW Metal5 2000 + SHAPE STRIPE ( 43080 1172850 ) ( 2848320 1172850 )
   NEW Metal5 2000 + SHAPE STRIPE ( 43080 1150170 ) ( 2805240 1150170 )
   NEW Metal5 2000 + SHAPE STRIPE ( 65580 1161510 ) ( 2782740 1161510 )
   NEW Metal5 2000 + SHAPE STRIPE ( 65580 1138830 ) ( 2848320 1138830 )

They come from the ``spread`` core grid, not from a region or macro grid. Its
two ``add_pdn_stripe`` calls on Metal5 give a series south of the channel
from 16.17 um and one north of it from 1,195.53 um, and the spine's 2 um
straps lie on one 11.34 um lattice from 16.17 to 2,306.85 um with no gap at
the channel. The south call asked for ``2 * 49`` straps. pdngen counts a
power and ground pair at one pitch as one strap, so it drew 98 pairs, up to
2,227.47 um, and the north call's 96 pairs fell on the same lattice and ran
on to the north margin. Where a
partition's obstruction stands the straps are cut to the spine, and in the
channel nothing cuts them. 1.0's top has three such straps for the same
reason.

``metal5_clear_channel``, set in ``flow/sp/top_settings.tcl``, makes the
counts those of the pairs that fit whole between the first row and the
channel and between the channel and the north margin, 49 on each side.
Without it the script asks for the doubled counts as before. The top's pdn stage was run on copies of the released
``scan_swap.odb`` of both designs:

.. list-table::
   :header-rows: 1

   * - figure
     - SP as released
     - SP with ``metal5_clear_channel``
   * - 2 um Metal5 straps
     - 203
     - 196
   * - of them in the centre channel
     - 4
     - 0
   * - 2.5 um margin straps
     - 3 (the north ``VDD`` strap is a 2 um strap of the series)
     - 4
   * - ``check_power_grid``, ``VDD`` and ``VSS``
     - pass
     - pass

Besides the four in the channel, the spine loses its ``VDD`` strap at
1,127.49 um and its ``VSS`` strap at 1,184.19 um, whose pairs reach into the
channel. 1.0's pdn stage with the changed script wrote a ``pdn.odb`` equal
byte for byte to the released one, with the same log.

To judge the drop, the six straps and the 270 TopVia1 arrays on them were
taken out of copies of SP's released ``place.odb`` and ``final.odb``, and the
same analyses were run on both:

.. list-table::
   :header-rows: 1

   * - analysis
     - with the straps
     - without
   * - the top's drop stage (``flow/grid_drop.tcl``, 51.1 mW at activity 0.1)
     - 3.81 mV ``VDD``, 4.46 mV ``VSS``
     - 4.48 mV, 5.08 mV
   * - flat-grid model at the workload
     - 8.43 mV, 8.56 mV
     - 8.65 mV, 8.61 mV
   * - flat-grid model at 1.25 times the power
     - 0.878%, 0.892%
     - 0.901%, 0.897%
   * - centre tap's share in the flat-grid model
     - 19.3% ``VDD``, 19.2% ``VSS``
     - 18.4%, 18.3%

The channel straps tie the partitions' columns to the spine across the
channel, so the top alone drops 14% to 18% more without them. Scaled by
that, the sign-off's 4.14 and 3.80 mV at the top would become about 4.9 and
4.3 mV, within the top's 7.2 mV. The straps are not needed, and the grid is
now as the section says.

Not run: the SP top's later stages on the new grid. Routing should find the
channel's Metal5 freer, but that and the top's sign-off drop are unmeasured,
and the figure of about 4.9 mV is an estimate. No check holds the channel
free, since 1.0's top would fail it.

The flat-grid model against the sign-off
----------------------------------------

``make flat-grid`` solves the partition alone, fed at the 16 points of its
sign-off configuration, with the sign-off's workload powers and the
technology LEF's resistances. It read 46% to 72% above the sign-off on SP and
32% to 51% on 1.0. The causes named in the plan were ruled out one by one on
SP's partition:

* Current map: both draw 39.16 mA a rail from the same instance powers.
* Layer and via resistance: ``set_grid_resistance`` gives the LEF's values,
  and the router's network matches hand figures for a rail (0.307 ohm/um),
  a 2 um and a 5 um Metal5 strap, a 16 um TopMetal1 strap and the via stacks
  (10 ohm a layer, 2 ohm at TopVia1).
* Sources: OpenROAD 26Q2, read from the LEFs and the final DEF without
  Liberty and given the model's own 10 um source squares, powers and LEF
  resistances, read 4.77 mV on ``VDD`` and 5.28 mV on ``VSS``, close to the
  sign-off's 4.76 and 5.55 mV. The sign-off's analysis is OpenROAD's, and its
  current file has the same resistor counts as that run's on every layer up
  to Metal5, with 2,713 via stacks, and within 30 on TopVia1 and TopMetal1,
  where the sources are drawn. With Liberty read, OpenROAD added its
  timer's 75.4 mW and read 11.7 mV (``tools/README.rst``).

The difference therefore lay in the networks, and a single load showed where.
One cell at (50.51, 98.61) um drawing 10 mA alone dropped 171 mV in the model
and 110 mV in OpenROAD. Along that cell's rail OpenROAD's voltages are flat
under each cell (105.58 mV from x = 2.88 to 47.04 um), where the model's rise
from 160 to 171 mV towards the load. A probe cut from the layout (a 70 um
rail, the two via stacks to its straps and that cell) read 241 mV in the
model and 240 mV in OpenROAD. With the 28 other cells of that stretch of rail
added, without power, OpenROAD read 223 mV and the model still 242 mV.

OpenROAD ties a cell's supply pin to every rail node under the pin. A kit
cell's ``VDD`` pin is a 0.44 um strip over the rail as wide as the cell, and
abutting cells, fillers included, cover the rows, so the rail under them has
no resistance there. The router's analysis ties the pin to one rail node. The
pin is drawn over the rail and adds no metal beside it, so the model counts
the metal as it is, and the sign-off reads low by the rails' share.

``scripts/tap_currents.py --tie-pins`` ties the rail nodes under each run of
touching pins as OpenROAD does, with the pins written by
``flow/part_grid.tcl``, and solves again (``8dabbb9``). ``make flat-grid`` ran
on the layouts and reports of both whole runs and passed, and for SP
(``VARIANT=sp``, ``88f3ce1``) it printed:

.. code-block:: text

   VDD: 39.16 mA drawn, worst drop 8.18 mV (0.682% of 1.2 V) in the flat-grid model, 7.13 mV as written with 165 misplaced via resistors, reported 7.13 mV
     VDD tap centre        39.16 mA  100.0%
     VDD with the rails tied under the cells, as the sign-off's analysis ties them: 4.87 mV, sign-off 4.76 mV
   VSS: 39.16 mA drawn, worst drop 8.12 mV (0.676% of 1.2 V) in the flat-grid model, 7.33 mV as written with 84 misplaced via resistors, reported 7.33 mV
     VSS tap centre        39.16 mA  100.0%
     VSS with the rails tied under the cells, as the sign-off's analysis ties them: 5.55 mV, sign-off 5.55 mV

.. list-table::
   :header-rows: 1

   * - partition alone
     - SP ``VDD``
     - SP ``VSS``
     - 1.0 ``VDD``
     - 1.0 ``VSS``
   * - sign-off, check ``ir``
     - 4.76 mV
     - 5.55 mV
     - 5.37 mV
     - 5.58 mV
   * - flat-grid model
     - 8.18 mV (+72%)
     - 8.12 mV (+46%)
     - 8.10 mV (+51%)
     - 7.39 mV (+32%)
   * - flat-grid model, rails tied under the cells
     - 4.87 mV (+2%)
     - 5.55 mV (0%)
     - 5.25 mV (-2%)
     - 5.58 mV (0%)
   * - the same, with the misplaced via resistors kept
     - 3.94 mV
     - 4.84 mV
     - 4.21 mV
     - 5.01 mV

The tied network meets the sign-off within 0.12 mV on all four rails only
once the misplaced via resistors are left out, which also bears out that
step. The model's figure for SP's partition, 10.2 mV (0.85%) at 1.25 times
the power, is still within the partition's 1.0% share. The model itself is unchanged: its drop, the whole grid's drop and the
tap currents are as before. ``make flat-grid`` now fails when the tied figure
misses the sign-off's by more than 0.5 mV, and its lines name the flat-grid
model. The check's self-test ties a rail under two touching pins of a known
network (0.65 mV against 3.28 mV untied) and fails as expected against a
sign-off log that reads 3.28 mV. ``make checks-selftest`` passed.

Not checked: the whole grid with its rails tied, which would give the flat
figure on the sign-off's terms, and OpenROAD's tie read from its source
rather than from these runs.
