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
the sign-off's power reports of that run, in about one minute.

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

Both draw 39.51 mA a rail. The own model reads 26% to 31% higher, and the cause
was not found. The flat figures are therefore given as the project's own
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
