Hand-off views
==============

``make handoff`` builds the views of both levels into ``build/handoff``, with a
manifest of their checksums, and ``make handoff-readback`` reads every view
back from that folder alone, in a tool or session that uses it.

SP with the clock tree's detours mended, ``1eae8be``
----------------------------------------------------

``make handoff handoff-readback VARIANT=sp`` ran in the clean checkout of
SP's whole run of ``1eae8be``, on its layouts, after the run had ended, and
took 75 s. The manifest names ``1eae8be-dirty`` (the run's ``--record`` had
rewritten ``runs/signoff.csv``, and the pictures had been drawn), has sha256
95c13c76… and lists 26 views. Every read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - GDS
     - the top holds the partition four times, its 253 cells equal to the
       partition's GDS
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (871 unloaded in the partition, 803 in
       the top); partition setup +0.124 ns at the slow corner and hold
       +0.092 ns at the fast corner, top +0.269 and +0.068 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - input setup 2.610 against 2.609 ns at the slow corner, 3.394 against
       3.413 ns at the typical corner and 3.263 against 3.291 ns at the fast
       corner; output setup and both holds within 0.037 ns
   * - abstracts
     - 2,899.68 x 2,366.28 um, 363 signal pins, five 30 x 30 um landings a
       rail holding its 18 sign-off points; the partition's abstract gives
       the top's floorplan again
   * - supplies of the power netlists
     - none open (73,247 and 70,385 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.124 ns and hold +0.068 ns

The top's model reads up to 0.028 ns less input setup slack than its netlist
(fast corner); the read-back prints both and checks no tolerance between
them.

SRAM pairs one row apart, ``90e5c39``
-------------------------------------

``make handoff handoff-readback`` ran in the clean checkout of 1.0's whole
run of ``90e5c39``, on its layouts, after the run had ended, and took 99 s.
The manifest names ``90e5c39-dirty`` (the run's ``--record`` had rewritten
``runs/signoff.csv``), has sha256 5833f4e6… and lists 26 views. Every
read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - GDS
     - the top holds the partition four times, its 376 cells equal to the
       partition's GDS
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (144 unloaded in the partition, 8 in the
       top); partition setup +0.098 ns and hold +0.101 ns, top +0.106 and
       +0.066 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - input setup 2.654 against 2.653 ns at the slow corner, 3.323 against
       3.432 ns at the typical corner and 3.187 against 3.259 ns at the fast
       corner; the other port slacks within 0.007 ns
   * - abstracts
     - 2,752.32 x 2,683.80 um, 363 signal pins, five 30 x 30 um landings a
       rail holding its 18 sign-off points; the partition's abstract gives
       the top's floorplan again
   * - supplies of the power netlists
     - none open (71,903 and 56,513 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.098 ns and hold +0.066 ns

The top's model reads 0.109 ns less input setup slack than its netlist at
the typical corner and 0.072 ns less at the fast corner. The read-back
prints both and checks no tolerance between them, so it passed, and the
model is pessimistic there by that much; which input path differs was not
traced. SP's views were not rebuilt on its layout of ``90e5c39``; they
were on that of ``1eae8be`` (above).

Two candidate writes a cycle, ``339e801`` and ``d100342``
---------------------------------------------------------

``make handoff handoff-readback`` ran in the clean checkout of the whole run
of ``339e801``, on its layouts, after the run had ended, and took 79 s. The
sessions keep the flow's four threads. The manifest names the commit as
``339e801-dirty``, because the run's ``--record`` had rewritten
``runs/signoff.csv``, which no view reads. It has sha256 0edb9624… and lists
26 views. Every read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - GDS
     - the top holds the partition four times, its 378 cells equal to the
       partition's GDS
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (144 unloaded in the partition, 8 in the
       top); partition setup +0.074 ns and hold +0.085 ns, top +0.229 and
       +0.066 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.007 ns of each other at the slow corner and
       0.004 ns at the typical corner; input setup 3.327 against 3.375 ns at
       the fast corner, the other port slacks within 0.003 ns
   * - abstracts
     - 2,752.32 x 2,683.80 um, 363 signal pins, five 30 x 30 um landings a
       rail holding its 18 sign-off points; the partition's abstract gives
       the top's floorplan again
   * - supplies of the power netlists
     - none open (72,433 and 55,929 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.074 ns and hold +0.066 ns

The timing read-backs give the sign-off's worst slacks of both levels to
within 0.002 ns. The top's model now agrees with the netlist at the typical
corner, where the views of ``b341a4c`` read 0.178 ns less input setup slack,
and reads 0.048 ns less input setup slack at the fast corner. The read-back
prints both and checks no tolerance between them, so it passed, and the model
is pessimistic there by that much. Which input path differs was not traced.
What was not read back is as listed for the final layout of ``1f50ba0``
below.

SP's whole run of ``339e801`` failed flat timing, so its views were not
built on that layout. After ``d100342`` gave the SP partition's scan outputs
55% of the period outside, SP's targets (``make handoff handoff-readback
VARIANT=sp``) ran in the clean checkout of the whole run of ``d100342``, on its
layouts, after the run had ended. The manifest names ``d100342-dirty`` for the
same reason as above, has sha256 f8c5e206… and lists 26 views. Every
read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - GDS
     - the top holds the partition four times, its 253 cells equal to the
       partition's GDS
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (871 unloaded in the partition, 803 in
       the top); partition setup +0.016 ns and hold +0.092 ns, top +0.215
       and +0.075 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.024 ns of each other at the slow corner and
       0.012 ns at the fast corner; input setup 3.143 against 3.274 ns at
       the typical corner, the other port slacks within 0.020 ns
   * - abstracts
     - 2,899.68 x 2,366.28 um, 363 signal pins, five 30 x 30 um landings a
       rail holding its 18 sign-off points; the partition's abstract gives
       the top's floorplan again
   * - supplies of the power netlists
     - none open (73,998 and 70,270 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.016 ns and hold +0.075 ns

The partition's read-back gives its sign-off's setup (+0.019 ns) and hold
(+0.094 ns) less 0.003 ns and 0.002 ns, and the top's read-back, timed with
the partition's Liberty views, gives its sign-off's +0.216 ns and +0.075 ns
to within 0.001 ns. At the typical corner, which the sign-off times but the
flow does not, the read-back gives 1.389 ns of partition setup against the
sign-off's 2.267 ns, and 1.581 ns against 1.655 ns at the top. The cause of
that gap was not traced. The top's model reads 0.131 ns less input setup slack
than the netlist at the typical corner. The read-back prints both and checks
no tolerance between them, so it passed, and the model is pessimistic there
by that much. Which input path differs was not traced. Flat timing of the
hand-off views gives the run's own figures. What was not read back is as
listed for the final layout of ``1f50ba0`` below.

Fixed spine, ``b341a4c`` and ``bd12ddf``
----------------------------------------

``make handoff handoff-readback`` ran in the clean checkout of the whole run
of ``b341a4c``, on its layouts, after the run had ended, and took 48 s. The
sessions keep the flow's four threads. The manifest names the commit as
``b341a4c-dirty``, because the run's ``--record`` had rewritten
``runs/signoff.csv``, which no view reads. It has sha256 e323bcc3… and lists
26 views. Every read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - GDS
     - the top holds the partition four times, its 378 cells equal to the
       partition's GDS
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (144 unloaded in the partition, 8 in the
       top); partition setup +0.074 ns and hold +0.085 ns, top +0.226 and
       +0.066 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.008 ns of each other at the slow corner; input
       setup 3.288 against 3.466 ns at the typical corner and 3.326 against
       3.359 ns at the fast corner
   * - abstracts
     - 2,752.32 x 2,683.80 um, 363 signal pins, five 30 x 30 um landings a
       rail holding its 18 sign-off points; the partition's abstract gives
       the top's floorplan again
   * - supplies of the power netlists
     - none open (72,433 and 55,369 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.074 ns and hold +0.066 ns

The timing read-backs give the sign-off's slacks of both levels to within
0.001 ns. The top's model reads less input setup slack than the netlist at
the typical and fast corners, by 0.178 ns and 0.033 ns, where the views of
``9449769`` agreed within 0.024 ns. The read-back prints both and checks no
tolerance between them, so it passed, and the model is pessimistic there by
that much. Which input path differs was not traced. What was not read back
is as listed for the final layout of ``1f50ba0`` below.

SP's targets (``make handoff handoff-readback VARIANT=sp``) ran the same way
in the clean checkout of the whole run of ``bd12ddf``, after that run had
ended, and took 52 s. Its manifest names ``bd12ddf-dirty`` for the same
reason, has sha256 3055a51d… and lists 26 views. Every read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - GDS
     - the top holds the partition four times, its 255 cells equal to the
       partition's GDS
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (871 unloaded in the partition, 803 in
       the top); partition setup +0.102 ns and hold +0.103 ns, top +0.259
       and +0.074 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.012 ns of each other at the slow and typical
       corners; input setup 3.271 against 3.304 ns at the fast corner
   * - abstracts
     - 2,899.68 x 2,366.28 um, 363 signal pins, five 30 x 30 um landings a
       rail holding its 18 sign-off points; the partition's abstract gives
       the top's floorplan again
   * - supplies of the power netlists
     - none open (74,133 and 70,151 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.099 ns and hold +0.074 ns

The partition's read-back gives its sign-off's setup (+0.105 ns) less
0.003 ns and the same hold. The top's read-back, timed with the partition's
Liberty views, reads +0.259 ns of setup against +0.289 ns at its sign-off, a
difference that the views of ``9449769`` did not show. Its cause was not
traced. Flat timing of the hand-off views gives the run's own figures.

After the RTL repairs, ``9449769``
----------------------------------

Both designs' targets ran in the clean checkouts of the whole runs of
``9449769``, on their layouts, after the runs had ended. Each manifest names
the commit as ``9449769-dirty``, because the run's ``--record`` had rewritten
``runs/signoff.csv``, which no view reads. 1.0's manifest has sha256
917b0bea…, SP's 4428b005…, each listing 26 views. Every read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - 1.0
     - SP
   * - GDS
     - the top holds the partition four times, its 380 cells equal to the
       partition's GDS
     - the same, 254 cells
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated; partition setup +0.237 ns and hold
       +0.103 ns, top +0.148 and +0.074 ns
     - every loaded driver annotated; partition +0.183 and +0.076 ns, top
       +0.315 and +0.064 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.024 ns of each other at every corner
     - within 0.012 ns
   * - abstracts
     - 2,807.52 x 2,683.80 um, 363 signal pins, five 30 x 30 um landings a
       rail holding its 18 sign-off points; the partition's abstract gives
       the top's floorplan again
     - 2,899.68 x 2,366.28 um, otherwise the same
   * - supplies of the power netlists
     - none open (70,503 and 68,093 instances)
     - none open (72,528 and 68,751 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.148 ns and hold +0.074 ns
     - pass in 6 sessions, setup +0.183 ns and hold +0.064 ns

Single-port derivative, ``88f3ce1``
-----------------------------------

Foremast-PRACH-SP's symbol buffers are single-port 256x32 SRAMs where the
requirements name two-port ones, its one deviation from the requirements.
``make handoff VARIANT=sp`` and ``make handoff-readback VARIANT=sp`` ran in the
clean checkout of the whole run of ``88f3ce1``, on its layouts, after that run
had ended. They wrote the 26 views of both SP levels and the manifest
(sha256 28c55493…) into ``build/handoff_sp``. The manifest names the commit as
``88f3ce1-dirty``, because the run's ``--record`` had rewritten
``runs/signoff.csv`` and the checkout carried the fix of the flat timing
check (``bc795f7``), which no view reads. The top's GDS holds the
partition's layout four times, with its 253 cells equal to those of the
partition's GDS. Every read-back passed:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (16 unloaded in the partition, 8 in the
       top); partition setup +0.105 ns and hold +0.078 ns, top setup
       +0.368 ns and hold +0.072 ns
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.043 ns of each other at every corner
   * - abstracts
     - ``prach_top`` 2,848.32 x 2,313.36 um, 363 signal pins; five 30 x 30 um
       landings a rail holding the 18 sign-off points of each; the
       partition's abstract gives the top's floorplan again
   * - supplies of the power netlists
     - no open supply pin at either level (69,604 and 56,441 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.105 ns and hold +0.039 ns

The read-back's partition hold (+0.078 ns) is 0.001 ns under the sign-off's.
What was not read back is as for 1.0 below.

Final layout, ``1f50ba0``
-------------------------

Both targets ran in the clean checkout of the whole run of ``1f50ba0``, on its
layouts, after that run had ended. ``make handoff`` wrote the 26 views and the
manifest (sha256 ac9559b6…) in 21 s. The manifest names the commit as
``1f50ba0-dirty``, because the run's ``--record`` had rewritten
``runs/signoff.csv`` in the checkout, a file that no view reads. Both GDS
views were read by ``scripts/check_gds.py`` as they were copied: the top's
holds the partition's layout four times, and its 375 cells equal those of
the partition's GDS. ``make handoff-readback`` passed in 37 s:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (144 unloaded in the partition, 8 in the
       top); partition setup +0.098 ns and hold +0.108 ns, top setup
       +0.116 ns and hold +0.072 ns, the top timed with the partition's
       Liberty views
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.019 ns of each other at every corner
   * - abstracts
     - ``prach_top`` 2,753.28 x 2,683.80 um, 363 signal pins; five 30 x 30 um
       landings a rail holding the 18 sign-off points of each; the
       partition's abstract gives the top's floorplan again
   * - supplies of the power netlists
     - no open supply pin at either level (70,420 and 56,797 instances)
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.085 ns and hold +0.017 ns

The top timed against the partition's Liberty views reads +0.116 ns of setup
and +0.072 ns of hold, the figures of its sign-off. Flat timing of both
netlists reads +0.085 ns and +0.017 ns. Both of its worst paths are port
paths (``smp0_ready`` out, ``scan_in[16]`` in), whose budgets flat timing
counts from the mean ``clk`` arrival of every sink, the partitions' included
(2.167 ns slow and 0.963 ns fast, against the top's own 2.511 ns and
1.116 ns), so they are not the same paths as the top's worst. The worst path
inside a partition reads +0.098 ns flat, as the partition's read-back does.
The partition's read-back reads 0.002 ns less setup than its sign-off. The
views were built once on this layout; a run of ``6ccf27f`` before it gave the
same final DEF of each level, but its views were not built.

Not read back on this layout:

- The GDS views are byte-identical to the files that the whole run's sign-off
  checked for DRC and LVS, and were not checked again as views.
- No chip router routed to the top's abstract, and no chip grid was dropped on
  its landings.
- The typical corner was timed in ``func`` only.
- The partition's Liberty views were read in every top session and in the
  floorplan step, but not compared with the partition's netlist in a wrapper.
- The SDCs were read by the timer only.
- No simulation read the hand-off netlists. The gate-level benches read each
  level's final netlist, which is byte-identical to the hand-off ``.v``.

Final layout, ``456b3ed``
-------------------------

Both targets ran in the clean checkout of the whole run of ``456b3ed``, on its
layouts, while its sign-off ran. ``make handoff`` wrote the 26 views and the
manifest (sha256 cd8d79c5…) in 66 s. The first read-back stopped at once:

.. code-block:: text

   Found 144 unannotated drivers.
   Error: handoff_readback.tcl, 33 parasitics: 144 drivers without parasitics from prach_part_slow.spef

The drivers are the partition's unread ``cfg_data[63:48]`` inputs and the
symbol buffers' port A read data, which nothing loads. OpenROAD's extraction,
which the flow has used since ``e600dab`` (``timing_correlation.rst``), writes
no net for them, where the router's extraction had written empty ones. The
read-back now counts only loaded drivers without parasitics, and still stops
on a copy of the partition's slow SPEF with one loaded net removed:

.. code-block:: text

   Error: handoff_readback.tcl, 58 parasitics: 1 loaded drivers without parasitics from
     prach_part_slow.spef, first u_correlator.u_control.last_beam\[0\]$_DFFE_PP1P_/Q

With the read-back of ``d5ef29b`` on the views of ``456b3ed``,
``make handoff-readback`` passed in 79 s:

.. list-table::
   :header-rows: 1

   * - read-back
     - result
   * - each level's netlist, SPEF and SDC, every mode and corner
     - every loaded driver annotated (144 unloaded in the partition, 8 in the
       top); partition setup +0.101 ns and hold +0.109 ns, top setup
       +0.292 ns and hold +0.068 ns, the top timed with the partition's
       Liberty views
   * - the top's Liberty model against its netlist, in a chip wrapper
     - port slacks within 0.014 ns of each other at every corner
   * - abstracts
     - ``prach_top`` 2,753.28 x 2,683.80 um, 363 signal pins; five 30 x 30 um
       landings a rail; the partition's abstract gives the top's floorplan again
   * - supplies of the power netlists
     - no open supply pin at either level
   * - flat timing of the hand-off netlists and SPEF
     - pass in 6 sessions, setup +0.101 ns and hold +0.057 ns

The top timed against the partition's Liberty views reads +0.292 ns of setup
and +0.068 ns of hold. Flat timing of both netlists reads +0.101 ns and
+0.057 ns: its worst setup path lies inside a partition, where the views hide
it, and its worst hold is 0.011 ns below the top's own. The GDS views were read
by ``scripts/check_gds.py`` when ``make handoff`` copied them. The views were
not built a second time to compare checksums on this layout.

Old outline
-----------

Both targets were run at commit ``1704728``. The views were made on the old outline, a partition of
1,368.96 x 1,311.66 um in a die of 3,205.92 x 2,683.80 um, with the RTL of
``4a7ba83``, before the area recovery of ``sizing.rst``. The design is being
laid out again on a smaller outline, so the views and figures here describe the
old layout and must be made again.

The build folder held copies of the routed partition and top. Their timing logs
give the figures of the partition of ``10648de`` and of the top's run 10
(``layout_part.rst``, ``layout_top.rst``), so the views are of layouts older
than the changes of ``grid_part.rst`` and ``top_ties_flat.rst``. Before anything
ran, the copies were marked current with
``make -t timing-part gds-part views-part timing-top gds-top``, after two
checks. The final DEF and netlist of each level have the sha256 that its final
stage printed (b439b975… and 8171c6b9… for the partition, 7e6f2ab5… and
67465b81… for the top). The top's slow SPEF, whose file date was older than the
typical one, is identical to the output of
``scripts/scale_spef.py final_typ.spef --factor 1.11`` run again.

Views
~~~~~

``make handoff`` (``timing-part``, ``timing-top``, ``handoff-views``) wrote the
26 views and ``build/handoff/manifest.txt`` in 60 s from an empty folder. The
manifest's sha256 is 12add042…. Two further runs, from ``0d79d00`` and
``99fcaa6``, gave views with the same sha256, so the sessions are
deterministic. ``make handoff-readback`` took 95 s and passed.
It reads only ``build/handoff``, the kit, the top's synthesized netlist for the
floorplan step and ``signoff/prach_top.toml``.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - read back by
   * - ``prach_part.gds``
     - copy of the partition's final GDS after ``scripts/check_gds.py`` (one top
       cell, outline within the LEF's size)
     - KLayout in ``scripts/check_gds.py``
   * - ``prach_top.gds``
     - copy of the top's final GDS after ``scripts/check_gds.py``
     - KLayout in ``scripts/check_gds.py``, against the partition's final GDS
   * - ``prach_part.lef``
     - copy of the partition's abstract (``write_abstract_lef``)
     - the top's floorplan stage, every top timing session, the supply check
   * - ``prach_top.lef``
     - ``flow/handoff_abstract.tcl``, with the VDD and VSS pins replaced, in the
       session only, by the 30 x 30 um tap landings found by query
     - ``flow/handoff_lef_readback.tcl``, ``flow/handoff_model_readback.tcl``
   * - ``prach_part_{slow,typ,fast}.lib``
     - copies of the partition's views (``flow/part_abstract.tcl``, one corner a
       session)
     - every top timing session, the top's floorplan stage
   * - ``prach_top_{slow,typ,fast}.lib``
     - ``flow/handoff_model.tcl``, one corner a session, with the partition's
       model of that corner and the top's SDC without ``set_driving_cell``
     - ``flow/handoff_model_readback.tcl``, in a wrapper, against the top's
       netlist
   * - ``*.v``
     - ``write_verilog`` from the final database (byte-identical to each level's
       final netlist)
     - ``flow/handoff_readback.tcl``, flat timing, ``scripts/block_wrapper.py``
   * - ``*_pg.v``
     - ``write_verilog -include_pwr_gnd`` from the final database
     - ``flow/handoff_supplies.tcl``
   * - ``*_{slow,typ,fast}.spef``
     - copies of each level's extracted parasitics
     - ``flow/handoff_readback.tcl``, flat timing
   * - ``*_{func,shift,mbist}.sdc``
     - ``flow/handoff_sdc.tcl``, the project's SDC read in its mode with all
       three corners and their SPEF loaded, then written out, with
       ``-library`` dropped from each ``set_driving_cell``
     - ``flow/handoff_readback.tcl``

Landings written into ``prach_top.lef``, lower-left corners in um, each
30 x 30 um:

.. list-table::
   :header-rows: 1

   * - rail
     - north, NW
     - north, NE
     - south, SW
     - south, SE
     - centre
   * - VDD
     - 659.56, 2653.80
     - 2516.36, 2653.80
     - 659.56, 0.00
     - 2516.36, 0.00
     - 1567.96, 1326.90
   * - VSS
     - 699.56, 2653.80
     - 2476.36, 2653.80
     - 699.56, 0.00
     - 2476.36, 0.00
     - 1607.96, 1326.90

The edge landings are found from each partition's 30 um TopMetal1 strap at the
die edge beside it, and the centre landings from the spine's 30 um straps
within half the tap pitch of the die centre.

Timing of the netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make readback-timing`` runs ``flow/handoff_readback.tcl`` once for each level,
mode and corner, 14 sessions in all. Each reads the kit, the hand-off netlist,
the SPEF of its corner and the resolved SDC of its mode, and the top also reads
the partition's hand-off LEF and Liberty. A session stops on any object of the
SDC that matches nothing, on any driver without parasitics, or on an
unconstrained endpoint other than the top's 8 unread AHB-Lite inputs. All 14
passed. The flow's figures come from the timing logs of the copied builds.

.. list-table::
   :header-rows: 1

   * - level
     - mode, corner
     - setup, read back
     - setup, flow
     - hold, read back
     - hold, flow
   * - ``prach_part``
     - ``func``, slow
     - 0.169
     - 0.169
     - 0.316
     - 0.301
   * - ``prach_part``
     - ``func``, typical
     - 1.931
     - not run
     - 0.181
     - not run
   * - ``prach_part``
     - ``func``, fast
     - 2.486
     - 2.486
     - 0.103
     - 0.104
   * - ``prach_part``
     - ``shift``, slow
     - 15.294
     - 15.294
     - 0.316
     - 0.302
   * - ``prach_part``
     - ``shift``, fast
     - 18.682
     - 18.682
     - 0.103
     - 0.104
   * - ``prach_top``
     - ``func``, slow
     - 0.028
     - 0.028
     - 0.240
     - 0.240
   * - ``prach_top``
     - ``func``, typical
     - 1.260
     - not run
     - 0.134
     - not run
   * - ``prach_top``
     - ``func``, fast
     - 1.857
     - 1.858
     - 0.072
     - 0.072
   * - ``prach_top``
     - ``shift``, slow
     - 6.466
     - 6.466
     - 0.240
     - 0.240
   * - ``prach_top``
     - ``shift``, fast
     - 6.773
     - 6.773
     - 0.072
     - 0.072

All figures are in ns, and ``mbist`` reads as ``func`` at both levels, since
the project's SDC sets the same periods and case analysis in both modes. The
partition's hold differs at the slow corner on the port path from
``cand_valid``, which reads 0.301 ns in the flow and 0.325 ns with the hand-off
SDC. The register-to-register worst path (0.316 ns) is the same in both. The
port budgets count from a reference pin that the flow picks in a session of one
corner and the hand-off SDC picks with all three corners loaded
(``u_symbol_writer.ring_rd_data[65]`` in place of a ``gen_lane[2]`` register).
Both pins are clocked at 1.740 ns, but their reconvergence credit against the
launch clock differs (0.073 against 0.049 ns).

``make readback-flat`` runs ``make flat-timing`` on the hand-off netlists and
SPEF of both levels. It ended in ``FLAT TIMING PASS`` in 6 sessions, with the
negative slack below listed in ``signoff/pending`` at the time.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - top with the partition's model, setup / hold
     - flat, setup / hold
     - flat boundary, setup / hold
   * - ``func``, slow
     - 0.028 / 0.240
     - -0.041 / 0.240
     - 0.283 / 0.861
   * - ``func``, fast
     - 1.857 / 0.072
     - 1.750 / 0.072
     - 2.492 / 0.283
   * - ``shift``, slow
     - 6.466 / 0.240
     - 6.466 / 0.240
     - 13.201 / 0.861
   * - ``shift``, fast
     - 6.773 / 0.072
     - 6.773 / 0.072
     - 19.125 / 0.283

Hold agrees exactly. The setup gap is the flat miss on ``rpt_data[19]`` to
``[21]``, whose budgets count from the mean arrival of every sink, the
partitions' included, and whose -0.041 ns equals the flat figure of
``fa43299``. ``top_ties_flat.rst`` records its repair.

The top's timing model
~~~~~~~~~~~~~~~~~~~~~~

``make readback-models`` times a wrapper ``chip`` around one ``prach_top``,
written by ``scripts/block_wrapper.py`` from the hand-off netlist's ports, with
the tech LEF, the hand-off ``prach_top.lef`` and ``prach_top_CORNER.lib``. It
also times the top's hand-off netlist with the partition's model and the top's
SPEF. Both use ``prach_top_func.sdc`` with its reference pins removed, so the
budgets count from the clock ports and the figures are not sign-off figures,
but the model and the netlist must agree.

.. list-table::
   :header-rows: 1

   * - corner
     - view
     - setup from inputs
     - setup to outputs
     - hold from inputs
     - hold to outputs
   * - slow
     - model
     - 2.770
     - -2.540
     - -2.055
     - 0.878
   * - slow
     - netlist
     - 2.769
     - -2.532
     - -2.060
     - 0.875
   * - typical
     - model
     - 3.513
     - -0.453
     - -1.299
     - 0.526
   * - typical
     - netlist
     - 3.513
     - -0.451
     - -1.313
     - 0.525
   * - fast
     - model
     - 3.451
     - 0.737
     - -0.870
     - 0.330
   * - fast
     - netlist
     - 3.473
     - 0.738
     - -0.889
     - 0.329

All figures are in ns. The largest gap is 22 ps, setup from the inputs at the
fast corner, and on hold from the inputs the model is up to 19 ps optimistic.
The model sessions warn that ``write_timing_model`` leaves out path exceptions
given with ``-through`` or ``-to``. The top's crossing exceptions run from
clock to clock, so no port arc should depend on them, and the table shows none
that does.

Abstracts, supplies and GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make readback-abstracts`` places the top's abstract in a scratch floorplan
(``flow/handoff_lef_readback.tcl``) with only the tech LEF, the cell LEF for the
site and ``prach_top.lef``, links the wrapper, makes a die with a 75.6 um
margin, places the abstract as a firm block and connects the supplies. Each
landing of the placed block is then held against the ``[power]`` source points
of ``signoff/prach_top.toml``. Every point lies on a landing of its rail, and
every landing holds points.

::

   abstract: prach_top 3205.92 x 2683.80 um, 363 signal pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   supply: VDD has 5 landings of {30.00 x 30.00} um holding 18 source points
   supply: VSS has 5 landings of {30.00 x 30.00} um holding 18 source points

The same target runs the top's own floorplan stage (``flow/top_floorplan.tcl``)
with the partition's hand-off LEF and slow Liberty. Its ``die``, ``pins:`` and
``u_part`` lines are identical to those of the top's floorplan log: a die of
3,205.92 x 2,683.80 um, the four partitions at the same places and
orientations, and 148, 66, 102 and 47 pins on the west, east, north and south
edges.

``make readback-supplies`` links each ``*_pg.v`` with the LEF of the cells and
SRAMs, and the partition's hand-off LEF for the top, and requires every power
pin on VDD and every ground pin on VSS. The extra VDD pins are the SRAMs' array
supplies, and the instance counts equal those of the netlists without supplies,
fill cells included.

::

   supplies: prach_part, 89876 instances, 89882 VDD and 89876 VSS pins, none open
   supplies: prach_top, 64059 instances, 64063 VDD and 64059 VSS pins, none open

``scripts/check_gds.py`` reads both GDS files with KLayout during
``make handoff``:

::

   prach_part: 1368.96 x 1311.66 um within 1368.96 x 1311.66 um
   prach_top: 3205.92 x 2683.80 um within 3205.92 x 2683.8 um
   prach_part: placed 4 times, 367 cells equal to build/prach_part/final.gds

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once by hand on a bad copy of its input, and none of
these copies is kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - ``scripts/check_gds.py``
     - ``--count 3``
     - ``prach_top places prach_part 4 times, not 3``
   * - ``scripts/check_gds.py``
     - top GDS with one layer of the ``prach_part`` cell cleared
     - ``cell prach_part differs between … and build/prach_part/final.gds``
   * - ``flow/handoff_abstract.tcl``
     - settings with a tap width of 20 um
     - ``found 0 tap landings of VDD, where the chip has five``
   * - ``scripts/handoff_manifest.py``
     - one view removed, an extra file, an empty view
     - ``1 views missing…``, ``1 files of no known use…``, ``… is empty``
   * - ``flow/handoff_supplies.tcl``
     - one ``.VDD(VDD)`` of the partition's supply netlist changed to
       ``.VDD(VSS)``
     - ``1 supply pins of prach_part_pg.v are open or on the wrong net``
   * - ``flow/handoff_lef_readback.tcl``
     - the partition's sign-off configuration as the source of points
     - ``source point VDD (653.23 1285.41) lies on no landing``
   * - ``flow/handoff_readback.tcl``, SDC
     - one reference pin renamed in the top's ``func`` SDC
     - ``set_input_delay: -reference_pin names nothing``, and the session stops
   * - ``flow/handoff_readback.tcl``, SPEF
     - the partition's slow SPEF without its first ``*D_NET``
     - ``1 drivers without parasitics from prach_part_slow.spef``

The SPEF case first stopped at the check for unconstrained endpoints, which
also reports missing parasitics, so the annotation check was moved ahead of it
and now names the SPEF. It also fails when the report prints no count.

What was not read or not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Neither GDS had DRC or LVS, and no sign-off was run on the views.
- No chip router routed to the top's abstract, and no chip-level TopMetal2 grid
  was dropped on its landings. Only its geometry was read and held to the
  source points.
- The typical corner was timed in ``func`` only. The ``shift`` and ``mbist``
  SDCs were read at the slow and fast corners.
- The partition's Liberty views were copied, not written again. They were read
  in every top session and in the floorplan step, but no wrapper compared them
  with the partition's own netlist, as was done for the top.
- The SDCs were read by the timer only, not by synthesis or by sign-off.
- No simulation read the hand-off netlists. The gate-level benches read each
  level's final netlist, which is byte-identical to the hand-off ``.v``.
- The views came from copied builds marked current with ``make -t``, and rest
  on the checksum and SPEF checks above, not on a run of the flow at
  ``1704728``.
- The top's model is up to 19 ps optimistic on hold from its inputs, and it
  leaves out exceptions given with ``-through`` or ``-to``.
- The supply pins of the top's abstract are found from the 30 um tap straps
  (``tap_width``) and the tap pitch, and ``flow/handoff_abstract.tcl`` stops
  unless it finds five landings of each rail. A new outline with another
  arrangement of taps needs that script changed, not only run again.

Release 1.2
-----------

The views of release 1.2 were built with ``make VARIANT=sp handoff`` and read
back with ``make VARIANT=sp handoff-readback`` in the working tree at
``cdfd800`` (its manifest says ``cdfd800-dirty``, since run records stood
uncommitted there), on layouts whose final DEFs and GDS are those of the
whole run of ``cdfd800`` byte for byte. The two GDS views carry the
release's digests (``eco/base_sp.sha256``). The first readback stopped on
the top's supply pins, because the SP top's taps had moved into
``signoff/prach_top_sp_common.toml``. The readback now reads them there
(``f38b904``), and its second run passed:

.. code-block:: text

   readback: prach_part func slow setup 0.183 ns hold 0.299 ns, every loaded driver annotated
   readback: prach_part func fast setup 2.646 ns hold 0.093 ns, every loaded driver annotated
   readback: prach_top func slow setup 0.369 ns hold 0.243 ns, every loaded driver annotated
   readback: prach_top func fast setup 2.038 ns hold 0.073 ns, every loaded driver annotated
   abstract: prach_top 2848.32 x 2313.36 um, 363 signal pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   supply: VDD has 5 landings of {30.00 x 30.00} um holding 18 source points
   supply: VSS has 5 landings of {30.00 x 30.00} um holding 18 source points
   FLAT TIMING PASS: 6 sessions

The manifest's own digest is ``219d2049442d7a5a``. What was not read or not
run is as listed for 1.0 above.
