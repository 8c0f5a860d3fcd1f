Wire estimate on the global routes of the single-port partition
===============================================================

In release 1.1 the single-port partition left the repair on the global routes
at -0.381 ns of setup slack at the slow corner, read -0.882 ns once the
detailed routes were extracted, and met timing only in the second round of
the ECO stage (+0.105 ns). The estimate was 0.50 ns better than the extracted
wires, so the repair before detailed routing left most of the work to the
ECO stage. With the layer values below the two figures lie within 0.11 ns.

Cause
-----

The worst path runs from the write buffer's head pointer to ring 3's
``A_DIN[2]``. Two nets carry almost all of the 0.50 ns. After the repair on
the global routes (``part_global_repair_setup.txt``)::

   4    0.057    0.534    0.509    5.759 v _28447_/Y (sg13g2_nand2_1)
   1    0.242    3.105    2.525    8.284 ^ _29148_/Y (sg13g2_a22oi_1)

Extracted, before the ECO stage (``part_eco_before_setup.txt``)::

   4    0.076    0.712    0.640    5.748 v _28447_/Y (sg13g2_nand2_1)
   1    0.279    3.579    2.922    8.670 ^ _29148_/Y (sg13g2_a22oi_1)

.. list-table::
   :header-rows: 1

   * - net
     - global route (um)
     - detailed route (um)
     - estimate
     - extracted, nominal and slow
   * - ``_01801_``, from the ``a22oi_1``
     - 1,238: Metal3 302, Metal4 367, Metal5 526
     - 1,166: Metal4 353, Metal5 809
     - 0.220 pF, 1,250 ohms
     - 0.230 and 0.257 pF, 1,278 ohms
   * - ``_01100_``, from the ``nand2_1``
     - 382, Metal5 338
     - 382, Metal5 332
     - 0.045 pF, 316 ohms
     - 0.058 and 0.065 pF, 468 ohms

Three differences add up. The extracted parasitics of the slow corner carry
1.12 times the nominal capacitance, and the estimate has one value for every
corner. The platform's layer values, which the estimate takes, give Metal5
about half the capacitance that the extraction finds, and a via a tenth of the
technology LEF's 20 ohms, which the extraction keeps. Over the 16,900 signal
nets of 20 um or more, the estimate had 0.894 of the extracted capacitance on
nets longer than 300 um and 0.85 on nets mostly on Metal5, and a median of
0.48 of the extracted resistance.

A few nets work the other way. Five nets have global routes at least 1.5 times
their detailed length, among them ``net8210`` to ring 2's ``A_DIN[28]``
(1,606 um against 332 um) and ``_01677_``, which reaches ring 2's ``A_BM[0]``
through an inverter (1,339 um against 356 um). The detailed router finds a way
that the global router does not, so their estimates are too high.

The layer values
----------------

The resistance comes from the extraction itself. A fit of the extracted
resistance of those nets to their routed length on each layer and their via
count gave 0.440 to 0.443 ohm/um on Metal2 to Metal5 and 20.05 to 20.12 ohms a
via, within 0.3%. The capacitance was fitted to the estimate's own lengths: the
estimate on 1.1's global routes was written once for each layer alone at
1 fF/um, and the extracted nominal capacitance of each net was fitted to these
lengths by least squares. The fit leaves 17% spread from net to net.

.. list-table::
   :header-rows: 1

   * - layer
     - platform, ohm/um
     - extraction, ohm/um
     - platform, fF/um
     - fitted, fF/um
   * - Metal2
     - 2.535
     - 0.44
     - 0.169
     - 0.172
   * - Metal3
     - 1.543
     - 0.44
     - 0.183
     - 0.161
   * - Metal4
     - 0.631
     - 0.44
     - 0.166
     - 0.137
   * - Metal5
     - 0.684
     - 0.44
     - 0.086
     - 0.150
   * - Via1 to Via4
     - 2 ohms
     - 20 ohms
     - 
     - 

The values stand in ``flow/sp/part_settings.tcl`` as ``route_layer_rc`` and
``route_via_rc``, and ``flow/part_route.tcl`` applies them where a variant sets
them (``920aee4``). 1.0 sets neither, and its rebuilt route database and final
DEF stayed 5dc56a61… and 4598e636….

Scaling the capacitance by corner, as the extraction does, was tried first.
Values that differ between corners make the router build a coarser estimate
(``tools/README.rst``), so the layers now take one value in every corner. The
nominal values were kept over 1.12 times them, since both close within the
same margin and the nominal ones leave the fast corner's hold repair nearer
its extraction.

Results
-------

Each column ran the route and ECO stages from the same clock tree database of
1.1 (``cts.odb`` 8f4060e1…) on eight threads. The last column is a whole
partition build with ``make VARIANT=sp timing-part`` at ``920aee4``.

.. list-table::
   :header-rows: 1

   * - setup slack at the slow corner (ns)
     - platform values (1.1)
     - fitted, scaled per corner
     - fitted, 1.12 times in every corner
     - fitted, nominal (``920aee4``)
   * - global routes, before the repair
     - -0.502
     - -1.390
     - -1.058
     - -1.344
   * - global routes, after the repair
     - -0.381
     - -0.159
     - +0.099
     - +0.244
   * - extracted, before the ECO stage
     - -0.882
     - +0.063
     - +0.203
     - +0.352
   * - estimate less extracted
     - +0.501
     - -0.222
     - -0.104
     - -0.108
   * - after the ECO stage
     - +0.105
     - +0.189
     - +0.204
     - +0.352
   * - ECO rounds
     - 2
     - 1
     - 1
     - 2
   * - hold at the fast corner after the ECO stage
     - +0.080
     - +0.080
     - +0.078
     - +0.077
   * - design area after the ECO stage (um2)
     - 1,037,815
     - 1,042,592
     - 1,037,788
     - 1,036,245

In 1.1 the first ECO round ended at -0.013 ns and the second met setup. At
``920aee4`` the first round met setup and left one pin over its slew limit,
ring 1's ``A_ADDR[3]``, which the second round buffered as in 1.1. The six
timing sessions of that build read +0.352 ns of setup at the slow corner and
+0.078 ns of hold at the fast one, with no pin over a limit, and the router
left no violation or antenna. Its final DEF has the sha256 fb10bd75…, and the
clock tree database is 1.1's (8f4060e1…).

On the global routes of ``920aee4`` the estimate has 1.017 of the extracted
capacitance over all nets and 1.007 on nets longer than 300 um, with a spread
of 0.157 (root mean square of the log ratio) against 0.223 with the platform's
values on 1.1's routes. The rest of the gap lies in the clock tree. The worst
path after the repair is ring 0's read into ``ring_rd_data[29]``, +0.244 ns
estimated and +0.358 ns extracted, and the estimate has the ring's clock
0.18 ns later (2.159 against 1.979 ns). Five nets still have global routes
more than twice their detailed length.

What was not run
----------------

The top was not rebuilt on the new partition, and no sign-off ran on it. The
capacitance was fitted to this partition's routes, so a new outline or new
SRAM rows need a new fit. The scripts that wrote the unit estimates and made
the fits are not in the repository. The ECO stage still estimates the nets
that it repairs with the platform's values, which needed no further round
here.
