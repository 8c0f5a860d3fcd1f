The partition's tied drop against the sign-off
==============================================

The last step of ``make flat-grid`` solves the partition alone, fed at the
points of its sign-off configuration, with its Metal1 rails tied under each
run of touching supply pins, and holds the result to the sign-off's drop of
the same layout within 0.5 mV. On the layouts of the whole run of ``9449769``
it failed for 1.0 on ``VDD`` and passed on 1.0's ``VSS`` and on both rails of
SP:

.. code-block:: text

   VDD: 40.24 mA drawn, worst drop 9.21 mV (0.767% of 1.2 V) in the flat-grid model, 8.08 mV as written with 87 misplaced via resistors, reported 8.08 mV
     VDD with the rails tied under the cells, as the sign-off's analysis ties them: 5.30 mV, sign-off 6.90 mV
   tap currents: VDD: 5.30 mV with the rails tied under the cells, where the sign-off reads 6.90 mV

The runs below took copies of that run's partition layouts, workload powers
and sign-off ``ir`` inputs for both designs, on a machine with an AMD EPYC
processor. OpenROAD 26Q2 read the sign-off's own database of each partition,
which the sign-off makes from the LEFs and the final DEF, without Liberty, so
that it drew only the powers given, and each layer's resistance was set as
the sign-off sets it. The variants of its network were solved by a scratch
script with the functions of ``scripts/tap_currents.py``, which is not kept.
No layout stage and no sign-off run were made.

Grid, sources and powers
------------------------

On the sign-off's own database of 1.0, OpenROAD read the same drop with the
sign-off's source boxes whether the supply pins were turned into stripes, as
the sign-off turns them, or left as pins. The project's 10 um squares at the
same points read 0.09 mV more either way, so neither the 30 um boxes nor the
pin stripes explain the gap:

.. list-table::
   :header-rows: 1

   * - sources
     - pins as stripes
     - pins left as pins
   * - the sign-off's 30 um boxes on TopMetal1
     - 6.90 mV
     - 6.90 mV
   * - the model's 10 um squares
     - 6.99 mV
     - 6.99 mV

OpenROAD's ``write_pg_spice`` writes the network's resistors but no sources
and no loads. With the model's loads and source squares added, the project's
solver read 6.989 mV on 1.0's ``VDD``, 5.849 on ``VSS``, and 5.057 and 6.236 mV
on SP's rails, each the figure that OpenROAD itself reported for the same
case. That network is therefore the one the sign-off's analysis solves, and it
can be changed one feature at a time.

With the three Metal1 effects below undone, as the model has them, that
network reads within 0.27 mV of the model's untied figure on all four rails
(last rows of the table below). The straps, vias, feed points and loads are
therefore the same in both.

Cause
-----

The difference lies in Metal1. The sign-off's analysis joins the rails with
the cells' own pin shapes, cuts the union into rectangles and puts nodes at
the cuts, and its network shows three effects:

1. Each cell's supply pin is tied through 1 mOhm to rail nodes under the pin.
   Neighbouring cells are not tied to each other, so the rail keeps its
   resistance between them.
2. All shapes of an SRAM's supply pin are tied to one node. A profile SRAM's
   ``VDD!`` has 68 Metal4 stripes across its 784.5 um, which are thus joined
   from end to end.
3. Where the pin tabs of the cells above and below a rail cross it a few
   nanometres apart, the cut leaves a rectangle that narrow, and the rail's
   current passes through it lengthwise. At (1111.86, 105.84) um the tab of
   ``_34842_`` spans x = 1111.86 to 1112.13 um and that of the cell below
   1111.87 to 1112.13 um, and the network carries the rail through 8.5 ohms
   (0.135 ohm/sq over 0.63 um at a width of 0.01 um), where 0.27 um of rail
   is 0.08 ohm. The rail itself runs unbroken in the DEF.

.. code-block:: text

   NEW Metal1 440 + SHAPE FOLLOWPIN ( 790560 105840 ) ( 1157760 105840 )
   R Node_Metal1_1111860_105840 Node_Metal1_1111870_106470 R=8.505000e+00

The third effect is a fault of the analysis, since no metal narrower than
Metal1's minimum width of 0.16 um exists there. In 1.0's ``VDD`` network
16,066 Metal1 resistors have a length and resistance that give a width under
that. The sign-off's worst ``VDD`` point lies at (1157.52, 105.84) um, at the
east end of a rail that runs 45 um past the last ``VDD`` TopMetal1 strap
(1099.08 to 1115.08 um, in a partition 1,160.16 um wide). Over those 42.7 um
the rail's metal gives 13.1 ohms, and the network passes seven such
rectangles whose resistances add up to 12.0 ohms.

The model's tie does the first effect too strongly and not the second.
Touching pins cover the filled rows, so a run is often the whole row, up to
1,156.8 um, which also explains the slope across the partition: each tied row
sits near its mean, so the model reads above the sign-off in the west and
below it in the east. The two errors nearly cancel, and the tied model stays
within 0.6 mV of OpenROAD's network with the rectangles under 0.16 um widened
to the rail. The third effect is what 1.0's ``VDD`` misses by.

.. list-table::
   :header-rows: 1

   * - worst drop (mV)
     - 1.0 ``VDD``
     - 1.0 ``VSS``
     - SP ``VDD``
     - SP ``VSS``
   * - sign-off, check ``ir``
     - 6.90
     - 5.78
     - 4.97
     - 6.13
   * - OpenROAD's network, the model's squares
     - 6.99
     - 5.85
     - 5.06
     - 6.24
   * - the same, rectangles under 0.16 um widened to the rail
     - 5.42
     - 5.70
     - 4.61
     - 5.86
   * - OpenROAD's network, each cell tied to one rail node
     - 9.40
     - 7.55
     - 8.62
     - 7.94
   * - the same, SRAM pin stripes not joined
     - 10.99
     - 8.25
     - 10.59
     - 9.36
   * - the same, rectangles under 0.16 um widened to the rail
     - 9.48
     - 7.84
     - 8.58
     - 8.72
   * - flat-grid model, rails untied
     - 9.21
     - 7.71
     - 8.50
     - 8.79
   * - flat-grid model, runs of pins tied (the check)
     - 5.30
     - 5.67
     - 5.19
     - 5.98

The rectangles raise 1.0's ``VDD`` by 1.57 mV and the other rails by 0.15 to
0.45 mV.

Fix
---

The model is unchanged. The tie cannot follow the sign-off's network, whose
rectangles come from the cells' pin shapes as they happen to fall, so the
miss is listed in ``signoff/pending`` under ``flat_grid_part_vdd`` with a
reason that starts ``tool:``. ``scripts/tap_currents.py`` now takes the
pending list and a key (``part``, or ``part_sp`` for SP) from
``make flat-grid``, and passes a miss of the sign-off's drop only when the
list names ``flat_grid_KEY_net``. Its description and the make comment no
longer claim that the tie is the sign-off's. The self-test gained two cases
on the tied rail against the 3.28 mV log: a pending list that names another
key must still fail, and one that names the case must pass as listed.

After the fix ``make flat-grid`` passed on both designs' layouts of
``9449769``, with 1.0's partition lines:

.. code-block:: text

   VDD with the rails tied under the cells' pins: 5.30 mV, sign-off 6.90 mV
   LISTED VDD: 5.30 mV with the rails tied, the sign-off 6.90 mV (signoff/pending: flat_grid_part_vdd)
   VSS with the rails tied under the cells' pins: 5.67 mV, sign-off 5.78 mV

.. list-table::
   :header-rows: 1

   * - ``make flat-grid``
     - before
     - after
   * - 1.0, flat grid at 1.25 times, ``VDD`` and ``VSS``
     - 0.977% and 0.838%, pass
     - the same
   * - 1.0, partition tied, ``VDD``
     - 5.30 against 6.90 mV, fail
     - the same, listed
   * - 1.0, partition tied, ``VSS``
     - not reached
     - 5.67 against 5.78 mV, pass
   * - SP, partition tied, ``VDD`` and ``VSS``
     - 5.19 against 4.97 mV, 5.98 against 6.13 mV, pass
     - the same

What failed or went unchecked
-----------------------------

- A tie closer to the sign-off's was tried and dropped. Tying the rail nodes
  under each pin shape alone and joining each SRAM pin's stripes read 5.87,
  5.31, 5.16 and 5.74 mV on the four rails, no nearer than the runs. On
  OpenROAD's own network the same ties read 5.09 mV against its 6.99 mV,
  because the analysis leaves out some nodes under a pin. Its rule for them
  was not found.
- The rectangles were widened by a rule of thumb (any Metal1 resistor whose
  length and resistance give under 0.16 um). With 0.1 um the four figures
  were 5.45, 5.74, 4.75 and 5.90 mV. No reduced case of one rail and two
  cells was built.
- The other three rails meet the comparison with 0.28 to 0.39 mV to spare,
  while the rectangles add up to 0.45 mV to them, so a later layout may miss
  there as well.
- The east edge's 45 um of rail past the last ``VDD`` strap, against 25 um
  at the west edge, was not changed. The partition passes its drop limit with
  it (0.575% on ``VDD`` against 1.0%).
- The 17.1 mV that OpenROAD gave with ``flow/part_grid.tcl`` on the sign-off's
  database was not run again. That script reads the cells' Liberty, with
  which OpenROAD adds its own timer's power (``tools/README.rst``).
- ``make checks-selftest`` ran with the netlists of ``9449769``. The sign-off
  was not run again.
