Lane count
==========

``N_LANES`` was set after the first synthesis of the partition. The range that
keeps two roots per beam is 18 to 22 lanes, and the aim was the count nearest
28,000 cells a partition. Both runs used the same synthesis script, constraints
and slow-corner libraries, with registers kept by name.

.. list-table::
   :header-rows: 1

   * - N_LANES
     - cells
     - registers
     - area with SRAMs (um2)
     - latency bound (cycles)
     - run
   * - 20
     - 42,941
     - 7,079
     - 1,258,097
     - 8,782
     - first synthesis (``runs/synthesis.rst``)
   * - 18
     - 40,832
     - 6,877
     - 1,225,956
     - 9,894
     - sizing run on the RTL of commit ``0579d73`` with the default changed

A lane costs about 1,050 cells, so 22 lanes would only move further from the
estimate. 18 lanes is the nearest and was chosen. It stays within the symbol
(8,896 of 10,240 cycles to correlate a symbol of every beam and root) and within
the latency limit by the specification's bound (9,894 of 10,240 cycles).

The partition remains 46% over the 28,000-cell estimate at 18 lanes. The excess
is not in the lanes (about 19,000 cells at 18 lanes, against 20,000 planned at
20) but in the units around them: the parameter banks (about 3,100 cells for 864
bits in two banks), the peak search (about 4,900 cells for two engines with
their threshold divisions), the symbol buffer control (about 2,700) and the
derotator (about 3,500). No function was cut or padded to meet the estimate. The
top has 27,131 cells of its own against 20,000, mostly in the resolver's 32
parallel compare-and-update entries (about 15,300 cells) and the candidate
store's answer queues. Both levels stay under the cell counts that their
sign-off configurations allow (56,000 and 40,000).

Area recovery
=============

After the netlist of commit ``4a7ba83`` was frozen, the units around the lanes
and the top's units were reworked for area, with the function and the port rules
unchanged. Every step was synthesized with ``make synth-part`` or
``make synth-top`` and the same script, constraints and slow-corner libraries as
above. Area is standard-cell area with every register counted as its scan twin
(14.52 um2 larger), without SRAMs. Each group of steps passed the testbench (12
of 12 runs) at its end, with ``latency_cycles`` between 9,363 and 9,365 against
9,366 at the baseline, and ``stall_cycles`` 0.

On the integrated RTL (``54455f1``) the workload run gives ``latency_cycles``
9,359, ``symbol_cycles`` 8,920 and ``stall_cycles`` 0. Eleven of the twelve runs
pass. Run ``mbist`` fails on its case with a stuck read bit of a ring's port A,
which the memory test no longer reads (design review, AR-6).

Partition
---------

The three groups of steps were made side by side on the frozen RTL, so each
group's rows start again from the baseline, and the integrated RTL holds all of
them.

.. list-table::
   :header-rows: 1

   * - step
     - commits
     - cells
     - registers
     - area (um2)
   * - baseline
     - ``4a7ba83``
     - 40,782
     - 6,881
     - 754,443
   * - lanes without the term register, chain loaded from the accumulator
     - ``afe8747``
     - 41,229
     - 6,304
     - 727,089
   * - reference passed from lane to lane
     - ``91f27cb``
     - 37,142
     - 5,827
     - 666,149
   * - power without its square register, reader without a sample stage
     - ``362fbe9``, ``2248275``
     - 37,192
     - 5,768
     - 662,580
   * - root read from the bank, one profile write pointer
     - ``2a980e3``, ``1172726``
     - 37,047
     - 5,747
     - 660,192
   * - power without its magnitude register, 4-bit pass numbers
     - ``b991376``, ``356c25b``
     - 37,011
     - 5,729
     - 658,996
   * - candidate FIFO removed, bank and engine registers on clock gates,
       copies of stable inputs removed
     - ``30e8dfa`` to ``1758d94``
     - 37,119
     - 6,630
     - 711,442
   * - profile base address from the beam
     - ``d65275a``
     - 37,071
     - 6,622
     - 711,170
   * - one March sequencer for rings and profiles
     - ``45958e5``
     - 40,643
     - 6,855
     - 750,762
   * - partition ingress of six entries
     - ``46c6481``
     - 40,318
     - 6,784
     - 745,546
   * - derotator, writer and sequencer without their copies
     - ``f721ba8``
     - 39,195
     - 6,425
     - 716,425
   * - rings read through port B in every March element
     - ``a272540``
     - 39,057
     - 6,297
     - 706,852
   * - writer drives port A from the derotator's flops
     - ``4c112be``
     - 38,847
     - 6,242
     - 703,631
   * - phase step formed from the sample count
     - ``35cea63``
     - 38,673
     - 6,157
     - 696,266
   * - integrated
     - ``54455f1``
     - 31,167
     - 4,746
     - 556,369

The partition lost 2,135 registers (31%) and 198,074 um2 (26%). The three
groups saved 95,447, 43,273 and 58,177 um2 alone, 196,897 in sum, and the
registers add up exactly.

Top
---

.. list-table::
   :header-rows: 1

   * - step
     - commits
     - cells
     - registers
     - area (um2)
   * - baseline
     - ``4a7ba83``
     - 27,288
     - 5,396
     - 539,877
   * - near-tie flag per resolver entry, one-slot sample ingress, pin flop as
       the first queue place
     - ``cdb7e86``, ``e573bdd``, ``5e12df2``
     - 23,694
     - 4,471
     - 461,317
   * - two grants outstanding per partition
     - ``b9faa0e``
     - 21,907
     - 4,067
     - 423,937
   * - upper near-tie limit in the second stage
     - ``9e60e8c``
     - 21,815
     - 4,045
     - 422,476
   * - partition sample register loaded every cycle
     - ``085dfe4``
     - 21,641
     - 4,045
     - 420,239
   * - report word straight into the queue, constant store bit removed
     - ``94ab4d0``, ``73dfab6``
     - 21,416
     - 3,978
     - 414,926
   * - integrated
     - ``54455f1``
     - 21,416
     - 3,978
     - 414,926

The top lost 1,418 registers (26%) and 124,951 um2 (23%).

Registers per unit
------------------

Combinational cells are flattened into the level, so the gain of each unit is
given in registers, from the synthesis of the partition at the last step of its
group and from the synthesis of each top module alone at ``085dfe4``.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - registers before
     - registers after
   * - lane array
     - product added straight into the accumulator, reference passed from lane
       to lane with a 6-bit shadow
     - 2,700
     - 1,646
   * - power
     - no square or magnitude register
     - 142
     - 96
   * - symbol reader
     - no packed sample stage
     - 143
     - 116
   * - correlator control
     - root from the bank, narrower counts
     - 79
     - 64
   * - profile
     - one write pointer
     - 224
     - 214
   * - parameter banks
     - hold multiplexers of words 0 to 2 replaced by 24 clock gates (module
       alone 3,004 to 1,148 cells)
     - 918
     - 918
   * - peak search, two engines
     - limit unit and engine copies removed, datapath on clock gates
     - 538
     - 490
   * - search control
     - cell and base address not registered
     - 50
     - 34
   * - candidate output
     - output register as the only buffer
     - 277
     - 82
   * - symbol writer
     - byte enables, derived start addresses, port A from the derotator
     - 692
     - 300
   * - derotator
     - coefficients looked up per product, step from the sample count
     - 439
     - 223
   * - partition ingress
     - six entries
     - 322
     - 251
   * - occasion sequencer
     - no operand copy, eight-cycle slot
     - 273
     - 254
   * - partition memory test
     - one March sequencer, no port A read flops
     - 55
     - 29
   * - resolver
     - near-tie flag per entry in place of the second power
     - 2,478
     - 1,871
   * - candidate store
     - pin flop as the first queue place, two grants
     - 1,313
     - 721
   * - sample ingress
     - one slot per stream
     - 448
     - 296

The last two top steps removed the 64-bit report register and a constant bit of
the store's write word, 67 registers more.

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - one limit unit shared by the two search engines
     - The planned sharing broke the engines' handshake (design review,
       AR-17), and the gain was about 12 registers against 33 cycles of
       latency.
   * - engine word register replaced by reading the profile once per lag
     - The scans still need a registered masked sum, so the net gain was about
       26 registers per engine for a rewrite of the walk.
   * - comparison by multiplication in place of the two divisions
     - It needs three 33-bit constant products and comparisons a cycle in the
       quiet scan, which is larger than one limit unit.
   * - one search engine for both root slots
     - The last beam's search doubles, and the latency bound reaches about
       10,264 cycles, over 10,240.
   * - configuration data written straight into the banks
     - Every partition input must have a flop next to its pin.
   * - narrower bank fields
     - Every field is already at the width the interface gives it.
   * - lane accumulator with flipped sign bits and one constant
     - Larger, at 37,648 cells and 665,661 um2 against 37,192 and 662,580.
   * - partition ingress of five entries, ready while one sample is held
     - Run ``params`` failed, with ``smpK_ready`` low in one cycle at the
       input rate, because four flags of a stream came close together.
   * - phase and step kept in the ring SRAM
     - They would take two words of each ring, which the packing of 2.4
       symbols needs.
   * - one window timer for both occasion slots
     - A shared prescaler shifts the windows by up to 1,023 cycles.
   * - clock gate per resolver entry
     - Measured at 390,410 um2 against 420,239, but not landed, because the
       resolver loop's slack at the gate enable after routing was not shown
       (design review, AR-25).
   * - narrower counters at the top
     - None was found worth a register.

The placement, routing and timing of the integrated RTL are not part of this
record. With
the lane steps alone (``356c25b``) the routed partition met setup by 0.041 ns
and hold by 0.093 ns. With the search steps alone (``d65275a``) the partition
met timing through the clock tree, and the front-end steps (``35cea63``) through
placement. The top's steps were synthesized only.

Outline trials
==============

The outline was fixed anew after the area recovery. Three different attempts
were made to bring it within 7 mm2, and each was judged by the synthesized
area, the layout of the partition through global and detailed routing, and the
bench. Areas count every register as its scan twin.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - partition cells with scan
     - result
   * - 1
     - register, pipeline and storage trims in every unit of both levels
       (the area recovery above)
     - 556,369 um2 (top 414,926 um2)
     - 7.224 mm2 at 63% on paper; at 63% the partition (1,129.44 um wide)
       overflowed in global routing, 356 wires across the north band's 192
       tracks; it routes at 60.2% (1,160.16 um), which gives 7.389 mm2
   * - 2
     - partition shapes nearer 1.2:1 at 63%, with narrower SRAM bands:
       1,224.96 x 1,209.60 um and 1,159.68 x 1,277.64 um
     - 556,369 um2
     - both overflowed in global routing at a band opening, 463 wires across
       323 tracks between the lower ring pair and the profile pair, and 342
       across 154 in the south band; the bands need about 1,311 um of height
   * - 3
     - the peak search's parameters held in spare profile words instead of
       416 registers, and the walk on the profile read register (reviewed as
       AR-26 to AR-29 in ``doc/design_review.rst``)
     - 526,222 um2
     - bench passes (workload latency 9,358), placed setup +0.446 ns on the old
       outline; at 1,130.40 um (59.5%) the partition overflowed in global
       routing, 576 wires across 403 tracks, so the smaller area does not
       narrow the outline and the change was not adopted

The partition's outline is set by its column of SRAMs and by the width that
the lanes and the other units need beside it, not by its cell count. The
layouts above ran the partition flow of the integration commit with only the
outline settings changed. Attempt 3 is not in the frozen RTL, and its figures
come from its own trial build.
