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
reproduce every report bit, describes the units as built, and derives the
schedule, the latency and the main sizes.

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

with RC and RS in -3 to 3. Theta follows the recursion
``theta(m + 1) = theta(m) + u * (m + 1)`` modulo 139. For lag d (0 to 138), with
m = (n - d) mod 139:

.. code-block:: text

   I(d) = sum over n = 0..138 of (y_i[n] * RC(m) - y_q[n] * RS(m))
   Q(d) = sum over n = 0..138 of (y_i[n] * RS(m) + y_q[n] * RC(m))

Both sums fit in 22 signed bits, because the magnitudes of RC and RS add up to
at most 5. Terminals are taken to send root u with cyclic shift v (in lags) and
delay tau as x[n] = z_u(n - v - tau), which peaks at lag d = v + tau modulo 139.
This is not the cyclic shift of "NR; Physical channels and modulation",
section 6.3.3.1 (Sequence generation), where a preamble is
x_u((n + C_v) mod 139) and peaks at lag tau - C_v. With C_v a multiple of the
zone size N_CS, the zones of such terminals come in reverse order and, because
139 is prime, are offset by 139 mod N_CS lags.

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
the key's other candidates (zero if none). Within one beam, on equal power the
candidate of slot 0, then of the lower zone, is kept. Each key gives a detection
report with the kept candidate's fields and
``near_tie = (8 * second >= 7 * power)``. These are order-free, so the reports
do not depend on the arrival order as long as there are at most 32 keys. The
summary report follows.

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
occasion has already started. A beam's occasions take its two banks in turn, and
a bank takes the next occasion's push only after the partition has reported it
free, once the beam has closed in the occasion that used it and the search of
its last symbols has ended.

The 256-word ring of a beam holds two complete symbols and part of a third. The
write side lowers ``smp_ready`` rather than overwrite a word of a symbol that is
not yet correlated, and the read side never reads the word that the write side
writes in the same cycle. The correlator does not start a beam's next symbol
while the search of that beam's previous occasion is still waiting for the
candidate output, so a profile is never overwritten before its search.

Partition units
---------------

Samples pass through the ingress, the occasion sequencer, the derotator and the
symbol writer into the rings. The correlator reads them back, accumulates the
profiles and searches them, and the candidates leave through the candidate
output. The units that need beam parameters read them straight from the
occasion's parameter bank.

Ingress
~~~~~~~

The pin flops feed a six-entry buffer that shifts towards its head, so the head
comes from flops. ``smp_ready`` is registered. It is high only after a cycle in
which at most two samples were held or in the pin flops, so the four samples that
can reach the pin flops after that cycle, the last two of them after
``smp_ready`` has fallen, always find room. It is also low while
the sequencer cannot take the head (its ring is full, or it is a held ``first``
flag), and from the first BIST run until ``rst_n``.

Occasion sequencer
~~~~~~~~~~~~~~~~~~

The sequencer assigns each head sample to an occasion slot, closes beams by the
rules of the interface page, and issues at most one command every eight cycles,
either a sample or a close marker. The command carries the beam, the bank, the
ring address, the sample's place in its word and the count n of the sample
within its beam's occasion. It passes through the derotator to the symbol writer
without a copy. The head leaves the ingress at the end of the fourth cycle after
its issue, once the derotator has captured the last of its operands. A stream at
the full rate brings one sample every 18.4 cycles.

Derotator
~~~~~~~~~

One multiplier serves a sample for five consecutive cycles: the products x_i C,
x_q S, x_q C and x_i S, and then n x ``doppler_rate``. C and S are looked up in
each product cycle from the beam's 24-bit phase register, through one
quarter-wave sine table. Only the phase is kept per beam. The step of sample n
is formed as ``doppler + n x doppler_rate`` from the occasion's bank, and the
phase moves on by that step once all four coefficients have been looked up from
the old phase. This gives exactly the phase and step of the recursion under
Function. y_i is formed after the second product and y_q after the fourth. The
result leaves six cycles after the command and holds for one more cycle for the
symbol writer. The pipeline runs on its own clock gate.

Symbol writer
~~~~~~~~~~~~~

Port A of the four rings is shared and is driven straight from the derotator's
output flops and the command beside them. A sample in phase 1 or 2 straddles two
words, and its second word is written in the next cycle from the same held
output. Every write has four byte enables, because a 24-bit sample always fills
whole bytes. Per beam, a four-entry queue holds the symbols and close markers in
order, each with its bank and a first-symbol bit, and a symbol enters it at the
edge of its last write. Start addresses are not stored. One read-start register
per beam advances 105 words whenever a symbol (not a close marker) is taken,
because every queued symbol starts 105 words after the one before it. Free
words are counted one cycle late, which is safe because a command comes at most
every eight cycles. Port B of each ring serves the correlator, and its read data
goes straight into a flop beside the macro.

Lanes
~~~~~

The symbol reader reads one ring through port B, three words for every four
samples, and broadcasts each sample with its triple (3y) to the lanes, one
sample a cycle. The passes of a job run back to back.

Lane 0 runs the quadratic phase recursion and looks up the quantized reference
as sign and magnitude of RC and RS (6 bits). Every further lane takes the
reference that its neighbour used one sample earlier. At the start of a pass
each lane loads its reference from a 6-bit shadow register. A generator fills
the shadow chain one pass ahead, stepping the recursion backwards from m = 0,
and lane 0 restarts its recursion from a capture of the fill's first theta and
increment.

A lane forms the product of the sample and its reference by selecting y, 2y or
3y with a sign, and adds it straight into its 22-bit I and Q accumulators. The
first sample of a pass loads the accumulators instead, so they need no reset. In
the cycle after the last sample of the pass, the result chain loads I >>> 5 and
Q >>> 5 (17 bits each) from the accumulators, and the results then shift towards
lane 0 by one lane every two cycles. The lanes stand in groups of five, each
group behind four clock gates (reference, accumulators, shadow and result
chain).

Power and profile
~~~~~~~~~~~~~~~~~

Lane 0's result is squared on one squarer that takes I and Q on alternate
cycles, as the square of the signed high part, a cross term and the square of
the low byte, which are summed where they are used. The I square waits one cycle
for the Q square, and their sum, shifted right by 12 and saturated to 17 bits,
holds for two cycles. The drain of a pass starts in the cycle after its last
sample and takes 2 x ``N_LANES`` + 4 cycles (40 at 18 lanes). It reads lag k in
cycle 2k + 2 and writes it back in cycle 2k + 5, so reads and writes take
alternate cycles. The profile's read data goes into a flop beside the macro, and
the updated field is registered before ``DIN``.

Peak search
~~~~~~~~~~~

Two engines, one per root slot, search a beam side by side once its close marker
has reached the correlator and every profile write of the beam has left the
pipeline. Each engine reads its own profile SRAM in the cycles that the drain
leaves free. It scans the beam's 47 words for the total, forms the quiet limit
ceil(total x noise_scale / 2224), scans again for nsum and ncount over the quiet
lags, forms the peak limit floor(scale x nsum / (16 x ncount)), and then walks
the corrected lags from the beam's delay on, one lag a cycle. These limits give
exactly the comparisons under Function.

Each engine has its own limit unit. It multiplies by shift and add over 8
cycles, adds divisor - 1 for the quiet limit, and divides by restoring division
over 22 cycles, about 33 cycles a limit. A quotient that does not fit in 22 bits
saturates, which also covers ncount = 0. The walk holds at the next zone end
while a candidate waits to leave, and the candidate's preamble is the running
zone preamble less one. Each engine's accumulator and noise count, word
register, running peak and held candidate load on four clock gates, and the
limit quotient on a fifth.

The search control offers slot 0's candidates first and slot 1's once engine 0
is idle. It reads the delay, zone, scales, preambles and cell straight from the
beam's bank, which stays in use until the search has ended.

Parameter banks
~~~~~~~~~~~~~~~

Two banks hold bits 47:0 of the four words of each of the four beams. Bits 63:48
are not used in the partition. A configuration word is registered at the pins
and written in the next cycle. Words 0 to 2 of every bank and beam load on a
clock gate of their own (24 gates), enabled from the registered bank, beam and
word. Word 3 holds only ``noise_scale`` and keeps a load enable. The derotator,
the correlator control and the search control read the banks directly.

The sequencer keeps four occasion slots for the occasions in which the partition
has an active beam, each with the number of the top's slot, and for each beam
the slot of the occasion in each of its banks. An occasion without an active
beam in the partition takes no slot there and gets no end marker. An occasion takes, for each of
its active beams, the bank after the one that the beam's last occasion took. A
bank is in use from the occasion's ``occ_valid`` until the beam has closed in
that occasion and, if it stored a complete symbol, the close marker has been
searched. The partition then pulses the bank's bit of ``occ_freed``. A beam's
flag joins the occasion in its one bank that it has neither joined nor closed,
or, with both banks in that state, the older of the two.

Candidate output
~~~~~~~~~~~~~~~~

The partition's output register (``cand_valid``, ``cand_end``, ``cand_data``)
is its only candidate buffer. The search control holds each candidate and the
sequencer the end marker until the register takes them. The register loads one
word for each grant credit, and the credits count the registered grants not yet
answered. Candidates beyond 64 for an occasion are counted and dropped without a
credit. A candidate leaves with the top's slot of its beam's bank. An occasion's
end marker follows all its candidates, and its counts are cleared when its slot
is loaded again.

Top units
---------

Sample ingress
~~~~~~~~~~~~~~

Each stream has one slot and the partition register. A sample goes straight into
the partition register when the slot is empty and the top's registered copy of
the partition's ``smp_ready`` is high, and into the slot otherwise.
``smpK_ready`` is registered and is high when the slot will be empty. The data
multiplexers are steered by registered state only, so ``smpK_valid`` drives only
the valid flops and the slot's full flag. The BIST hold and ``rst_n`` block both
paths.

Occasion schedule
~~~~~~~~~~~~~~~~~

The schedule queues up to four occasion descriptors and sends them in order. It
keeps which of its eight occasion slots are taken, how many occasions each
partition holds in its four slots, and, for each of the 16 beams, which bank
the beam's next occasion takes and whether each of its two banks is busy. The
head occasion starts once a slot is free, each partition with an active beam in
it holds fewer than four, and the next bank of each of its active beams is
free. Its parameters are then pushed beam by beam into those banks, and
``occ_valid`` carries the slot, the repetitions and the active beams. A slot is
free again once the occasion's summary report is written, a partition's count
drops with each end marker that the candidate store takes from it, and a bank is
free once its partition pulses ``occ_freed``. Between launches ``occ_active``
carries the head occasion's beams. ``occ_full`` is high while every slot is
taken, no push is under way and the resolver holds no occasion, because the
resolver takes any occasion that every partition has ended.

Candidate store
~~~~~~~~~~~~~~~

Grants go round robin to up to two partitions a cycle, at most two outstanding
per partition. A grant stays outstanding until its word is popped. The
spine-side flop at a partition's pins is the first place of that partition's
queue, with one spare register behind it. A partition's word is popped from the
spare first, else straight from the pin flop. The two SRAMs hold eight regions
of 64 words, the even words of each region in SRAM 0 and the odd words in SRAM
1 at the same address, so that the resolver reads two words a cycle. Each SRAM
has a pop of its own, round robin over the partitions whose next word goes
there, so two candidates can be written in one cycle. Region starts, end
markers and drops take SRAM 0's pop, since a region starts at word 0. An occasion takes a free region
with its first candidate from a partition, keeps the partition's count with it,
and frees its regions once it has been reported. Candidates are written at the
region's next word, and end markers update the slot's status (partitions
ended, incomplete beams, and the overflow sum, saturating at 255). At the
launch, a partition without an active beam counts as ended. A candidate waits at the
pins while the resolver reads, and, with
every region taken, while one of them belongs to an occasion that every
partition has ended. With every region held by occasions that still wait for a
partition, the candidate is counted as overflow instead, because waiting for
those occasions could close a loop between two partitions. A partition gets
at most two words every six cycles, the round trip of its two outstanding
grants, so 64 candidates and the end marker take about 195 cycles, also with
all four partitions sending.

Resolver
~~~~~~~~

Once all four partitions have ended an occasion, the resolver reads its
candidates partition by partition, two a cycle (words 2k and 2k + 1 of the
partition's region). Occasions are resolved in the order in which the store
took their last end markers. The store keeps that order as a relative-order
matrix of the eight slots, so it does not depend on the occasion numbers. Two
slots that become ready in one cycle (possible only when one was launched with
no active beam) are taken oldest first.

Each of the 32 entries holds a key (cell and preamble), power, beam, timing and
a near-tie flag. Two words of one key in a pair go on as one candidate, the
stronger one, with the other's power standing as its second. Every entry
compares its key with both registered candidates, and the power and beam of
the matching entry are compared with each candidate's, so both are taken in one
cycle. A new key takes the next free entry, kept as a registered one-hot
vector, a new key of the second candidate the entry after the first's, and a
candidate that finds neither its key nor a free entry is counted as a resolver
overflow. A merged pair without an entry counts as two, so the count does not
depend on where words stand in a region.

The candidate's two limits, c - floor(c / 8) and c + floor(c / 7) for power c,
are formed over two register stages behind the candidate SRAM's read flop and
stand beside the registered candidate. With P the entry's power and S the power
of the other word of a merged pair, an entry is updated as follows:

.. list-table::
   :header-rows: 1

   * - case
     - power, beam and timing
     - near-tie flag
   * - new key
     - the candidate's
     - c = 0 or S >= c - floor(c / 8)
   * - same key, candidate stronger (higher power, or equal power and lower
       beam)
     - the candidate's
     - P >= c - floor(c / 8) or S >= c - floor(c / 8)
   * - same key, candidate not stronger
     - kept
     - set if P <= c + floor(c / 7), else kept

The first limit is ceil(7c / 8) and the second floor(8c / 7), so the flag equals
``8 * second >= 7 * power`` after any sequence of candidates. The reports are
therefore order-free for 32 keys or fewer. A beam's candidates arrive with slot 0
first and each slot's zones in ascending order, and an equal candidate of the
same beam is not stronger, in a pair as against an entry, so the first of them
is kept.

Report path
~~~~~~~~~~~

In the report phase the resolver selects each used entry's report word, and then
the summary, straight into the report queue, one word in every cycle that the
queue accepts. The queue's single port gives reads priority over writes, except
while another ready occasion waits for the resolver. Writes then go first, so
the resolver writes its reports one a cycle and frees its entries for the next
occasion sooner, and ``rpt_valid`` can stay low for up to 33 cycles while
reports wait. ``rpt_valid`` falls for one cycle after each transfer, because
``rpt_ready`` drives only that flop, so reports leave at most one every two
cycles.

Latency
-------

The bound below follows the units as built. A profile update takes two cycles a
lag. The search of one beam runs three passes over each slot's 47 words, both
slots side by side, after the last profile write of that beam. Reports leave at
most one every two cycles.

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
   * - resolver, at most 256 candidates, two a cycle
     - 128
     - 128
   * - 33 reports through the single-port queue
     - 66
     - 66
   * - total, against 10,240
     - 8,654
     - 9,766

The workload run measures 9,360 cycles from an occasion's last sample to its
last report (``latency_cycles``) and 8,920 cycles to correlate a symbol of every
beam and root (``symbol_cycles``), with no stall, at 18 lanes in the sign-off's
bench of the whole runs of ``339e801`` and ``90e5c39``. The symbol figure is 24 cycles over the
table because, in the saturated phase of the workload, the one-slot sample
ingress and the eight-cycle sample slot deliver a symbol's last sample up to
24 cycles later.

The rows count the walk of the last beam at one lag a cycle and leave out
candidate stalls. A waiting candidate holds the walk at the next zone end, and
slot 1's candidates wait until engine 0 is idle. Take zone size 1 and scale 0 on
the last beam of all four partitions. Engine 0 gives 64 candidates at one every
three cycles, the round trip of the partition's two outstanding grants, and
walks its other 75 lags at two cycles each, and engine 1 then walks its 139
lags at two cycles each. The testbench's ``overflow`` run has this load in its
first occasion and measures 9,954 cycles (``latency_cycles``) on the RTL at 18
lanes.

Occasions that end together are resolved one after the other, in the order in
which they became ready. Each takes the resolver its pairs of candidates, five
cycles of pipeline, its reports and the summary at one a cycle (writes go first
while another occasion waits), and about four cycles to take the next, so an
occasion with two parts of 64 candidates and 33 reports takes about 105 cycles.
The last occasion of such a group keeps the queue's reads first, and its 33
reports leave at one every two cycles. Each partition ends one beam's search at
a time and an occasion ends with its last part, so at most four occasions end
within one search, and their parts fit the eight candidate regions. The worst
such group is four occasions with two parts of 64 candidates each, on beams at
zone size 1 and scale 0. The testbench's ``end_four`` case has that group, and
its last summary leaves 10,174 cycles after its last sample, 66 cycles within
the bound, on the RTL at 18 lanes. With three of those occasions the last leaves
at 10,061 cycles, and two occasions with 256 candidates each (``end_together``)
at 10,098 cycles.

Back-pressure
-------------

When ``rpt_ready`` stays low, the report queue fills and the resolver waits.
Occasions that end meanwhile keep their slots and candidate regions. Once the
eight regions are taken and one belongs to an occasion that waits only for the
resolver, further candidates wait at the pins, the partitions' searches and
correlators stop, and their rings fill. Once eight occasions are unreported, the
schedule sends no further occasion, and a partition that receives a ``first`` flag for one while
``occ_pending`` is high holds ``smp_ready`` low. Either way samples wait in the
channelizer rather than being lost.

A held flag waits for the schedule's next occasion to be sent, and so for what
that occasion needs. The windows count a held cycle only where waiting could
stop the block, that is where the need frees only when a beam closes and the
beam's samples may wait behind the flag. The needs are taken one by one:

* A top slot frees when its occasion's summary is written. An occasion that
  every partition has ended needs only the resolver and the report queue, so
  its slot frees once the reports drain. Only while all eight slots hold
  occasions that still wait for a partition does the slot depend on a beam.
  The schedule then raises ``occ_full``, which every partition counts.
* Room in a partition frees with an end marker, which needs only the searches
  of the occasion's closed beams and the candidate store. The store keeps a
  candidate waiting only for a region of an occasion that every partition has
  ended, and otherwise counts it as overflow, so regions never wait for a
  beam. The partition counts only while each of the four occasions that it
  holds has a beam there not yet closed.
* A bank frees once its beam has closed in the occasion that holds it and the
  last search has ended. The partition counts while the next occasion needs a
  bank of one of its beams whose beam has not yet closed there. The
  partition reads the next occasion's beams from ``occ_active``.
* Room or a bank in another partition frees by that partition's own
  samples, or, where a flag holds that partition too, by its own windows under
  the same rule, so it counts nothing here.
* The parameter push, ``CTRL.enable`` and the BIST hold free without any beam.

While the report queue is full, the resolver holds an occasion that every
partition has ended, so ``occ_full`` stays low. The windows of occasions whose
beams wait behind the flag then stand still, and those occasions complete
once the reports drain.

Floorplan
---------

The outline follows from the SRAMs, from the synthesized cell area and from
the utilization at which each level still routes. Utilization is
standard-cell area over the area of the rows less the SRAMs and their 5 um
halos, with every register counted as its scan twin, which is 14.52 um2
larger. The figures below are from the synthesis of the RTL frozen after the
area recovery (``runs/sizing.rst``), with ``N_LANES`` = 18. The occasion
handling (design review, OC-1) later added about 17,000 um2 to the partition,
which starts at 62.8% on the same outline by the floorplan check (the pairs one row apart), and the
top's later units fill the spine, whose width is now fixed.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - spine
   * - standard cells with scan registers
     - 556,369 um2
     - 407,282 um2
   * - starting utilization
     - 60.3%
     - 56%
   * - SRAMs and halos
     - 598,189 um2
     - 317,596 um2
   * - size
     - 1,160.16 x 1,311.66 um
     - 392.64 um wide

The partition's starting utilization is the floorplan check's figure on the
release layout. The check sizes each cell from the kit's LEF and reads
556,750 um2 from the release's synthesized netlist, over the 923,546 um2 of
the partition's outline outside the SRAMs and their halos. The 556,369 um2 of
the synthesis report give 60.2% over the same area.

The partitions start below the required 63%, because the layout did not
route at that figure (``runs/layout_part.rst``). The floorplan check holds the
partition's start to within one point of 63%, which the 62.8% of the current
netlist meets, so no miss is listed for it. The partition's height is
set by its column of SRAMs and the bands of logic that their pins face. The
785.44 um of SRAMs need a 90.72 um band in the north, 170.10 um between the
pairs and about 88 um in the south, or about 1,311 um in all. Narrower bands
overflowed in global routing at their openings toward the spine edge, where
the SRAM pins, the lane broadcast and the chain leave. The partition's width then sets its utilization. At
1,129.44 um (63%) the north band's opening needed 356 wires across 192 tracks,
at 1,160.16 um (60.3%) the layout routed with no violation. The spine was
first sized from its cells at 56%, because an earlier grid and route stage
left over 7,000 violations on its north-south wires at 64%
(``runs/layout_top.rst``).

The spine is now fixed at 391.68 um, so that the die stays within the
7.389 mm2 of the outline before the occasion handling while the top's cells
change. In the whole run of ``339e801`` it holds 459,940 um2 of cells,
71,357 um2 more with scan, and 303,586 um2 of SRAMs with halos. An SRAM
stands against a spine edge, so its halo on that side lies in the gap and
takes no row. The cells start at 71.9%, and the floorplan stops beyond 72%.
On the current grid and route stage spines from 64% to 72.9% routed with no
violation (``runs/outline_repairs.rst``, ``runs/latency_repairs.rst``). The
top is placed at a density of 76%, because placed at 80% the resolver's
compare paths missed setup after the repair on the routes. The die adds
two 10.08 um gaps beside the spine, a 39.48 um centre channel and margins of
10.08 um east and west and 10.50 um north and south:

.. code-block:: text

   width  = 2 x 1,160.16 + 391.68 + 2 x 10.08 + 2 x 10.08 = 2,752.32 um
   height = 2 x 1,311.66 + 39.48 + 2 x 10.50             = 2,683.80 um
   area   = 7.387 mm2, aspect ratio 1.026

The channel is the largest multiple of the 0.42 um track pitch under 40 um for
which the die is a whole number of rows, so that the pins of every partition
copy stay on the top's tracks.

The outline is 5.5% over the 7 mm2 limit, and its aspect ratio is 1.026:1
rather than near 1.2:1. The SRAMs cause both misses. The kit's macros are
larger than the estimates in the requirements:

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - area
     - estimate
     - count
   * - symbol buffers
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 0.0963 mm2
     - about 0.07 mm2
     - 16
   * - profiles and report queue
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 0.0932 mm2
     - 0.08 mm2
     - 9
   * - candidates
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 0.0708 mm2
     - 0.065 mm2
     - 2
   * - beam table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 0.0505 mm2
     - 0.03 mm2
     - 1

The 28 SRAMs take 2.571 mm2 against the 2.0 mm2 of the estimates. A
partition's six cover 571,428 um2 against 0.44 mm2, and 598,189 um2 with
their 5 um halos as placed before the pairs were parted, where each pair
shares the halo between its macros and the west edge cuts off most of the
halo on that side. With the
frozen netlist at the required 63% and the spine that routed, the outline on
paper is:

.. code-block:: text

   partition = 556,369 / 0.63 + 598,189 = 1,481,314 um2 (1,129.44 x 1,311.66 um)
   width     = 2 x 1,129.44 + 392.64 + 2 x 10.08 + 2 x 10.08 = 2,691.84 um
   area      = 2,691.84 x 2,683.80 um = 7.224 mm2

This is before any routing margin, and it still misses 7 mm2 by 0.224 mm2,
while the SRAMs alone exceed their estimates by 0.571 mm2. The cell area is
therefore no longer the binding term. The SRAM column also sets the aspect
ratio, because at its height of 1,311.66 um a die of 1.1:1, the least that the
floorplan check accepts, needs partitions about 1,260 um wide and 7.9 mm2.

A deeper two-port macro shared by beams would take less area for each word
but does not help, because it reads too slowly. The kit's 2P 512x32
(685.49 x 219.77 um) and 2P 1024x32 (685.49 x 385.37 um) give their read
data 6.56 ns and 7.41 ns after the clock at the slow corner, the fastest
entries of their timing tables, beyond the 6.51 ns period. A further change
that keeps the peak search's parameters in spare profile words took
30,147 um2 more out of the partition, and its layout at 1,130.40 um overflowed
in the same way (``runs/sizing.rst``). The misses are listed with their
figures. The single-port derivative, described below, replaces the symbol
buffers to bring the outline within 7 mm2.

Partition. The six SRAMs stand on the west edge as three back-to-back pairs
(symbol buffers 0 and 1, symbol buffers 2 and 3, profile 0 and 1), the upper
SRAM of each pair mirrored (MX) so that both pin edges face a band of logic.
The two SRAMs of a pair stand one row (3.78 um) apart, the lower one taking
the row from the band below it: the SRAMs' wells reach their north edges
and their Metal2 comes within 0.03 um of it, so abutted they break the kit's
NW.b and M2.b, which the sign-off's rule check does not see across a
macro's edge (the README, *Building and testing*). The 212
signal pins stand on the east edge on Metal3 and Metal5, with their centres
from 12.18 to 209.58 um above the south-east corner, which is the corner at the
centre channel for ``u_part0`` (the layout of the whole run of ``339e801``).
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

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V. Both levels draw
their grid on Metal1 rails, Metal5 straps running east to west and TopMetal1
straps running north to south. Signals stay on Metal1 to Metal5, and the block
draws nothing on TopMetal2, which carries the chip's trunks. The trunks reach
the block only at five taps per rail, and each tap is a 30 x 30 um TopMetal1
landing for each rail, with the two landings 40 um apart from centre to centre.
Each partition is hardened with its own grid and is fed at the tap over the
middle of its outer edge. The top draws its own grid in the spine, the centre
channel and the margins, and carries the partitions' TopMetal1 straps on across
them.

Taps
~~~~

The landings below are those of the layout of the whole run of ``339e801``,
in die coordinates, except the partition's own, which is in the coordinates of
the partition as drawn (``u_part0``). Sign-off feeds each level at points
inside the landings, listed under ``[power]`` in its configuration: 16 points
on a 7.5 um grid over each partition landing, three points 5 um in from the
die edge over each edge landing of the top, and six over each centre landing.

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` x (um)
     - ``VSS`` x (um)
     - y (um)
     - lands on
   * - north-west
     - 555.16 to 585.16
     - 595.16 to 625.16
     - 2,653.80 to 2,683.80
     - tap pair of ``u_part0``
   * - north-east
     - 2,167.16 to 2,197.16
     - 2,127.16 to 2,157.16
     - 2,653.80 to 2,683.80
     - tap pair of ``u_part1``
   * - south-west
     - 555.16 to 585.16
     - 595.16 to 625.16
     - 0 to 30.00
     - tap pair of ``u_part2``
   * - south-east
     - 2,167.16 to 2,197.16
     - 2,127.16 to 2,157.16
     - 0 to 30.00
     - tap pair of ``u_part3``
   * - centre
     - 1,341.16 to 1,371.16
     - 1,381.16 to 1,411.16
     - 1,326.90 to 1,356.90
     - tap pair of the spine
   * - partition's own, in its coordinates
     - 545.08 to 575.08
     - 585.08 to 615.08
     - 1,281.66 to 1,311.66
     - its tap pair

The edge landings stand at the die edge, over the 10.50 um margin and the outer
19.5 um of the partition. The partition is checked with its own landing as its
only source, and the mirrored copies put ``VDD`` on the side away from the
spine at every edge tap.

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - width
     - place
   * - Metal1
     - both
     - 0.44 um
     - rails along every row of cells
   * - Metal5
     - both
     - 2 um
     - a ``VDD`` strap every 22.68 um (six rows), ``VSS`` 11.34 um above it,
       each midway between two rails, east of the SRAMs and in the bands
       between and above them
   * - Metal5
     - ``VDD``
     - 2 um
     - a strap every 7.56 um in the north 255 um of the core, in addition to
       the ``VSS`` straps of the pattern above
   * - Metal5
     - both
     - 5 um
     - a pair every 20 um over each SRAM, 10 um apart, tied to its Metal4
       supply pins
   * - Metal5
     - both
     - 2 um
     - rungs across the east edge of an SRAM, in every row free of the other
       net (73 in the layout)
   * - TopMetal1
     - ``VDD``
     - 16 um
     - 13 straps on each side of the tap pair at a 40 um pitch, their west
       edges from x = 25.08 to 505.08 um and from 619.08 to 1,099.08 um
   * - TopMetal1
     - ``VSS``
     - 11 um
     - 26 straps, each centred 20 um east of a ``VDD`` strap
   * - TopMetal1
     - both
     - 30 um
     - the tap pair under the landing, running the full height
   * - TopMetal1
     - ``VDD``, ``VSS``
     - 20 um
     - tap bars along the north edge, 2 um in from it, ``VDD`` from
       x = 265.08 to 575.08 um and ``VSS`` from 585.08 to 892.58 um

Every bar joins its landing to the seven nearest straps of its own net on its
own side of the tap, within 300 um. The seven straps of the other net under a
bar stop 2 um below it, at y = 1,287.66 um, and so do their pin shapes. A rail
crossing a TopMetal1 strap of its net is joined to it by a via stack of two
cuts a layer. The rungs get their TopVia1 in a last pass of the grid
generator. The supply pins
of the partition are its TopMetal1 straps.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width
     - place
   * - Metal1
     - spine
     - 0.44 um
     - rails along every row, with via stacks of four cuts a layer
   * - Metal5
     - spine
     - 2 um
     - the partition's 22.68 um pattern, left out in the centre channel
   * - Metal5
     - north and south margins
     - 2.5 um
     - one pair in each margin, 2 um apart, across the full width of the die
   * - TopMetal1
     - spine
     - 12 um
     - four pairs at a 40 um pitch on each side of the centre tap pair
       (five in SP, whose spine is wider), ``VDD`` outermost, 2 um inside
       each spine edge
   * - TopMetal1
     - spine
     - 30 um
     - the centre tap pair, running the full height
   * - TopMetal1
     - centre channel and margins
     - as the partition's strap
     - each partition strap carried on to the partition facing it and to the
       die edge (268 pieces)

A partition strap that stops short under a tap bar is not carried past that
partition edge (56 pieces are left out), because the partition's obstruction
stands there. The spine's SRAMs are turned, so their Metal4 supply pins run
east to west and are tied straight to the TopMetal1 straps above them. The
centre channel carries no Metal5 supply strap, because its west half holds the
148 sample wires on Metal3 and Metal5.

The layouts of 1.0 and of release 1.1 differ from this. The grid generator
counts a power and ground pair as one strap, and their grid script asked it
for twice the pairs, so the spine's pattern ran on over the centre channel to
the north margin. Three straps in 1.0 and four in 1.1 cross the channel over
the width of the die, and one strap of the north margin (``VSS`` in 1.0,
``VDD`` in 1.1) is a 2 um strap of the pattern. SP's grid from release 1.2 on
is as the table gives it, and 1.0 keeps the grid script of its release.

Sizes
~~~~~

Static drop at 1.25 times the peak workload's power must stay within 2% per
rail. The drop of a resistive grid scales with its current, so this is 1.6% at
the workload's own power. It is shared out as 1.0% (12 mV) in a partition, fed
at its own tap alone, and 0.6% (7.2 mV) in the top, fed at the five taps with
each partition drawing its current at its supply pins. The two add, because a
partition's current passes through the top's grid and then through its own.
DC current density at 1.25 times the power must stay under 70% of the LEF
limit on every supply wire and via. The kit's technology LEF gives:

.. list-table::
   :header-rows: 1

   * - layer
     - resistance
     - DC limit
     - 70% of the limit on the grid's shapes
   * - Metal1
     - 0.135 ohm a square
     - 1 mA/um
     - 0.31 mA on a rail
   * - Via1 to Via4
     - 20 ohm a cut
     - 0.4 mA a cut
     - 0.56 mA on a stack of two cuts a layer
   * - Metal5
     - 0.103 ohm a square
     - 2 mA/um
     - 2.8 mA on a 2 um strap, 7.0 mA on a 5 um strap
   * - TopVia1
     - 4 ohm a cut
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopMetal1
     - 0.021 ohm a square
     - 15 mA/um
     - 168 mA on a 16 um strap, 116 mA on 11 um, 315 mA on the tap strap

Current density therefore never sets the TopMetal1 widths, since one 16 um
strap could carry a partition's whole rail. The widths come from the drop and
from the layer's maximum density of 70%. Power straps of 16 um and ground
straps of 11 um in every 40 um cover 67.5% of the layer. Ground is the
narrower one because its drop had room to spare. The pitch matches the 40 um
between the chip's two landings, so the tap pair, widened to the landing's
30 um, keeps the pattern's spacing. TopMetal1 carries no signals, so the straps
cost no routing tracks.

A 16 um strap over the partition's 1,311.66 um height has 1.72 ohm. Fed at its
north end with its load spread evenly along it, it drops half of its current
times that. With a partition's 40.2 mA shared evenly among a net's 27 straps,
that is about 1.3 mV, so most of the 12 mV goes on bringing the current from
the one landing to the 27 straps. The bars hand it to eight straps of each net
at almost the landing's potential, and the other nineteen take theirs sideways
on Metal5. A taller bar lowered the drop but loaded the rails under it, which
it feeds from both ends, so the bars stay 20 um high (``runs/grid_part.rst``).

A Metal5 strap lies midway between two rails, 1.89 um from each, where the
rails' via stacks of the other net stand. A strap wider than about 2.8 um meets
them and the grid generator leaves it out, so the straps are 2 um wide, and the
pitch of six rows keeps every one midway. Each strap, with the 0.24 um spacing
that a wide wire asks, takes about 6 of the 54 Metal5 tracks in a 22.68 um
pitch. The pattern therefore takes 12 tracks (22%), and 24 (44%) in the north
band. Over the SRAMs, which block Metal1 to Metal4, the 5 um straps take 28 of
the 48 tracks in every 20 um (59%).

The extra power straps of the north band date from a wider partition, on which
the tap pair stood east of the symbol buffers and power could cross under the
ground tap strap only on Metal5 (``runs/grid_part.rst``). On this outline the
tap pair stands over the symbol buffers, whose 5 um straps of both nets pass
under it. The band's 32 power straps carry 90 mA together at 70% of the limit.
The rail stacks are kept to two cuts so that the rails near the tap take little
of the sideways current, and the tap pair has none for 70 um below the bars, so
that the current crossing there runs on Metal5.

In the top, each column of two partitions shares one set of TopMetal1 straps,
so each partition is fed at its own edge tap and, through the straps across
the centre channel, from the other partition's. The spine's straps are 12 um
wide in every 40 um, 60% of the layer, and the centre tap feeds them together
with the margin straps, which tie every column of straps to the spine at both
die edges.

Figures at the peak workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the whole run of ``90e5c39`` (``make signoff`` on a clean
checkout), from the sign-off reports of each level (checks ``power`` and
``ir``) and from ``make current-density`` and ``make flat-grid`` on the
layouts and current files of that run. The analysis runs at the typical corner
(1.20 V, 25 C) with ideal supplies at the feed points. The partition's power is
that of its bench running inside the top as ``u_part0``, so it is one
partition's share of the top's workload. The top's sign-off counts each
partition as its abstract, drawing the 50.24 mW of the partition's own run at
its supply pins, so the top's figures are estimates. The figures at 1.25 times
the power are the measured drops and currents scaled by 1.25, which holds for
a resistive grid.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - current per rail
     - ``VDD`` drop
     - ``VSS`` drop
     - limit
     - run
   * - partition, at the workload
     - 50.24 mW
     - 41.9 mA, all through its one tap
     - 0.494% (5.92 mV)
     - 0.480% (5.76 mV)
     - 1.0%
     - whole run of ``90e5c39``, partition report
   * - partition, at 1.25 times the power
     - 62.81 mW
     - 52.3 mA
     - 0.617% (7.40 mV)
     - 0.600% (7.20 mV)
     - 
     - the same, scaled
   * - top, at the workload (estimate)
     - 249.58 mW, 48.60 mW of it outside the partitions
     - 208.0 mA through the five taps together
     - 0.369% (4.43 mV)
     - 0.356% (4.27 mV)
     - 0.6%
     - whole run of ``90e5c39``, top report
   * - top, at 1.25 times the power (estimate)
     - 311.98 mW
     - 260.0 mA
     - 0.461% (5.54 mV)
     - 0.445% (5.34 mV)
     - 
     - the same, scaled
   * - both levels added, at 1.25 times the power (estimate)
     - 
     - 
     - 1.078% (12.9 mV)
     - 1.045% (12.5 mV)
     - 2%
     - both reports, scaled

The worst points lie near the partition's north edge east of its tap
(``VDD``) and in its south-east corner (``VSS``), and in the north half of
the spine.

Flat grid and tap currents
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off reports give the drop per rail but no current per landing, and
the top's abstract joins the partitions' straps nowhere, so the split of the
current among the five taps cannot come from them. ``make flat-grid`` builds
the whole grid in one piece instead: each partition's own grid and cells,
written out of its final layout, take the place of its abstract in the routed
top, every cell draws the power that the sign-off's workload report gives it,
and the rails are fed at the top's sign-off points. The router's drop analysis
solves each rail with the technology LEF's resistances and writes its network,
and ``scripts/tap_currents.py`` solves that network again and sums the current
at each tap's feed points. The network as written must give the router's worst
drop, and the taps together must carry the cells' whole current. The drop
analysis adds misplaced resistors under TopVia1 arrays of one row and 32 cuts
or more, which tie Metal5 nodes under the tap straps to points of the strap
hundreds of microns away, so the check leaves them out before it shares the
current (``tools/README.rst``). This is the flat-grid model, and the figures
below are its own, from ``make flat-grid`` in the whole run of ``90e5c39``.

.. list-table::
   :header-rows: 1

   * - tap
     - ``VDD`` (mA)
     - ``VSS`` (mA)
     - ``VDD`` and ``VSS`` at 1.25 times the power (mA)
   * - centre
     - 45.65 (22.0%)
     - 44.09 (21.2%)
     - 57.07, 55.11
   * - north-west
     - 40.52 (19.5%)
     - 41.01 (19.7%)
     - 50.65, 51.26
   * - north-east
     - 40.69 (19.6%)
     - 40.90 (19.7%)
     - 50.86, 51.13
   * - south-west
     - 40.48 (19.5%)
     - 41.05 (19.7%)
     - 50.60, 51.31
   * - south-east
     - 40.64 (19.5%)
     - 40.94 (19.7%)
     - 50.80, 51.17
   * - all five
     - 207.98
     - 207.98
     - 259.98, 259.98

The centre tap carries a little more than a fifth of each rail's current, and
the four edge taps share the rest almost evenly. The flat-grid model's drop,
with both levels solved together, is 8.62 mV (0.719%) on ``VDD`` and 9.49 mV
(0.791%) on ``VSS`` at the workload, and 10.78 mV (0.898%) and 11.86 mV
(0.988%) at 1.25 times the power, within the 2% for both levels together.

The model counts each Metal1 rail's resistance along its whole length. The
sign-off's analysis ties a cell's supply pin to every rail node under it, and
the pin is a strip over the rail as wide as the cell, so under a run of
abutting cells its rail has no resistance. The model therefore reads above the
sign-off. To check the model, ``make flat-grid`` solves the partition alone,
fed at its own tap, once as the model and once with its rails tied under the
cells as the sign-off ties them, and fails when the tied figure misses the
sign-off's by more than 0.5 mV, unless the miss is listed in
``signoff/pending``. In the whole run of ``90e5c39`` the partition reads
8.37 mV on ``VDD`` in the model and 5.49 mV with its rails tied, where its
sign-off reads 5.92 mV, and 8.97 mV and 5.69 mV on ``VSS`` against the
sign-off's 5.76 mV: both within 0.5 mV. On earlier layouts the ``VDD``
figure lay up to 1.6 mV below the sign-off's; on the layout of ``9449769``
that gap was traced to the sign-off's drop analysis, which passes a rail's
current through Metal1 rectangles a few nanometres wide where the pin tabs
of two cells nearly meet (``runs/grid_tied.rst``), and the miss was listed
until the run of ``90e5c39``. The tap currents and flat drops above
therefore rest on a model that this layout confirms on both rails to
0.5 mV. The
flat-grid model's drop lies below the sum of the two levels' sign-off drops,
because in the flat grid each partition is fed through the shared straps
from two taps, where the level-by-level figures feed it from one and add the
top's drop to it. The runs are recorded in
``runs/grid_flat.rst`` and ``runs/grid_channel_model.rst``.

Current density
~~~~~~~~~~~~~~~

Current density is judged on every resistor of the sign-off's current files at
1.25 times the power. At the top the resistors inside the partitions' supply
pins are left out, because the partition's own run covers them.

.. list-table::
   :header-rows: 1

   * - layer
     - partition, worst
     - top, worst (estimate)
     - limit
   * - Metal1
     - 40.4%, ``VDD`` rail at the north edge, beside the power landing
     - 32.2%, ``VSS`` rail near the die centre, north of the centre landings
     - 70%
   * - Via1 to Via4
     - 13.8%, ``VSS`` stack of two cuts under the ground landing
     - 9.0%, ``VDD`` rail stack of four cuts under the centre power landing
     - 70%
   * - Metal5
     - 19.1%, ``VDD`` 5 um strap at the east edge of symbol buffer 0
     - 31.7%, ``VSS`` 2 um strap across the die centre, at the east edge of
       the centre ground tap strap
     - 70%
   * - TopVia1
     - 26.6%, ``VDD`` under its landing
     - 10.1%, ``VSS`` on the spine strap east of the centre ground tap strap
     - 70%
   * - TopMetal1
     - 8.0%, ``VSS`` tap bar at the landing
     - 4.6%, ``VDD`` centre tap strap
     - 70%

Both levels pass with no resistor above 70% (``make current-density`` in the
whole run of ``90e5c39``, 513,819 resistors in the partition and 485,852 in the
top).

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
The tree builder balances them to the latest register in a partition's timing
view, not to the bulk of its registers, so each partition clock pin is driven
through two 8x buffers of its own, which delay the partitions' registers by
about 0.2 ns at the slow corner. Inside a partition an 8x clock buffer whose
branch spans more than 380 um is replaced by a 16x one. Over an SRAM the
router has Metal5 alone, so a tree net whose loads stand on both sides of an
SRAM stack is routed round it and arrives later than the tree builder, which
takes straight wires, balanced it for. After the tree, each load of a tree
net that is reached only round the SRAMs (gaps under 20 um between them, or
beside the core's edge, count as blocked) moves to the nearest net of the
same branch and depth that reaches it straight and has room for it. A load
with no such net, as on a gated branch's first net, stays and is counted in
the layout's log. SRAM clock pins may be
up to 0.3 ns early against the registers that capture their data, within the
skew limit.

Clock gates (``sg13g2_slgcp_1`` behind a wrapper, test enable from ``scan_en``)
stand only in the partition. There are four on every group of five lanes, one on
the derotator pipeline, one on each of words 0 to 2 of every beam in the
parameter banks (24), and five in each peak-search engine, four on its datapath
registers and one on its limit quotient. A partition of 18 lanes has 51.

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

In a partition one March sequencer drives the four rings and the two profile
memories, and checks their read data as eight 32-bit words. A ring is written
through port A and read through port B in every element. Port A's read path and
port B's write path are not used in function and are not tested. The top runs
one sequencer each for the beam table, the two candidate memories and the report
queue. Single-port memories run every element on their only port.

Single-port derivative
----------------------

Foremast-PRACH-SP is a derivative of release 1.0 made to bring the outline
within 7 mm2. Its symbol buffers are single-port 256x32 SRAMs, where the
requirements name two-port ones, and this is SP's one deviation from the
requirements. Every other unit, port, clock, mode, budget and limit is that of
1.0, and 1.0 remains the design to the requirements and builds unchanged. SP
replaces two of 1.0's RTL files, the symbol writer and the ring's SRAM
wrapper, and has its own sign-off levels, ``prach_part_sp`` and
``prach_top_sp``, with 1.0's limits. Module and instance names are those of
1.0, so each ring's SRAM stays at ``u_symbol_writer.g_beam[B].u_ring.u_macro``.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0
     - SP
   * - symbol buffer of a beam
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um (0.0963 mm2),
       port A writes and port B reads
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um (0.0495 mm2),
       one port for writes and reads
   * - read data after the clock, slow corner
     - 5.25 ns
     - 5.13 ns
   * - a partition's six SRAMs
     - 571,428 um2, and 598,189 um2 with halos as placed
     - 384,315 um2, and 424,397 um2 with every halo whole
   * - the block's 28 SRAMs
     - 2.571 mm2
     - 1.823 mm2

The read times are the fastest entries of the macros' tables at the slow
corner. As in 1.0, ``DOUT`` goes straight into a register beside the macro.

Ring port
~~~~~~~~~

A ring's one port makes one access a cycle, and the correlator's read has
priority. The wrapper takes the read address while the read enable, a
registered output of the symbol reader, is high, and the write address
otherwise.

.. list-table::
   :header-rows: 1

   * - cycle
     - access at the ring's port
   * - the symbol reader reads the ring
     - that read
   * - the ring is not read and the write buffer holds an entry of the ring
     - the head entry's write, if the head belongs to the ring and has a byte
       enabled
   * - the ring is not read and the buffer holds no entry of the ring
     - the writer's word for the ring, if any, straight from the derotator's
       output as in 1.0
   * - memory BIST
     - the March sequencer's write or read

Write buffer
~~~~~~~~~~~~

One buffer of four entries in the symbol writer is shared by the four rings.
An entry holds one word write and the descriptor push that rides with it:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - ring
     - 2
   * - word address
     - 8
   * - data
     - 32
   * - byte enables
     - 4
   * - descriptor push, close marker, first symbol, bank
     - 4

A write to ring r enters the buffer in a cycle in which ring r is read. It
also enters while the buffer holds an entry of ring r, so that a ring's words
reach it in order. Otherwise it goes straight into the ring. The head entry
goes into its ring in any cycle in which that ring is not read, and entries
leave in the order in which they came, so an entry of one ring can wait behind
the head entry of another. A close marker for a ring with entries in the
buffer enters as an entry with no byte enabled, and its push is made when it
leaves. Only one ring is read at a time, so a write to any other ring goes
straight through unless that ring still has entries. Nothing is forwarded from
the buffer to the read path.

The RTL asserts that the buffer is never written when full, that no ring
holds more than 256 reserved words, that no read addresses a word that an
entry in the buffer will still write, that no entry left in the buffer
addresses a word of a symbol when the symbol is queued, that no word waits
more than nine cycles (below), and that a ring's port never takes a write and
a read in the same cycle.

Buffer depth
~~~~~~~~~~~~

The buffer holds at most three entries, counting one that enters in the
current cycle, so the fourth entry is spare. The bound follows from the read
pattern and from the phases of the samples.

Count the cycles of a pass by the sample whose word is fetched, c = 0 to 138.
The ring is read in every cycle except c = 4g + 3, because sample 4g + 3 takes
no new word, which gives 105 reads and 34 idle cycles in a 139-cycle pass.
Passes of a job run back to back, so c = 136 to 138 of one pass and c = 0 to 2
of the next are six reads in a row. An idle cycle therefore comes at least
every seven cycles, also across a pass end. A pass on a ring that follows a
pass on another ring starts with only three reads.

The sequencer issues at most one command every eight cycles. Sample n of a
symbol fills bits 24n to 24n + 23, so a sample of phase n mod 4 = 0 or 3 writes
one word and a sample of phase 1 or 2 writes two, in the cycle of its command
and the next. A close marker writes nothing. A symbol starts again at phase 0
after sample 138, which is of phase 2, and an occasion starts with a new
symbol, so no beam gives more than two two-word samples in a row. This rule
bounds the buffer, and the eight-cycle slot alone would not. Two writes in
every eight cycles are 0.25 a cycle, more than the 34 idle cycles of a pass
can take out (0.245 a cycle).

Take the number of entries at each command of the ring's beam, before its
first write. Eight cycles within a pass hold two idle cycles of the ring, so
after a two-word sample the number is no higher at the next command, and after
a one-word sample or a marker it is one lower, down to zero. The pass end
puts seven cycles between the idle cycles c = 135 and c = 3, so a command at
c = 132 to 134 or 136 to 138 has only one idle cycle in its eight, and there
the number can rise by one. The commands
before and after it have two idle cycles each, so this happens once in each
pass end. The beam's next one-word sample, at most two commands later, takes
the number back to zero long before the next pass end. The number at a
command is therefore at most one, and with the two words of a sample the
buffer holds at most three entries. A ring that is no longer read takes its
entries one a cycle once they reach the head, so entries of other rings never
raise the count above that of the ring being read.

The worst case has a beam's samples of phase 1 and 2 across a pass end, on the
ring being read:

.. list-table::
   :header-rows: 1

   * - c
     - ring
     - write or drain
     - entries after the cycle
   * - 132
     - read
     - sample of phase 1, first word enters
     - 1
   * - 133
     - read
     - second word enters
     - 2
   * - 135
     - idle
     - head written
     - 1
   * - 136 to 138, 0
     - read
     - none
     - 1
   * - 1
     - read
     - sample of phase 2, first word enters
     - 2
   * - 2
     - read
     - second word enters
     - 3
   * - 3
     - idle
     - head written
     - 2
   * - 7
     - idle
     - head written
     - 1
   * - 9
     - read
     - sample of phase 3, its word enters behind the last entry
     - 2
   * - 11
     - idle
     - head written
     - 1
   * - 15
     - idle
     - head written
     - 0

A word waits at most nine cycles in the buffer, as the words of c = 133 and
c = 2 do here.

Ring space
~~~~~~~~~~

A ring's space is reserved when the sequencer issues the sample, exactly as in
1.0. The writer counts the words reserved in each ring (``held``), the ring
has room while ``held < 256``, ``held <= 256`` is asserted, and ``smp_ready``
does not depend on the buffer. Counting the space when a word leaves the
buffer fails (design review, SP-1). With ``rpt_ready`` low, ring 0 fills. A
sample issued at 255 words reaches the writer seven to eight cycles later, so
the next issue slot still sees 255 and ``held`` reaches 257. A test for
``held != 256`` then reads as room again, and new samples overwrite a symbol
that is not yet correlated. The rewind of an early ``first`` would subtract
words not yet counted in the same way.

Symbol queue
~~~~~~~~~~~~

A symbol's descriptor, like a close marker, is pushed into its beam's queue
only when the symbol's last word has gone into the ring, straight or from the
buffer. The correlator therefore never reads a word that is still in the
buffer, and the buffer needs no forwarding (design review, SP-5). A forwarded
word would also be wrong, because an entry holds only its own sample's bytes
(word 103 takes bytes from samples 137 and 138), and a symbol is read over
150 cycles after its last write, so the forwarding would be dead logic beside
the read path. The read data still goes straight from the macro's output to
the read register. A symbol is queued at most nine cycles later than in 1.0.
Correlation takes the cycles of 1.0, and the latency, symbol and stall
figures of 1.0's workload run are also SP's targets.

Memory test
~~~~~~~~~~~

Memory BIST keeps 1.0's five groups, its run bits and status crossings and its
IEEE 1687 network. The partition's March sequencer drives each ring's single
BIST port as it drives a profile SRAM's port, running the write element and
the read elements on the one port and never both in a cycle (design review,
SP-2). Scan, clock gating and every other unit are those of 1.0.

The testbench and its cases are those of 1.0. Its memory-fault cases name a
ring at its 1.0 instance path, which SP keeps, and SP's configurations map the
single-port macro to a fault model of its own, in which a case's read-port
fault holds a bit of the single port's read data. A stuck-at-1 or
stuck-at-0 read bit must fail its partition's group alone. The 1.0 case that
holds a bit of the write-only port A, and expects every group to pass, has no
counterpart in a single-port ring. It stays in, and SP's run records say
whether it fails there or passes without testing anything. A stuck bit of the
single port's write data must fail its partition's group alone as well. The
testbench has no such case, so the rings' self-test runs the memory test with
one (``make ring-selftest VARIANT=sp``).

Floorplan
~~~~~~~~~

SP's outline is derived as 1.0's is, from 1.0's synthesized cells, SP's SRAMs
and the utilizations at which 1.0 routed. The partition is drawn anew for its
smaller SRAMs, and the spine is sized anew over the shorter die. Every size
below is an estimate, which the layout of SP replaces.

The rings fit two abreast (2 x 426.64 um with halos), so a partition holds
its SRAMs in four rows instead of six. The SRAM block is 475.12 um high
against 785.44 um in 1.0, and about 827 um with 1.0's bands of logic, so the
SRAMs no longer set the partition's height.

Each SRAM with a whole 5 um halo takes 426.64 x 128.78 um (a ring) or
794.48 x 128.78 um (a profile SRAM). Halos that abut or meet the partition's
edge are shared or cut off, which in 1.0 took 623,685 um2 down to
598,189 um2, so the figure below is an upper bound. The cells are 1.0's
556,369 um2 and the write buffer's. The buffer has 220 registers (four
entries of 50 bits, four valid bits, two 2-bit pointers and four 3-bit
counts), 13,970 um2 as scan registers, and multiplexers that load the
entries, select the head and steer each ring's port, taken as about
10,000 um2. Until SP is synthesized the buffer is taken as 24,000 um2 in all:

.. code-block:: text

   SRAMs and halos    = 4 x 54,942.7 + 2 x 102,313.1           = 424,397 um2
   partition at 63%   = (556,369 + 24,000) / 0.63  + 424,397   = 1,345,618 um2
   partition at 60.3% = (556,369 + 24,000) / 0.603 + 424,397   = 1,386,866 um2
   spine at 56%       = 407,282 / 0.56 + 317,596               = 1,044,885 um2

Without the buffer the partition would take 1,307,522 um2 at 63%, and every
10,000 um2 of buffer cells adds 15,873 um2 to it. The spine's width is its
area over its rows, the die height less the two 10.50 um margins, rounded up
to the 0.48 um site. As in 1.0, the die is two partitions, the spine, two
10.08 um gaps and two 10.08 um margins wide, and two partitions, the 39.48 um
channel and two 10.50 um margins high:

.. list-table::
   :header-rows: 1

   * - start utilization, die height
     - partition (um)
     - spine (um)
     - die (um)
     - area, aspect ratio
   * - 63%, 2,310 um
     - 1,196 x 1,125
     - 456.96
     - 2,890 x 2,310
     - 6.68 mm2, 1.25:1
   * - 63%, at 1.2:1
     - 1,171 x 1,149
     - 447.36
     - 2,830 x 2,358
     - 6.67 mm2, 1.20:1
   * - 60.3%, 2,310 um
     - 1,233 x 1,125
     - 456.96
     - 2,963 x 2,310
     - 6.85 mm2, 1.28:1
   * - 60.3%, at 1.2:1
     - 1,192 x 1,164
     - 441.60
     - 2,865 x 2,388
     - 6.84 mm2, 1.20:1

Even at 1.0's routed start of 60.3% the outline stays within 7 mm2, by about
2%. The partition starts at 63%, or the layout record shows why it cannot.
The outline is frozen only after trial routes of both levels. The channels (at
most 40 um), the pin edges, the five taps per rail (two north, two south and
one over the spine), the tap in the middle of each partition's outer edge and
the grid's layers and pattern are those of 1.0, at the new coordinates.

The layout replaced these estimates as follows. SP's partition synthesizes to
about 600,000 um2 of cells with each register counted as its scan twin, and
its SRAMs stand in four rows from the west edge: the rings two abreast, two
halos apart, in one back-to-back pair under the 90.72 um north band, and the
profile pair under the 196.56 um inner band, where global routing crowds. With
the halos clipped at the edge and shared between the rows of a pair, the
SRAMs and halos take 405,919 um2 of the partition. The partition is
1,152.90 um high (305 rows), and 63% then gives a width of 1,176.00 um. The
top's spine at 56% is 507.36 um wide, and the die is 2,899.68 x 2,366.28 um
(6.861 mm2, 1.225:1) with a 39.48 um channel. The outline was first frozen at
1,176.00 x 1,126.44 um after trial layouts of both levels
(``runs/layout_sp.rst``), and grew by seven rows of the inner band when the
occasion handling (design review, OC-1) added about 21,000 um2 of cells to
the partition (``runs/repairs.rst``). The die is lower than 1.0's, so the
beam table stands 110 um below the north edge instead of 150 um, which keeps
it clear of the centre channel's pin band. The spine keeps its 507.36 um as
the top's cells change. In the whole run of ``d100342`` its cells start at
60.9%, with the SRAMs' halos counted on every side, against the floorplan's
limit of 62%, and the top is placed at a density of 72%.

.. list-table::
   :header-rows: 1

   * - item
     - estimate at 63%
     - layout
   * - partition
     - 1,196 x 1,125 um
     - 1,176.00 x 1,152.90 um (1.356 mm2), 63.2% by the floorplan check
   * - spine
     - 456.96 um
     - 507.36 um
   * - die
     - 2,890 x 2,310 um, 6.68 mm2, 1.25:1
     - 2,899.68 x 2,366.28 um, 6.861 mm2, 1.225:1

The partition's own tap lands at the middle of its north edge, VDD from 553.00
to 583.00 um and VSS from 593.00 to 623.00 um, and the top's five taps stand
at the partitions' tap straps and over the spine as in 1.0 (integration
notes of the single-port derivative, *Supplies*).

Spare cells
-----------

From release 1.2, both levels of SP carry clusters of spare cells, so that a
change after tape-out can be made in the metal layers alone. A cluster holds
20 cells, 77.76 um of row in all (293.9 um2), in four rows:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_inv_2``
     - 2
     - polarity, or a second stage
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a gate in a next-state or enable path
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a masked or forced term
   * - ``sg13g2_mux2_1``
     - 1
     - a register's hold, or a read-back bit
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or a parity term
   * - ``sg13g2_buf_4``
     - 1
     - a net whose slew or load grows with the change
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new status or pipeline bit, scan-ready
   * - ``sg13g2_antennanp``
     - 2
     - a diode for a rerouted net, since a metal-only change adds no cell
   * - ``sg13g2_tielo``
     - 4
     - the 28 gate and flop inputs, at most 8 on each
   * - ``sg13g2_tiehi``
     - 1
     - the flops' ``RESET_B``

Instances are named ``spare_cNN_<cell>``, with ``_0`` and ``_1`` where a
cluster holds two of a kind (``spare_c07_nand2_1_0``), and the tie nets
``spare_cNN_tielo_net_K`` and ``spare_cNN_tiehi_net``. The four tie-low cells
take the inputs in the order of the table, eight each, so the fourth drives
four. Every gate output is left open and the diodes are placed unconnected.
Each flop's ``D``, ``SCD`` and ``SCE`` are tied low and its ``RESET_B`` high, so
its output is 0 from its first clock edge in every mode.

Placement
~~~~~~~~~

A square grid of pitch p leaves no point farther than p (Manhattan) from a
grid point when the points stand half a step in from the edges. The grid
spans each level's rows in the fewest steps of at most p each way, and each
grid point takes the nearest place within half a step where the cluster's
four rows are free and 10 um clear of every macro, so no cluster stands in an
SRAM's halo or a channel. A row point left more than 145 um from every
cluster, beside an SRAM whose grid point found no place, gets a cluster of
its own. The area alone would give 0.90 mm2 / (0.15 mm)2 = 40 clusters in the
partition and 0.74 mm2 / (0.152 mm)2 = 32 in the spine. The clusters moved
beside the SRAMs and those added at their edges take the counts higher:

.. list-table::
   :header-rows: 1

   * - level
     - p
     - grid
     - clusters
     - spare cells
     - farthest logic cell
   * - ``prach_part_sp``
     - 150 um
     - 8 x 8
     - 57, 3 of them in gaps
     - 1,140
     - 143.8 um
   * - ``prach_top_sp`` (spine)
     - 152 um
     - 4 x 16
     - 53, all on the grid
     - 1,060
     - 138.3 um

The figures are those of the whole run of ``d100342`` (``make check-spares
VARIANT=sp``), whose spine is 507.36 um wide. Clusters are created after the
chains are stitched and before global placement, which places the logic
around them. The spare gates and ties are dont_touch, so no repair step
removes or resizes them. The flops are left free, since the tree builder
must connect their clock pins.

The start utilization is taken from the synthesized netlist, which holds no
spare cell, and is 63.2% in the partition. The spare cells add
0.017 mm2, 64.9% counted with them, below the placer's density target of
72%. The floorplan check gives both figures.

Clocks, ties and scan
~~~~~~~~~~~~~~~~~~~~~

A spare flop's clock pin is a sink of its level's ``clk`` tree, built and
balanced with the other sinks, so an ECO that uses it moves no clock. In the
top, the two clusters nearest the centre of the AHB-Lite slave's registers
clock their flops from ``hclk`` and the two nearest the TAP's from ``tck``.

The flow's tie check stops on a tie cell with more than 8 loads or with a
buffer or inverter load. It exempts ``spare_c*_inv_2_*`` and
``spare_c*_buf_4``, whose outputs are open. Spare flops join no chain, and the
20 chains keep the members and lengths of release 1.1. The floorplan check
and the chain trace of the project's scan checks leave out registers named
``spare_c*`` and report their number, and fail on any other register outside
the chains. Besides the spare flops, only the ``tck`` domain's registers (the
TAP and its IEEE 1687 network) stand outside the chains.

Metal-only ECO
--------------

The frozen design's RTL and scripts stay as they are, so ``make`` rebuilds the
released database, and an ECO is a script on that database. An RTL or test
change goes into ``eco/`` as a patch that ``make`` applies to a copy. The
release commits the sha256 digests of both levels' final DEF and GDS in
``eco/base_sp.sha256``, and the stage stops unless the base it reads matches
them. No script or setting that builds a released base changes after the
release.

The change list names nets to create and pins of existing instances, spare
cells among them, to connect or disconnect:

.. list-table::
   :header-rows: 1

   * - line
     - effect
   * - ``net NAME``
     - creates an empty net
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net
   * - ``connect INSTANCE PIN NET``
     - puts an unconnected pin on the net

Any other line, or a line with the wrong number of names, is refused before
the database is read. A name is given as the database writes it, with
brackets escaped (``u_core_regs.dropped\[3\]$_DFF_PP0_``).

The stage, ``make VARIANT=sp metal-eco-part`` and then ``metal-eco-top``
(``PART_CHANGES`` and ``TOP_CHANGES`` name the lists), works on a copy in
``build/prach_part_sp_eco`` and ``build/prach_top_sp_eco``:

1. It checks the base's digests and reads its final database.
2. It applies the list, lifting a pin's dont_touch for the edit alone.
3. At the top, where a partition pin reaches a spare gate, it connects the
   nearest free spare diode to that net, as the base puts a diode beside every
   gate that a partition pin reaches.
4. It removes the wires of the touched nets alone and routes them again,
   globally and in detail, with the base's settings.
5. It connects the nearest free spare diode to any net over the antenna ratio
   and routes that net again, up to three times.
6. It fills as the base did, and stops if any instance was added, removed,
   moved or resized, fill included.
7. It writes the netlist, DEF and parasitics, and ``make`` streams the GDS,
   times every mode and corner, and writes the partition's views, which the
   top's ECO reads.

Each level's ECO has a sign-off configuration of its own,
``signoff/prach_part_sp_eco.toml`` and ``signoff/prach_top_sp_eco.toml``. It
shares every setting but its files with SP's configuration through
``signoff/prach_*_sp_common.toml``, so it holds the same locked limits, and its
``[frozen]`` table starts from the base's final DEF and keeps the base layers,
placement, pins, pin order and outline. The sign-off itself thus proves the
change metal-only. An ECO in a partition is signed off at the partition and
then at the top with the partition's new views and layout
(``make VARIANT=sp signoff-eco``).
