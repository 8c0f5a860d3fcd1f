Spine after the occasion handling
=================================

The occasion handling added about 72,000 um2 to the top's cells, and the
floorplan, which sized the spine at 56%, widened it from 392.64 to 446.88 um.
The die of the whole run of ``9449769`` was therefore 2,807.52 x 2,683.80 um
(7.535 mm2), where the outline of ``runs/layout_outline.rst`` was 7.389 mm2.
The trials below bring the spine back to 391.68 um and the die to 2,752.32 x
2,683.80 um (7.387 mm2). Every trial started from the partition and the top's
netlist of that whole run, changed only the top's floorplan, grid and
placement settings, and ran the top's stages through detailed routing on four
threads, two trials side by side.

Where the top's area goes
-------------------------

The top is synthesized flat, so only its registers keep their unit's name.
Registers take 298,280 of the 529,255 um2 of placed cells at ``9449769``,
counted as their scan twins. Of the rest, 52,000 um2 are the AND-OR cells of
the multiplexers, such as the resolver's report select over 32 entries, and
37,000 um2 are buffers that the placement stage adds at the ports, in the scan
enable tree and in repair.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - area with scan (um2)
   * - resolver
     - 1,871
     - 118,896
   * - candidate store
     - 1,247
     - 79,246
   * - beam table
     - 363
     - 23,063
   * - schedule
     - 361
     - 22,949
   * - sample ingress
     - 296
     - 18,797
   * - report queue
     - 156
     - 9,941
   * - host crossing, AHB-Lite slave, core registers
     - 207
     - 13,147
   * - TAP, IEEE 1687 network, memory test
     - 192
     - 10,910
   * - synchronizers and the rest
     - 21
     - 1,334

Synthesis settings move little of this. The figures below are the top's
synthesized area with its SRAMs (285,369 um2), from the same script with one
setting changed at a time.

.. list-table::
   :header-rows: 1

   * - synthesis setting
     - cells
     - registers
     - area (um2)
   * - as released: registers kept by name, with their duplicates and polarity
     - 26,482
     - 4,714
     - 718,335
   * - duplicates free to merge
     - 26,535
     - 4,713
     - 718,795
   * - registers free to merge, drop and invert
     - 26,229
     - 4,709
     - 714,794
   * - mapping aimed at area, registers kept
     - 26,482
     - 4,714
     - 718,335
   * - higher mapping effort, registers kept
     - 25,838
     - 4,714
     - 713,593
   * - higher effort aimed at area, registers kept
     - 25,907
     - 4,714
     - 713,985
   * - higher effort aimed at area, registers free
     - 25,637
     - 4,709
     - 711,031

The best of them saves 7,300 um2 (1.0%). The kept-register setting costs only
five registers. Trial 7 took the higher effort aimed at area with registers
kept (4,061 um2 less after the floorplan's buffer removal) and narrowed the
spine by 1.92 um, while placement repair alone varied the placed area by
17,000 um2 between trials of one netlist on one spine (trials 2, 4, 8, 9 and
10). The synthesis script is unchanged.

Keep-out of the SRAMs
---------------------

The floorplan counted each SRAM's 5 um halo on all four sides. Each SRAM
stands against a spine edge, so its halo on that side lies in the gap beside
the partition, which has no rows. The halo on the gap side is no longer counted
(``gap_side_halo``), which takes 14,010 um2 off the keep-out and 5.3 um off the
spine.

Utilization and routing
-----------------------

The spine was sized at 56% because a spine of 355.68 um at 64% once left the
router over 7,000 violations. That spine was 36 um narrower than today's, held
407,282 um2 of cells, and was routed with the grid and the route stage of that
time. On today's layout every spine from 64% to 68% routed with no violation.

At placement the global router finds about 6,100 tracks of excess in the centre
channel, from the 148 sample wires, in each report that was broken down by
place (``9449769`` and trials 1 and 2). The excess that grows with utilization
lies in the spine's middle band (y 1,200 to 1,800 um) and between the candidate
memories, where it is north-south demand from the resolver's entries into the
report select, the report data toward the report queue and the ingress
registers' lines to the partitions. Every gcell edge kept free tracks, and the
detailed router's first pass left 6,100 to 7,700 violations that its later
passes cleared.

The spine is now fixed at 391.68 um, where the cells of ``9449769`` start at
66.0%, so that the die and the taps stay where they are while the top's RTL
changes. The floorplan stops if the cells would start beyond 67%, about 7,400
um2 more than today. One of the two trials at 68% missed setup by 0.029 ns on
the resolver's loop:

::

   Startpoint: u_detect.u_resolver.cand_word[44]$_DFF_P_
   Endpoint: u_detect.u_resolver.entry_timing[220]$_DFFE_PP_
                                       -0.029   slack (VIOLATED)

Repair adds 11% to 18% to the synthesized cells, so a spine that starts at 66%
is 73% to 75% full once placed, over the placer's 72%, and the floorplan check
failed its utilization item on trials 1 to 3. The placer now aims at 80%,
which the check also holds the placed spine to.

Grid
----

At 391.68 um the spine had room for three TopMetal1 strap pairs on each side of
the tap pair, against four at 446.88 um, since the fourth missed the tap pair's
spacing by 1.16 um. Those next to the edges stand over the SRAMs, so the logic
between the candidate memories and between the beam table and the report queue
drew only from the tap pair, and the flow's drop estimate doubled to 0.53% and
0.62%, worst at the south end between the candidate memories (trial 2). With
the outermost strap 0.84 um from the edge in place of 2 um, a fourth pair fits
on each side, over that logic. A pitch of 38 um did as well (trial 8).
Sign-off's drop check on the layout of trial 10, with the taps moved to the
new die (trial 9 read 0.372% and 0.338% in a run of that check alone):

::

   drop/VDD  0.36417 % (at most 0.6), 4.37 mV at clkbuf_13_2_0_clk (1366.52, 2199.57)
   drop/VSS  0.32542 % (at most 0.6), 3.91 mV at _32120_ (1351.42, 2217.76)

against 0.383% and 0.375% in the whole run of ``9449769``. The taps of the
sign-off configuration follow the die, 55.20 um west for the eastern
partitions and 27.60 um for the centre.

Gaps, margins and the channel
-----------------------------

Gaps of 5.28 um beside the spine and margins of 5.28 um at the east and west
edges, against 10.08 um each, take 19.20 um off the die. With them the spine
routed at 62% (trial 5) and at 66% (trial 6), but trial 6 missed setup by 0.057
ns in the candidate store after the repair on the routes, and trial 7 by 0.023
ns on the resolver's loop. The gaps and margins are figures of the plan, and
the 10.08 um stay. The north and south margins hold the Metal5 strap pairs that
tie the partitions' straps to the spine, and the channel carries the sample
wires that make most of the router's excess, so neither was narrowed. The pin
zone keeps the SRAMs away from the partition pins and the ingress registers and
takes no area of its own.

Trials
------

Utilization is the floorplan's start figure over the spine's rows and the
floorplan check's figure on the placed design. Overflow is the global router's
count at placement (gcell edges over their adjusted capacity, excess tracks).
Violations are the detailed router's after its first pass and at the end of
the route stage. Slack is the timing stage's on the extracted routes, setup at
the slow corner and hold at the fast corner in the ``func`` mode. Drop is the
flow's estimate at the typical corner and 10% activity, VDD and VSS.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spine (um)
     - die (mm2)
     - utilization start, placed
     - overflow (edges, tracks)
     - violations
     - setup, hold (ns)
     - drop (%)
   * - ``9449769``
     - whole run as released
     - 446.88
     - 7.535
     - 55.2%, 59.1%
     - 1,961, 6,116
     - 3,334, 0
     - +0.148, +0.074
     - 0.27, 0.29
   * - 1
     - halos on the gap side left out, 64%
     - 400.80
     - 7.411
     - 64.1%, 73.4%
     - 3,831, 8,234
     - 7,051, 0
     - not timed
     - not run
   * - 2
     - 66%
     - 391.68
     - 7.387
     - 66.2%, 73.6%
     - 6,079, 11,266
     - 6,118, 0
     - +0.106, +0.072
     - 0.53, 0.62
   * - 3
     - 68%
     - 383.52
     - 7.365
     - 68.2%, 79.0%
     - 5,234, 9,813
     - 7,526, 0
     - +0.110, +0.068
     - not run
   * - 4
     - 2, placer at 76%
     - 391.68
     - 7.387
     - 66.2%, 73.6%
     - 4,065, 8,366
     - 7,725, 0
     - +0.094, +0.066
     - not run
   * - 5
     - 62%, gaps and side margins 5.28 um
     - 409.92
     - 7.384
     - 62.1%, 68.6%
     - 3,473, 7,835
     - 9,353, 0
     - not timed
     - not run
   * - 6
     - 4, gaps and side margins 5.28 um
     - 391.68
     - 7.335
     - 66.2%, 73.5%
     - 5,100, 10,011
     - 11,598, 0
     - -0.057, not timed
     - not run
   * - 7
     - 6, higher synthesis effort
     - 389.76
     - 7.330
     - 66.1%, 72.7%
     - 8,911, 19,722
     - 9,209, 0
     - -0.023, not timed
     - not run
   * - 8
     - 4, strap pitch 38 um
     - 391.68
     - 7.387
     - 66.0%, 73.3%
     - 5,872, 10,658
     - 6,890, 0
     - +0.102, +0.067
     - 0.20, 0.27
   * - 9
     - 4, outermost strap 0.84 um from the edge
     - 391.68
     - 7.387
     - 66.0%, 74.9%
     - 5,395, 9,941
     - 6,487, 0
     - +0.122, +0.068
     - 0.21, 0.24
   * - 10
     - 9, placer at 80% (the settings of ``30a7807``)
     - 391.68
     - 7.387
     - 66.0%, 72.7%
     - 5,066, 10,265
     - 6,770, 0
     - +0.155, +0.071
     - 0.21, 0.26
   * - 11
     - 10 with a 383.52 um spine, as if the cells grew to 68%
     - 383.52
     - 7.365
     - 68.0%, 75.6%
     - 4,562, 9,059
     - 6,827, 0
     - -0.029, not timed
     - not run

Trials 6, 7 and 11 stopped at the timing stage on the negative slack, so their
fast-corner hold was not reported. Trial 11 keeps three strap pairs a side,
since the 0.84 um edge fits a fourth only at 391.68 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``9449769``
     - trial 10
   * - spine
     - 446.88 um
     - 391.68 um
   * - die
     - 2,807.52 x 2,683.80 um, 7.535 mm2
     - 2,752.32 x 2,683.80 um, 7.387 mm2
   * - utilization, start and placed
     - 55.2%, 59.1%
     - 66.0%, 72.7%
   * - global route at placement
     - 1,961 edges, 6,116 tracks
     - 5,066 edges, 10,265 tracks
   * - router violations at the end
     - 0
     - 0
   * - setup and hold at the stage's timing
     - +0.148 and +0.074 ns
     - +0.155 and +0.071 ns
   * - standard cells in the final layout
     - 559,443 um2
     - 572,469 um2
   * - setup and hold at sign-off
     - +0.149 and +0.074 ns
     - +0.155 and +0.071 ns
   * - flat setup and hold, slow corner and fast corner
     - +0.148 and +0.074 ns
     - +0.086 and +0.071 ns
   * - flat clock at the slow corner: insertion, skew, SRAM lead
     - 2.781, 0.585, 0.248 ns
     - 2.882, 0.630, 0.248 ns
   * - drop at sign-off, VDD and VSS
     - 0.383% and 0.375%
     - 0.364% and 0.325%
   * - DRC and LVS at sign-off
     - pass
     - pass

A rebuild of the top from the commit's own checkout gave the placed and final
DEFs of trial 10 byte for byte. The repair on the routes of trial 10 warned of
two nets ahead of reset pins that a switching neighbour could move by 0.64 and
0.66 of the supply, which the layout of ``9449769`` did not show. In trial 2
one net drove nine loads, counting the antenna diode beside ``u_part3/rst_n``,
the case that sign-off sets aside. Trial 10 has no electrical violation.

The sign-off ran on the rebuilt top with the layout, timing, deck and logic
groups (``--only``), and every check passed but the goals, which take the
bench's figures and the die area:

::

   PASS  slack        72 of 72 items passed, 184 s
   PASS  routing      6 of 6 items passed, 363 s
   PASS  ir           2 of 2 items passed, 388 s
   PASS  rtl          7 of 7 items passed, 401 s
   PASS  lvs          13 of 13 items passed, 498 s
   PASS  drc          3 of 3 items passed, 522 s
   fail die_area_um2: 7.3867e+06 (at most 7e+06) [open: ...]

Flat timing and the clock check of both levels (``make flat-timing
clock-report``) passed. The worst flat path is now the report port
``rpt_data[17]`` from the report queue's register, +0.086 ns at the slow
corner, where the worst at ``9449769`` was the resolver's loop at +0.148 ns.

Not run
-------

The bench, coverage, mutants, the gate-level runs, the power check and the
project's other checks (scan shift, four-state runs, memory test on the
netlist, current density, flat grid) were not run on the new layout, nor were
the single-port derivative's layouts, whose settings keep their released
values. The floorplan check reads the settings of 1.0 for both designs, so it
now holds the derivative's placed spine to 80% as well. It passes on trial 10
with the outline still listed. The specification, the integration notes and the
README still give the die of ``9449769``. The die remains over the
specification's 7 mm2 and stays listed.
