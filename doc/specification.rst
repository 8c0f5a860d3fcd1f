Foremast-PRACH specification
============================

Foremast-PRACH detects random-access preambles on 16 spot beams of a satellite
payload. Four identical partitions (``prach_part``) derotate the samples of four
beams each, correlate every preamble symbol against two Zadoff-Chu roots per beam,
accumulate the power profiles over the repetitions of an occasion and list the
candidate peaks. The top (``prach_top``) holds the beam table, the occasion
schedule, the candidate store, the resolver that keeps the strongest beam for each
cell and preamble, the report queue, the AHB-Lite registers and the test access.
The block runs at 153.6 MHz in IHP SG13G2.

The ports, registers and report formats are specified in the interface page. This
page gives the function exactly enough for the reference model in ``model/`` to
reproduce every report bit, and derives the schedule, the latency and the main
sizes.

Function
--------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (rounding
towards minus infinity), ``sat_n`` clamps to the signed n-bit range, and
``round`` rounds half away from zero.

Derotator
~~~~~~~~~

Each beam has a 24-bit phase ``phi``, a 24-bit phase step ``f`` and the 16-bit
signed rate ``r`` of its occasion's parameters. The sample that opens a beam's
occasion sets ``phi = 0`` and ``f = doppler`` before it is processed. For every
sample (x_i, x_q) of the beam that belongs to an open occasion:

.. code-block:: text

   k   = phi[23:14]
   C   = round(2047 * cos(2 * pi * (k + 0.5) / 1024))
   S   = round(2047 * sin(2 * pi * (k + 0.5) / 1024))
   y_i = sat_12((x_i * C + x_q * S + 2^14) >>> 15)
   y_q = sat_12((x_q * C - x_i * S + 2^14) >>> 15)
   phi = (phi + f) mod 2^24
   f   = (f + sign_extend(r)) mod 2^24

Samples that belong to no open occasion do not change ``phi`` or ``f``.

Symbol buffer
~~~~~~~~~~~~~

The derotated sample is packed as the 24-bit value {y_q, y_i} (y_i in bits 11:0).
Sample n of a symbol (n = 0 to 138) occupies bits 24n to 24n + 23 of the symbol,
and bit j of the symbol is bit j mod 32 of ring word (start + j div 32) mod 256.
A symbol takes 105 words, and the next symbol of the beam starts at the word after
it. Only complete symbols are correlated; the words of an incomplete last symbol
are released when the beam closes.

Correlation
~~~~~~~~~~~

For root u, the conjugated and quantized Zadoff-Chu reference is

.. code-block:: text

   theta(m) = (u * m * (m + 1) / 2) mod 139
   RC(m)    = round(3 * cos(2 * pi * theta(m) / 139))
   RS(m)    = round(3 * sin(2 * pi * theta(m) / 139))

with RC and RS in -3 to 3. A lane computes theta by the recursion
``theta(m + 1) = theta(m) + u * (m + 1)`` modulo 139. For lag d (0 to 138), with
m = (n - d) mod 139:

.. code-block:: text

   I(d) = sum over n = 0..138 of (y_i[n] * RC(m) - y_q[n] * RS(m))
   Q(d) = sum over n = 0..138 of (y_i[n] * RS(m) + y_q[n] * RC(m))

Both sums fit in 24 signed bits. A terminal that sends root u with cyclic shift v
and delay tau, x[n] = z_u(n - v - tau), peaks at lag d = v + tau modulo 139.

Power and profile
~~~~~~~~~~~~~~~~~

.. code-block:: text

   P(d) = min(((I(d) >>> 5)^2 + (Q(d) >>> 5)^2) >> 12, 2^17 - 1)

The profile of a beam and root slot holds one 21-bit sum per lag. The occasion's
first complete symbol writes P(d), and every later one adds it with saturation at
2^21 - 1. Three sums share a 64-bit profile word: lag d is field d mod 3 (bits
21(d mod 3) to 21(d mod 3) + 20) of word d div 3 of the beam's 47-word area, and
bit 63 is zero.

Peak search
~~~~~~~~~~~

Each beam and root slot with at least one complete symbol is searched once its
occasion closes. A zone size of 0 gives no candidates. With S(d) the profile:

.. code-block:: text

   total     = sum of S(d) over all 139 lags
   quiet(d)  = 16 * 139 * S(d) < total * noise_scale
   nsum      = sum of S(d) over quiet lags
   ncount    = number of quiet lags

Lags are corrected by the beam's delay, t = (d - delay) mod 139. Zone z (z = 0 to
floor(139 / zone) - 1) holds t = z * zone to z * zone + zone - 1; corrected lags
beyond the last whole zone are not searched. In each zone the peak is the largest
S, at the smallest t that reaches it. A zone gives a candidate when
``16 * peak * ncount > scale * nsum`` and ``ncount`` is not zero.

The candidate carries the beam's cell, the preamble ``(preambleN + z) mod 64`` for
slot N, the timing ``t - z * zone``, the power ``peak`` and the beam. A partition
sends at most 64 candidates for an occasion; the rest are counted.

Resolver
~~~~~~~~

Once every partition has ended an occasion, the resolver reads all of its
candidates. For each key (cell, preamble) it keeps the candidate with the highest
power, the lower global beam winning a tie, and the second-highest power among
the key's other candidates (zero if none). Each key gives a detection report with
the kept candidate's fields and ``near_tie = (8 * second >= 7 * power)``. These
are order-free, so the reports do not depend on the arrival order as long as
there are at most 32 keys. The summary report follows.

Processing schedule
-------------------

A preamble symbol lasts 10,240 cycles (139 samples at 2.085 Msps, 153.6 MHz). A
stream at the full rate carries four samples every 73.7 cycles.

The correlator serves the four beams in turn. For one beam, it correlates the
oldest complete symbol against root slot 0 and then root slot 1. A pass reads the
139 samples of the symbol once, in order, and gives ``N_LANES`` lags, so a root
takes ceil(139 / N_LANES) passes of 139 cycles:

.. list-table::
   :header-rows: 1

   * - N_LANES
     - passes per root
     - cycles per root
     - cycles per beam, two roots
     - cycles per symbol of four beams
   * - 18
     - 8
     - 1,112
     - 2,224
     - 8,896
   * - 20
     - 7
     - 973
     - 1,946
     - 7,784
   * - 22
     - 7
     - 973
     - 1,946
     - 7,784

Each symbol carries the bank of the occasion it belongs to, so correlation, search
and candidate output use that occasion's parameters even when the beam's next
occasion has already started. A bank takes the next occasion's push only after
the partition has sent the end marker of the occasion that used it.

The 256-word ring of a beam holds two complete symbols and part of a third. The
write side lowers ``smp_ready`` rather than overwrite a word of a symbol that is
not yet correlated, and the read side never reads the word that the write side
writes in the same cycle. The correlator does not start a beam's next symbol
while the search of that beam's previous occasion is still waiting for the
candidate queue, so a profile is never overwritten before its search.

Latency
-------

The figures below follow the engine as built: a profile update takes two cycles a
lag, and the search of one beam runs three passes over each slot's 47 words, both
slots side by side, after the last profile write of that beam.

.. list-table::
   :header-rows: 1

   * - step after the occasion's last sample
     - cycles at 20 lanes
     - cycles at 18 lanes
   * - correlation of the last symbol, four beams and two roots
     - 7,784
     - 8,896
   * - power and profile update of the last pass
     - 50
     - 50
   * - peak search of the last beam, three passes over 47 words and the
       threshold divisions
     - 370
     - 370
   * - candidates to the top, all 256 at the end
     - 256
     - 256
   * - resolver, at most 256 candidates
     - 256
     - 256
   * - 33 reports through the single-port queue
     - 66
     - 66
   * - total, against 10,240
     - 8,782
     - 9,894

Back-pressure
-------------

When ``rpt_ready`` stays low, the report queue fills and the resolver waits. A
candidate memory is reused for the occasion after next only once the resolver has
put all of its reports into the queue, and the schedule sends that occasion only
then. A partition that receives a ``first`` flag for it while ``occ_pending`` is
high holds ``smp_ready`` low, so samples wait in the channelizer rather than
being lost. The closing windows count only cycles with ``smp_ready`` high, and
also the cycles in which the held flag waits for an older occasion of the same
bank that is still open in the partition. That occasion can then close only by
its windows, so stopping them would stall the block.

Floorplan
---------

The outline follows from the synthesized cell area, since the partitions and
the spine start at fixed utilizations (63% and 64%). Utilization is
standard-cell area over the area of the rows less the SRAMs and their 5 um
halos. Registers are counted as their scan twins, which are 14.52 um2 larger.
The figures below are from the synthesis of the RTL with ``N_LANES`` = 18.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - spine
   * - standard cells with scan registers
     - 754,547 um2
     - 525,367 um2
   * - rows needed at the starting utilization
     - 1,197,694 um2
     - 820,886 um2
   * - SRAMs and halos
     - 598,189 um2
     - 317,596 um2
   * - size
     - 1,368.96 x 1,311.66 um
     - 427.68 um wide

The partition's height is a whole number of rows (347 of 3.78 um), and the
spine's width is the area over the 2,662.80 um of rows, rounded up to the
0.48 um site. The die adds two 10.08 um gaps beside the spine, a 39.48 um
centre channel and margins of 10.08 um east and west and 10.50 um north and
south:

.. code-block:: text

   width  = 2 x 1,368.96 + 427.68 + 2 x 10.08 + 2 x 10.08 = 3,205.92 um
   height = 2 x 1,311.66 + 39.48 + 2 x 10.50             = 2,683.80 um
   area   = 8.604 mm2, aspect ratio 1.195

The channel is the largest multiple of the 0.42 um track pitch under 40 um for
which the die is a whole number of rows, so that the pins of every partition
copy stay on the top's tracks.

The outline is 23% over the 7 mm2 limit. The partition has 0.755 mm2 of cells
against the 0.54 mm2 that the 28,000-cell estimate gave, because its units
around the lanes are larger than estimated (``runs/sizing.rst``). The miss is
listed with its figure and is not hidden by the lane count or the utilization.

Partition. The six SRAMs stand on the west edge as three abutted pairs (symbol
buffers 0 and 1, symbol buffers 2 and 3, profile 0 and 1), the upper SRAM of
each pair mirrored (MX) so that both pin edges face a band of logic. The signal
pins stand on the east edge on Metal3 and Metal5, from 12 to 198 um above the
south-east corner, which is the corner at the centre channel for ``u_part0``.
The partition is drawn for the north-west place, and the other copies are
mirrored: ``u_part1`` MY, ``u_part2`` MX, ``u_part3`` R180.

Spine. From north to south it holds the clock entry and the AHB-Lite logic, the
beam table (west edge, R90) and the schedule, the report queue (east edge, R270,
north of the pin band), the sample ingress at the channel, the resolver around
the die centre, and the candidate store with its two SRAMs (R90 and R270) and
the TAP at the south end. The candidate SRAMs stand at the south end rather than
beside the resolver, because two SRAMs side by side at the centre leave only
the gap between them for the spine's north-south wires, and the global router
then found up to 179% of the tracks needed there. The candidate bus is
registered on both sides, so the distance costs no cycle.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - ``mbist``
     - sinks
   * - ``clk``
     - 6.51 ns
     - 40 ns
     - 6.51 ns
     - partition registers and SRAMs, spine registers and SRAMs
   * - ``hclk``
     - 10 ns
     - 40 ns
     - 10 ns
     - AHB-Lite slave and its half of the crossing
   * - ``tck``
     - 100 ns
     - 100 ns
     - 100 ns
     - TAP and the IEEE 1687 network (not scanned)

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Timing is
closed at the slow corner (1.08 V, 125 C) and hold also at the fast corner, with
5% derates on cell and net delays for on-chip variation.

The ``clk`` tree enters on the north edge over the spine and runs down to the
die centre, where it splits to the four partition clock pins and the spine's
sinks. The insertion delay from the pin is at most 5.1 ns and the skew at most
0.8 ns, flat across the levels. The budget is about 2.3 ns in the top and 2.3 ns
inside a partition, with the spine's sinks balanced to the partitions' total.
SRAM clock pins may be up to 0.3 ns early against the registers that capture
their data, within the skew limit.

The SRAM read path sets the margin of the core clock. At the slow corner the
read data of every SRAM appears 5.25 to 5.50 ns after its clock, against
6.51 ns less 0.20 ns of uncertainty, the register's setup time and the 5% late
derate. ``DOUT`` therefore goes straight into a register beside the macro, with
no logic in between. At the top's placement this path was the worst, with
0.43 ns of slack (``runs/layout_top.rst``).

Memory test
-----------

Memory BIST is started from the TAP through the SIB of the IEEE 1687 network, one
run bit for each memory group (the top and each partition). The run bit crosses
from ``tck`` to ``clk`` through a synchronizer, and the group's status crosses
back as {fail, done} with ``fail`` settled before ``done`` rises.
