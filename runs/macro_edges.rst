The kit's rules across the SRAMs' edges
=======================================

The final GDS of ``34b6ccb``, cut along the SRAMs' edges and run through the
kit's main deck (``ihp-sg13g2.drc``) and its extra rules
(``sg13g2_maximal.drc``), broke NW.b (NWell space or notch, 0.62 um) and M2.b
(Metal2 space or notch, 0.21 um) in the partition, where the two SRAMs of
each back-to-back pair were abutted, and so in every copy of the partition
at the top. The sign-off's rule check takes the kit's SRAMs as black boxes
and passed both levels. Every run below was made on the machine named in
``runs/table.rst``.

Cause
-----

The kit's SRAMs draw their NWell up to their north edge and their Metal2 to
within 0.03 um of it (``RM_IHPSG13_2P_256x32_c2_bm_bist``; the 1P 256x64
within 0.025 um). The floorplan stood each pair back to back with the upper
SRAM mirrored, north edge on north edge, so the two wells touched and the
Metal2 of the two stood 0.06 um apart. The partition's three pairs were all
abutted: the symbol buffers at 636.15 and 1,080.19 um, the profile SRAMs at
210.30 um.

The check
---------

``make macro-edges`` (``scripts/macro_edges.py``) cuts a band 8 um wide
along each edge of each macro from the final GDS of each level, lays the
bands side by side in one flat layout, and runs both decks on it in full. A
marker counts if it lies wholly inside its band shrunk by 1 um; markers that
reach a band's margin come from the cut and are counted apart, as are
markers wholly inside a macro, 0.5 um or more from its edge. At the top the
search stops at a partition, so its four SRAMs and the four partitions'
edges are checked there, and the partitions' SRAMs by the partition's run.

.. list-table::
   :header-rows: 1

   * - layout
     - markers (main deck)
     - left out
     - verdict
   * - partition of ``34b6ccb`` (6 SRAMs, 24 bands)
     - M2.b 3,356, NW.b 8, such as NW.b at (286.51, 636.145) um on the
       north edge of a symbol buffer
     - 67,173 at the margins; 16 ``metal1_pin_Offgrid`` inside the 1P 256x64
       SRAMs (a Metal1 pin of the kit's own layout 1 nm off the 5 nm grid)
     - MACRO EDGES FAIL
   * - two 2P 256x32 back to back, 0 um apart (self-test)
     - M2.b 1,034, NW.b 4
     - 19,526 at the margins
     - MACRO EDGES FAIL
   * - the same pair 0.62, 1.0 and 1.8 um apart
     - none
     - 
     - MACRO EDGES PASS

The extra rules gave no marker in any of these runs. The main deck took
about 2 minutes and the extra rules about 5 on a partition's bands, with
four threads; the extra rules run on one core.

The gap
-------

The two SRAMs of a pair now stand apart. Every gap from 0.62 um up passed
the decks; NW.b1 asks 1.8 um of PWell between wells of different nets.
Placed and routed, the partition's timing depends on how the SRAMs meet the
row grid, since the halo cuts the rows around them, and the bands between
the pairs route with little to spare (``runs/layout_part.rst``). Each trial
below is 1.0's partition from the same netlist.

.. list-table::
   :header-rows: 1

   * - gap
     - where it is taken
     - setup after the repair on the global routes
     - setup after the repair stage
     - hold (fast corner)
   * - 0 (``34b6ccb``)
     - 
     - +0.093 ns
     - +0.074 ns
     - +0.085 ns
   * - 2.0 um
     - the whole stack below the first SRAM moves down (2, 4 and 6 um)
     - -0.679 ns
     - -0.438 ns, three rounds
     - 
   * - 3.78 um (one row)
     - the whole stack moves down (3.78 to 11.34 um)
     - -2.310 ns
     - -0.786 ns
     - 
   * - 2.0 um
     - the upper SRAM of each pair moves up, into the band above
     - -0.005 ns
     - not reached: 16 violations after detailed routing
     - 
   * - 2.0 um
     - the lower SRAM of each pair moves down, out of the band below
     - -0.229 ns
     - +0.044 ns
     - +0.106 ns
   * - 3.78 um (one row), kept
     - the lower SRAM of each pair moves down, out of the band below
     - +0.082 ns
     - +0.098 ns
     - +0.101 ns

Where the stack moved, lanes 0 to 3, which spread over the north band and
the band under the first pair in every trial, had their paths around the
first pair's east end detoured by congestion: the worst path of the 2 um
trial ran from a lane's reference register under the pair to the north band
and back, through two 0.35 pF wires. Moving the upper SRAMs shrank the north
band, the most crowded, and its routes failed. The kept form moves only the
lower SRAM of each pair, by one row, so the upper SRAMs and the bands above
them keep their places, and the rows below each lower SRAM stand to it as
they did. The band under each pair is one row lower.
The trials ran at four threads and the kept one again at the flow's eight;
the final DEFs were the same, byte for byte.

The check at the head
---------------------

``make macro-edges`` and ``make macro-edges VARIANT=sp`` on the layouts of
``b7161a4``, built in the working tree (the same final DEFs as the whole
runs' builds):

.. list-table::
   :header-rows: 1

   * - level
     - bands
     - markers counted
     - left out inside a macro
     - verdict
   * - 1.0 partition
     - 24, along 6 SRAMs
     - none
     - 16 ``metal1_pin_Offgrid`` in the 1P 256x64 SRAMs
     - MACRO EDGES PASS
   * - 1.0 top
     - 32, along 4 SRAMs and 4 partitions
     - none
     - 48 ``metal1_pin_Offgrid`` in the 1P SRAMs
     - MACRO EDGES PASS
   * - SP partition
     - 24, along 6 SRAMs
     - none
     - 48 ``metal1_pin_Offgrid`` in the 1P 256x32 SRAMs
     - MACRO EDGES PASS
   * - SP top
     - 32, along 4 SRAMs and 4 partitions
     - none
     - 64 ``metal1_pin_Offgrid``, inside the top's SRAMs and the partitions'
       SRAMs near the partitions' edges
     - MACRO EDGES PASS

Each level's two runs (main deck and extra rules) took about 7 minutes, the
two levels side by side. The self-test, which builds two symbol buffers back
to back from the kit's GDS, failed on them abutted (NW.b, M2.b), passed them
3.78 um apart, and failed on a pattern that matched no macro, in 4 minutes.

Whole runs
----------

1.0, ``90e5c39`` (``scripts/signoff_at.sh 90e5c39 FOLDER signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10``, 55 minutes, CI running beside it):
SIGNOFF PASS at ``prach_part`` and SIGNOFF OPEN at ``prach_top``, the die
area alone open as before. Partition setup +0.098 ns and hold +0.101 ns, top
+0.107 ns and +0.066 ns; flat timing +0.098 ns and +0.066 ns; clock skew
0.683 ns with an SRAM 0.122 ns early at the slow corner; power 50.24 mW a
partition and 249.58 mW the block. The macro-edge check passed at both
levels with the markers above. The partition alone with its rails tied read
5.49 mV on ``VDD`` against the sign-off's 5.92 mV, within 0.5 mV. The
sign-off's rule check again took the kit's SRAMs as black boxes ("black
boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)").

SP, ``90e5c39`` (the same script with ``VARIANT=sp``, 60 minutes, CI running
beside it): SIGNOFF PASS at ``prach_part_sp`` and at ``prach_top_sp``.
Partition setup +0.137 ns and hold +0.089 ns, top +0.272 ns and +0.071 ns;
flat timing +0.064 ns and +0.071 ns; the macro-edge check and the spare-cell
check passed. ``make clock-report`` failed at the slow corner: the flat
``clk`` skew was 0.914 ns against 0.8 ns, from a profile SRAM of
``u_part3`` (2.179 ns) to
``u_part2/u_correlator.u_lanes.gen_lane[14].u_lane.chain_q[7]`` (3.094
ns), whose clock passes a lane group's clock gate and six buffer levels
below it. After the tree the partition's registers spread 1.554 to 1.726
ns; on the routed layout, 1.689 to 2.266 ns. The typical and fast corners
passed (0.661 and 0.486 ns). SP's layout of ``d100342`` had 0.595 ns. The
cause and its mend are recorded in ``runs/clock_detours.rst``.

The kit's extra rules on a whole partition
------------------------------------------

``sg13g2_maximal.drc`` on the whole final GDS of 1.0's partition of
``b7161a4`` (the same final DEF as the whole run of ``90e5c39``), on one
core, took 73 minutes and gave 6 markers, all M2.c1 (Metal2 endcap
enclosure of Via1) inside the kit's cell ``RM_IHPSG13_2P_ROWDEC6`` of the
two-port SRAMs: the kit's own layout, none in the project's shapes. It was
run once by hand, not by a make target; the top and SP were not run.
