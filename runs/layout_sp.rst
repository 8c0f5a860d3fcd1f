Layout of the single-port derivative
====================================

Foremast-PRACH-SP's symbol buffers are single-port 256x32 SRAMs where the
requirements name two-port ones, its one deviation from the requirements.
The single-port derivative (``make ... VARIANT=sp``) keeps 1.0's flow and
settings and changes only the partition's outline, its SRAM rows and the
top's beam table (``flow/sp/part_settings.tcl``, ``flow/sp/top_settings.tcl``).
Its partition synthesizes to 32,374 cells (1.0: 31,167), of which 4,966 are
registers (1.0: 4,746), and 578,906 um2 of cells with each register counted as
its scan twin (1.0: 556,750). The extra 22,156 um2 are the shared write
buffer, its per-ring counts and the per-beam descriptor data. The top's
synthesized netlist is byte-identical to 1.0's, since it holds the
partitions as black boxes.

Each trial below ran the whole layout flow of a level from synthesis through
detailed routing and the timing sessions, on eight threads for the partition
and four for the top, in the integration tree at ``7591c3d`` with the SP RTL
of ``2bcef19``.

Partition
---------

The four single-port rings (416.64 x 118.78 um) stand two abreast, two halos
apart, in one back-to-back pair of rows under the 90.72 um north band, and the
profile pair follows below the 170.10 um inner band, as in 1.0. Four rows
instead of six make the partition 1,126.44 um high (298 rows), and the width
follows from the specified start utilization.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - start utilization
     - global route after placement
     - result
   * - 1,176.00 x 1,126.44
     - 63.0%
     - 1,941 edges over their adjusted capacity by 2,713 tracks, all with
       free tracks (1.0 at 60.2%: 2,157 edges, 7,486 tracks); setup -0.452 ns
       estimated
     - routed with no violation; setup +0.119 ns, hold +0.099 ns after the ECO
       stage

The placer puts the units around the SRAMs as the plan has them
(``doc/prach_part_sp.png``, units by colour): the symbol writer and the
derotator fill the north band and the corner east of the rings, the lanes
fill the inner band between the rings and the profile pair and the field
south of it, and the search engines and the parameter bank stand east of
the profile pair, toward the pins in the south-east corner.

The estimate after placement misses by 0.452 ns on the path from the write
buffer's head pointer through the entry multiplexer to a ring's ``A_DIN``,
whose last gate drove 0.295 pF over the ring block. The repair after global
routing buffered it (-0.100 ns), and the extracted routes closed with the ECO
stage. The floorplan check passed every item at the first trial::

   pass  start utilization: 63.0% from 0.579 mm2 of synthesized cells with scan registers
   pass  srams: 6 SRAMs in 4 rows from the west edge, back to back in pairs, 94.5 um below the north edge

Top
---

The top's floorplan script derives the die from the partition's abstract:
the spine at 56% over the shorter rows is 456.00 um wide, and the die is
2,848.32 x 2,313.36 um (6.589 mm2, 1.231:1) with a 39.48 um channel.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - 1.0's top settings
     - routed with no violation, setup +0.276 ns, hold +0.071 ns; the
       floorplan check missed ``srams``: the beam table, hung 150 um below
       the north edge, reached 192 um from the channel, inside the 240 um band
       of partition pins
   * - 2
     - beam table 110 um below the north edge (``entry_zone``)
     - routed with no violation, setup +0.180 ns, hold +0.072 ns; floorplan
       check passed every item

The beam table's limit follows from the band: its 784.48 um must end at
least 240 um above the die centre (1,156.68 um), so it may start at most
121.7 um below the north edge's 10.5 um margin.

The outline was frozen after these trials. The sign-off figures of the frozen
layouts come from the whole run recorded in ``runs/signoff_sp.rst``.

Clean runs and the partition's ECO
----------------------------------

The first whole run from a clean checkout (``7615238``) synthesized the same
partition netlist and placed it identically to the trial (the same
``place.odb``), but its clock tree came out differently: 1,464 buffers and a
skew of 218.7 ps, against 1,456 and 188.7 ps in the trial. Three later runs
of that stage on the same placed database, under different loads, all gave
the clean run's tree, so the trial's tree is the one that was not repeated.
Its cause was found later: the trial's stages ran with the views'
``SDC_VIEWS=1``, which make had handed down to them (``determinism.rst``). From that tree the ECO stage ended at -0.013 ns at the
slow corner, on the memory test's compare path::

   u_symbol_writer.ring_rd_data[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.145 pF  0.865 ns
   _54868_/Y (sg13g2_nor2_2)                                         0.199 pF  1.018 ns
   u_mbist.u_march.fail$_DFFE_PP0P_/D                                -0.013   slack (VIOLATED)

The partition's timing stage stopped the flow, so the partition was not
signed off and the top's ``min_period`` check failed on the partition's timing
view (-0.013 ns at ``u_part0/clk``). The ECO stage then gained further rounds
that repair on the extracted wires while setup or an electrical limit still
misses (``12f0bbd``). On the same routed database the second round met setup
(+0.104 ns) but left ``u_symbol_writer.g_beam[1].u_ring.u_macro/A_ADDR[3]``
0.01 ns over the macro's 0.60 ns slew limit. Its driver is an
``sg13g2_o21ai_1``, of which the kit has no larger size, behind a slow edge
from a ``nand2_1`` at 0.869 ns, so no repair of the short net helps. Each
further round now first buffers such an input pin (``sg13g2_buf_2``,
``88f3ce1``).

.. list-table::
   :header-rows: 1

   * - ECO on the clean run's routed partition
     - setup, slow (ns)
     - hold, fast (ns)
     - pins over a limit
   * - first round (``7615238``)
     - -0.013
     - 
     - 
   * - second round, no buffer (``12f0bbd``)
     - +0.104
     - +0.079
     - 1 (slew, func slow)
   * - second round with the buffer (``88f3ce1``)
     - +0.105
     - +0.079
     - 0 in every mode and corner

1.0's partition ends its first round at +0.098 ns with no pin over a limit,
so the further rounds do not run there, and a rebuild of 1.0 with
``12f0bbd`` gave its final DEF of ``1f50ba0`` again (4598e636…).

What was not run
----------------

No partition outline other than the one at 63% was tried, since it routed
with margin. The trials ran in the integration tree; the layouts that were
signed off come from a clean checkout.
