Flat supply grid and tap currents
=================================

The sign-off analyses each level alone: the partition fed at its own tap, and
the top fed at the five taps with each partition as an abstract that draws its
current at its supply pins. Neither gives the current through a landing, and
the abstract joins its straps nowhere, so the split of the chip's current among
the five taps was not measured. ``make flat-grid`` builds the grid in one
piece to measure it.

Method
------

``flow/grid_dump.tcl`` writes the partition's final layout as a script: its
cells with their places, and every supply wire and via of ``VDD`` and ``VSS``.
``flow/flat_grid.tcl`` reads the top's final layout, removes the four
partition instances and replays the script once for each, mirrored as the copy
stands. Every cell is given the power of the sign-off's report of the bench run
``workload`` (the top's report for the spine, the partition's for each copy),
and each rail is fed at the top's sign-off points, as 10 um squares. The
router's drop analysis solves each rail and writes its network, and
``scripts/tap_currents.py`` solves the network again, checks that the worst
drop agrees with the router's within 0.5 mV and that the taps supply the
cells' whole current within 0.1%, and sums the current at each tap's points.
The check fails when a rail's drop at 1.25 times the power exceeds 2%.

Two traps were found on the way, both in the tools rather than the grid:

* The router's drop analysis takes a layer's resistance from ``set_layer_rc``
  where one is given, and the flow's layer settings give the platform's
  signal-wire values. These put Metal1 at about ten times the technology LEF's
  sheet resistance and the vias at a tenth of its cut resistance. The grid
  scripts therefore set the LEF's values after reading the layout
  (``set_grid_resistance`` in ``flow/common.tcl``).
* The open OpenROAD cannot read the router's database, and on the partition's
  final DEF it draws current of its own beside the instance powers given. The
  flat grid is therefore solved by the router (``tools/README.rst``).

Whole run of ``1f50ba0``
------------------------

``make flat-grid`` ran at the end of the whole run, on the final layouts and
the sign-off's power reports of that run, in about one minute. The check of
that commit still counted the via resistors that the router's drop analysis
misplaces under the tap straps, and the lines below are what it printed. The
figures without those resistors are given under *Misplaced via resistors*.

.. code-block:: text

   grid dump: vias 44 cells 70420 shapes 6383 cuts 35902
   flat grid: 4 partitions put in, 281680 cells and 169140 supply shapes
   VDD: 195.08 mA drawn, worst drop 7.27 mV (0.606% of 1.2 V), reported 7.27 mV
     VDD tap centre        44.62 mA   22.9%     55.77 mA at 1.25 times
     VDD tap south-east    38.12 mA   19.5%     47.65 mA at 1.25 times
     VDD tap north-west    38.11 mA   19.5%     47.63 mA at 1.25 times
     VDD tap north-east    37.35 mA   19.1%     46.69 mA at 1.25 times
     VDD tap south-west    36.88 mA   18.9%     46.10 mA at 1.25 times
     VDD worst drop at 1.25 times the power: 9.09 mV (0.758%)
   VSS: 195.08 mA drawn, worst drop 7.55 mV (0.629% of 1.2 V), reported 7.55 mV
     VSS tap centre        41.60 mA   21.3%     52.00 mA at 1.25 times
     VSS tap north-west    38.67 mA   19.8%     48.34 mA at 1.25 times
     VSS tap south-east    38.46 mA   19.7%     48.07 mA at 1.25 times
     VSS tap south-west    38.28 mA   19.6%     47.85 mA at 1.25 times
     VSS tap north-east    38.06 mA   19.5%     47.58 mA at 1.25 times
     VSS worst drop at 1.25 times the power: 9.44 mV (0.787%)
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power

The 195.08 mA is the 234.09 mW of the top's sign-off report over 1.20 V: the
spine's 44.47 mW and four times the partition's 47.41 mW. The worst ``VDD``
point is a register of ``u_part0`` at (1,155.89, 1,490.65) um, in the
partition's corner nearest the die centre, and the worst ``VSS`` point a cell
of ``u_part3`` at (2,344.58, 25.88) um, near the south edge.

The same model on the partition alone, fed at the 16 points of its own
sign-off configuration, set beside the partition's sign-off on the same
layout:

.. list-table::
   :header-rows: 1

   * - analysis
     - ``VDD``
     - ``VSS``
   * - sign-off, check ``ir``
     - 5.37 mV (0.447%)
     - 5.58 mV (0.465%)
   * - ``make flat-grid``, the partition alone
     - 7.03 mV (0.586%)
     - 7.05 mV (0.588%)
   * - the flat-grid check of ``f4acb36``, the partition alone
     - 8.10 mV (0.675%)
     - 7.39 mV (0.616%)

Both draw 39.51 mA a rail. The own model read 26% to 31% higher in the earlier
check, and reads about 32% to 51% higher in that of ``f4acb36``. The cause was
not found. The flat figures are therefore given as the project's own
model, beside the sign-off's level-by-level figures, not in their place.

Experiments on the same layout
------------------------------

Both were run on the layouts of the whole run of ``6ccf27f``, whose flow and
layout logs are identical to those of ``1f50ba0``.

.. list-table::
   :header-rows: 1

   * - analysis
     - result
   * - flat grid with the platform's layer values (``set_grid_resistance``
       left out)
     - worst drop 14.5 mV (1.21%) on ``VDD`` and 30.9 mV (2.58%) on ``VSS``,
       against 7.27 mV and 7.55 mV with the LEF's values
   * - OpenROAD 26Q2 on the partition's final DEF, all 70,420 instance powers
       set to 0
     - "Total power: 0.00e+00 W" and still a worst ``VDD`` drop of 9.71 mV

Misplaced via resistors
-----------------------

The earlier check gave 1.0's centre tap 22.9% of ``VDD`` against 21.3% of
``VSS``, and in the whole run of ``88f3ce1`` it gave SP's north-east ``VDD``
tap 26.0% and the south-east one 14.3% (``signoff_sp.rst``), while the
sign-off's drop at the top was even on both rails. The networks that the
router's drop analysis writes hold resistors between Metal5 and TopMetal1 that
reach hundreds of microns. Under a TopVia1 array of one row and 32 cuts or
more, such as the 30 x 2 um arrays that tie the Metal5 straps to the tap
straps, the analysis adds resistors from nodes on the array's row to the
TopMetal1 strap at a height equal to the node's x, beside the array's own
resistors, which already carry every cut (``tools/README.rst``). The router
solved the same network, so the two worst drops agreed and the check passed.

Commit ``f4acb36`` makes ``scripts/tap_currents.py`` hold the worst drop of
the network as written to the router's within 0.5 mV, then leave out every
resistor between two layers that joins points more than 15 um apart (half the
widest strap) with its upper end at a height equal to the lower end's x, and
solve again. Any other resistor between two layers that reaches so far fails
the check. ``make flat-grid`` of that commit ran again on the final layouts
and power reports of the whole runs of ``1f50ba0`` (1.0) and ``88f3ce1``
(SP), in under three minutes each. On those of ``1f50ba0``:

.. code-block:: text

   VDD: 195.08 mA drawn, worst drop 8.32 mV (0.693% of 1.2 V), 7.27 mV as written with 717 misplaced via resistors, reported 7.27 mV
   VSS: 195.08 mA drawn, worst drop 7.90 mV (0.658% of 1.2 V), 7.55 mV as written with 717 misplaced via resistors, reported 7.55 mV
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power
   the partition alone, fed at its sign-off points, for comparison with the sign-off's drop:
   VDD: 39.51 mA drawn, worst drop 8.10 mV (0.675% of 1.2 V), 7.03 mV as written with 87 misplaced via resistors, reported 7.03 mV
   VSS: 39.51 mA drawn, worst drop 7.39 mV (0.616% of 1.2 V), 7.05 mV as written with 44 misplaced via resistors, reported 7.05 mV

On those of ``88f3ce1``:

.. code-block:: text

   VDD: 189.92 mA drawn, worst drop 8.43 mV (0.702% of 1.2 V), 7.70 mV as written with 604 misplaced via resistors, reported 7.70 mV
   VSS: 189.92 mA drawn, worst drop 8.56 mV (0.713% of 1.2 V), 8.51 mV as written with 689 misplaced via resistors, reported 8.51 mV
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power
   the partition alone, fed at its sign-off points, for comparison with the sign-off's drop:
   VDD: 39.16 mA drawn, worst drop 8.18 mV (0.682% of 1.2 V), 7.13 mV as written with 165 misplaced via resistors, reported 7.13 mV
   VSS: 39.16 mA drawn, worst drop 8.12 mV (0.676% of 1.2 V), 7.33 mV as written with 84 misplaced via resistors, reported 7.33 mV

Tap currents are in mA, with their share of the rail:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, earlier check
     - 1.0, ``f4acb36``
     - SP, earlier check
     - SP, ``f4acb36``
   * - ``VDD`` centre tap
     - 44.62 (22.9%)
     - 41.10 (21.1%)
     - 37.33 (19.7%)
     - 36.74 (19.3%)
   * - ``VDD`` north-west tap
     - 38.11 (19.5%)
     - 38.46 (19.7%)
     - 38.54 (20.3%)
     - 38.23 (20.1%)
   * - ``VDD`` north-east tap
     - 37.35 (19.1%)
     - 38.56 (19.8%)
     - 49.35 (26.0%)
     - 38.25 (20.1%)
   * - ``VDD`` south-west tap
     - 36.88 (18.9%)
     - 38.43 (19.7%)
     - 37.58 (19.8%)
     - 38.34 (20.2%)
   * - ``VDD`` south-east tap
     - 38.12 (19.5%)
     - 38.53 (19.8%)
     - 27.12 (14.3%)
     - 38.36 (20.2%)
   * - ``VSS`` centre tap
     - 41.60 (21.3%)
     - 39.55 (20.3%)
     - 37.75 (19.9%)
     - 36.54 (19.2%)
   * - ``VSS`` north-west tap
     - 38.67 (19.8%)
     - 38.92 (20.0%)
     - 38.55 (20.3%)
     - 38.47 (20.3%)
   * - ``VSS`` north-east tap
     - 38.06 (19.5%)
     - 38.78 (19.9%)
     - 37.83 (19.9%)
     - 38.24 (20.1%)
   * - ``VSS`` south-west tap
     - 38.28 (19.6%)
     - 38.98 (20.0%)
     - 37.97 (20.0%)
     - 38.45 (20.2%)
   * - ``VSS`` south-east tap
     - 38.46 (19.7%)
     - 38.85 (19.9%)
     - 37.83 (19.9%)
     - 38.23 (20.1%)
   * - flat drop at the workload, ``VDD`` and ``VSS``
     - 7.27 and 7.55 mV
     - 8.32 and 7.90 mV
     - 7.70 and 8.51 mV
     - 8.43 and 8.56 mV
   * - flat drop at 1.25 times the power
     - 0.758% and 0.787%
     - 0.867% and 0.823%
     - 0.802% and 0.887%
     - 0.878% and 0.892%
   * - partition alone, ``VDD`` and ``VSS`` (sign-off 5.37 and 5.58 mV in 1.0,
       4.76 and 5.55 mV in SP)
     - 7.03 and 7.05 mV
     - 8.10 and 7.39 mV
     - 7.13 and 7.33 mV
     - 8.18 and 8.12 mV
   * - resistors left out, flat grid and partition alone
     - none
     - 717 a rail; 87 and 44
     - none
     - 604 and 689; 165 and 84

Without the misplaced resistors every tap carries 19.2% to 21.1% of a rail,
and the uneven ``VDD`` share of SP is gone. The current drawn is unchanged.
Every drop is higher than before, by 0.05 to 1.07 mV, and the flat drop stays
within the 2% for both levels together. The partition alone now reads 32% to
51% above its sign-off in 1.0 and 46% to 72% in SP, so the misplaced
resistors do not explain that gap, and its cause is still not found. It was
traced later to the rails under the cells, which the flat-grid model counts
and the sign-off's analysis ties away (``grid_channel_model.rst``).

The check's self-test gained two networks in ``tests/cases/tap_currents``. The
first draws the two-tap network of known split as a strap with one via, and
adds a resistor that ties the load's Metal5 node to the strap at a height
equal to its x (495 um). The check must leave it out and still give 9 and
5 mA. The second moves that resistor's lower end to x = 480 um, where it no
longer has the known form, and the check must fail on it. With the script of
``1f50ba0`` the self-test failed on the first network, and with that of
``f4acb36`` it passed:

.. code-block:: text

   tap currents: the misplaced via resistor was not left out
   VDD: 14.00 mA drawn, worst drop 1.35 mV (0.113% of 1.2 V), reported 1.35 mV
     VDD tap south-west     7.53 mA   53.8%
     VDD tap south-east     6.47 mA   46.2%

   tap currents: failed as expected, um apart
   CHECKS SELFTEST PASS

Not checked
-----------

* Current density in the flat grid. It is judged per level on the sign-off's
  current files (``make current-density``), where the top's abstract draws the
  partitions' current at their pins.
* The drop in the chip's trunks and in its vias onto the landings.
* The SRAMs' own grids, which the analysis reaches only at their supply pins.
* Any corner but the typical one.

The check's self-test (``make checks-selftest``) solves a network of two taps
and one load whose split is known (9 mA and 5 mA), and fails as expected on a
drop over the limit, a worst drop that disagrees with the log, a line it
cannot read, a node that no resistor joins and a tap without a feed point.
