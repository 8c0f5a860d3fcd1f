Clock nets routed round the SRAM stacks
=======================================

SP's whole run of ``90e5c39`` read a flat ``clk`` skew of 0.914 ns at the
slow corner against the specification's 0.8 ns (``runs/macro_edges.rst``).
Its layout of ``d100342``, before the SRAM pairs were parted, had 0.595 ns.
Every run below was made on the machine named in ``runs/table.rst``, at the
flow's eight threads.

Cause
-----

The latest register of that run, ``u_part2/...gen_lane[14].u_lane.chain_q[7]``,
takes its clock from the lane group's gate ``_00298_``, which stands in the
band between the profile pair and the symbol buffers' stack (x 1 to 844 um,
y 817 to 1,058 um). On the partition's routed layout, at the slow corner,
its path ran:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - span of its pins (um)
     - routed (um)
     - arrival at the driver after the tree, routed (ns)
   * - ``clknet_0__00298_``, from the gate's first buffer at (590, 711)
     - 4
     - 949
     - 2,354
     - 0.959, 1.012
   * - levels 2 to 4, above the stack
     - 1 each
     - 78 to 387
     - 77 to 513
     - 1.162 to 1.407, 1.382 to 1.678
   * - ``clknet_5_7__f__00298_``, from (147, 1,077) above the stack
     - 4
     - 465
     - 2,323
     - 1.541, 1.835
   * - leaf at (170, 794), beneath the stack, to the register
     - 1
     - 7
     - 5
     - 1.725, 2.266

Over an SRAM the router has Metal5 alone, which runs across, so an upright
run between the two sides of the stack goes round it. The level-5 net went
east along the top edge to x = 850 um, down the stack's east side, west
over the upper SRAM on Metal5, through the row between the pair, and down
the 1 um strip between the stack and the core's left edge. The tree builder
takes straight wires, balanced the branch for them, and the register
arrived 0.54 ns after its estimate; the partition's registers spread 1.554
to 1.726 ns after the tree and 1.689 to 2.266 ns routed. The branch crosses
the stack twice, up at level 1 and down again at level 5, though the
register stands on the gate's side.

Counted on the tree of that run (a load counts when no upright run between
its driver's x and its own is clear of SRAMs, gaps under 20 um and the strip
at the core's edge counting as blocked, and the way round is over 50 um),
SP's partition had 17 such loads: five at levels 4 to 7 of the ``clk`` tree
(521 to 1,328 um round), the one at level 5 of ``_00298_`` (1,347 um), one
at level 2 of ``_00299_`` (872 um), one at level 2 of ``clk`` (108 um) and
nine on the first nets of six lane groups' gated branches (78 to 782 um),
whose registers stand on both sides of a stack. 1.0's partition
had five, all on the first nets of three gated branches (143 to 395 um).
The worst routed clock net of 1.0's partition (``90e5c39``) is 615 um longer
than the span of its pins, SP's 1,858 um. The parted pairs moved the
placement and the tree's clusters; the same kind of crossing stands in both
designs.

Mend
----

After the tree (``flow/part_cts.tcl``), ``rehang_detoured_clock_loads``
moves each such load to the nearest net of the same branch and depth that
reaches it straight and has room (8 loads), so the number of buffers on
every path stays; a driver left without a load would be removed. Loads with
no such net are counted in the stage's log. The global route stage now also
reports the clock arrivals on its routes.

.. list-table::
   :header-rows: 1

   * - SP's partition, then SP's flat layout
     - loads moved, left
     - registers after the tree, slow (ns)
     - on the global routes
     - routed, slow and fast
     - flat skew, slow, typical, fast
   * - ``90e5c39``
     - 
     - 1.554 to 1.726 (0.172)
     - 
     - 1.689 to 2.266 (0.577); 
     - 0.914, 0.661, 0.486
   * - clear gaps of any width count
     - 5, 9 (2,053 um)
     - 1.460 to 1.748 (0.288)
     - 1.677 to 2.152 (0.475)
     - 1.574 to 2.005 (0.431); 0.677 to 0.924 (0.247)
     - 0.687, 0.487, 0.353
   * - gaps under 20 um count as blocked, kept
     - 6, 11 (4,098 um)
     - 1.460 to 1.748 (0.288)
     - 1.715 to 2.091 (0.376)
     - 1.651 to 1.999 (0.348); 0.732 to 0.901 (0.168)
     - 0.652, 0.450, 0.334

The first form took the 10 um gap between the ring stack's two columns as a
way through; the routes of the branch that was then latest
(``_00299_``, level 2, from (404, 686) to (207, 1,068), 670 um between its
pins and 1,997 um routed) went round the stack's east side instead, since
the signals that cross between the columns fill that gap. The kept form
counts any gap under 20 um, and the 1 um strip at the core's edge, as
blocked.

The loads left are nine on the first nets of six gated branches
(``_00298_``, ``_00300_`` to ``_00304_``), one on the level-2 net of
``_00299_``, which has no net of its depth with room on the load's side,
and one on a ``clk`` net at level 2 reached 108 um round. Their gates are instances of the RTL, one for
each lane group, whose registers stand above the ring stack, between the
stacks and below the profile pair. In the kept run the latest register,
``u_part0/...gen_lane[14].u_lane.reference[4]``, ends the branch of
``_00300_``, whose first net has a load 444 um round the profile pair.

1.0 with the kept form: no load moves (5 left, the first nets of three gated
branches), and both levels' final DEF and GDS are byte for byte those of the
whole run of ``90e5c39``, so 1.0's layout, sign-off and figures stand.

The top's placed tree has no such load (its sinks stand in the spine and
on the partitions' clock pins, which face it).

Whole run
---------

SP, ``1eae8be`` (``scripts/signoff_at.sh 1eae8be FOLDER signoff VARIANT=sp
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10``, 57 minutes, CI running beside
it): SIGNOFF PASS at ``prach_part_sp`` and at ``prach_top_sp``, and every
project check passed. Both levels' final DEFs are those of the kept trial
above, byte for byte:

.. code-block:: text

   clock clk at slow_1p08V_125C: 25875 sinks, insertion 2.835 ns (limit 5.1), skew 0.652 ns (limit 0.8), SRAM early by 0.159 ns (limit 0.3)
   clock clk at typ_1p20V_25C: 25875 sinks, insertion 1.859 ns (limit 5.1), skew 0.450 ns (limit 0.8), SRAM early by 0.102 ns (limit 0.3)
   clock clk at fast_1p32V_m40C: 25875 sinks, insertion 1.297 ns (limit 5.1), skew 0.334 ns (limit 0.8), SRAM early by 0.071 ns (limit 0.3)
   CLOCK PASS: 3 corners
   latest 2.834697 at u_part0/u_correlator.u_lanes.gen_lane[14].u_lane.reference[4]$_DFF_P_/CLK
   earliest 2.182708 at u_part2/u_correlator.u_profile.gen_slot[1].u_sram.u_macro/A_CLK

Partition setup +0.126 ns and hold +0.090 ns, top +0.269 ns and +0.068 ns;
flat timing +0.124 ns and +0.068 ns; power 51.95 mW a partition and
258.24 mW the block; drop 0.422% and 0.546% in the partition, 0.445% and
0.376% at the top; current density 45.8% and 47.5% of the LEF limit; the
macro-edge check passed at both levels (48 and 64 ``metal1_pin_Offgrid``
markers left out inside the kit's SRAMs) and the spare-cell check with 57
clusters at 145.5 um and 53 at 141.4 um. The sign-off's rule check again
took the kit's SRAMs as black boxes. 1.0 was not run again, since its
layouts did not change.
