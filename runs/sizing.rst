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
