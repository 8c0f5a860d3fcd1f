Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and mode changes, and budgets. A second review of the
plan added the cases RC-1 to RC-5, and runs on the RTL found RT-1 to RT-3. Each finding below was shown with a failing
case, and the design carries its fix. The last column names the testbench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Back-to-back occasions shared one parameter set, so the push for occasion
       n+1, which lands within 74 cycles of n's last sample, gave n's late
       candidates n+1's delay.
     - Two parameter banks per partition, selected by occasion number; whole-beam
       commits of the beam table; candidates carry their cell.
     - run ``params``
   * - DR-2
     - high
     - Zones cut on uncorrected lags put two preambles (corrected lags 36 and 40,
       zone size 13, delay 5) into one zone, and one was lost.
     - Lags are corrected by the beam's delay before zones are cut.
     - run ``detect``
   * - DR-3
     - high
     - A status read during a core reset stalled the bus for the whole reset, and
       after an AHB-Lite reset the first read returned the aborted read's data.
     - Each domain's reset state is synchronized into the other; core-side
       addresses give ERROR during a core reset; either reset clears both halves
       of the handshake.
     - runs ``reset_core``, ``reset_host``, ``reset_tap``
   * - DR-4
     - high
     - One lost ``first`` flag kept a partition from closing, the store filled
       and every stream stalled until reset; an early flag had no outcome.
     - A beam closes after R x 139 samples, on an early flag (incomplete), when
       its flag is missing half a symbol after the occasion opened, or when the
       window of R + 1 symbols has passed; inactive beams close at once.
     - run ``flags``
   * - DR-5
     - high
     - The unit estimates summed to 29,800 cells a partition, and a 63%
       partition with the drawn SRAMs pushed the outline past 7 mm2.
     - Units brought to 28,000 cells; spine 370 um, gaps and margins 10 um,
       halos 5 um; outline 2,880 x 2,420 um with under 0.5% slack, a miss listed.
     - first synthesis and the floorplan check
   * - DR-6
     - medium
     - The 21-bit profile field wrapped after two repetitions of a strong
       preamble and read zero after twelve.
     - Each symbol's power is scaled to 17 bits and the 21-bit sum saturates.
     - run ``reps12``
   * - DR-7
     - medium
     - Noise taken as the mean of all 139 powers let a terminal at 316 times the
       noise hide a second one at 25.
     - Noise is the mean of the powers below a first threshold.
     - run ``detect``
   * - DR-8
     - medium
     - With one sample a word, the ring was overwritten 8,690 cycles after a
       symbol, so two roots needed 20 lanes.
     - Four samples in three words; the ring holds 2.4 symbols; two roots from
       18 lanes.
     - runs ``workload`` (``stall_cycles``) and ``bursty``
   * - DR-9
     - medium
     - Skid buffers at the west pins stood in the centre channel, whose 190
       tracks already carry 148 sample wires.
     - Ingress flops in the spine; the channel holds wires and repeaters only.
     - floorplan check (no cell in the channel)
   * - DR-10
     - medium
     - BIST could start in mid-traffic, send March data as reports and drop
       samples, and a done that crossed before fail read as a pass.
     - Starting BIST holds the functional interfaces until ``rst_n``; fail
       settles before done rises.
     - run ``mbist``
   * - DR-11
     - low
     - The latency table left out the peak search, the candidate transfer and
       the report queue.
     - Table corrected; with the engine as built, 8,782 cycles at 20 lanes and 9,894 at 18.
     - ``FIGURE latency_cycles`` in runs ``workload`` and ``overflow``
   * - RC-1
     - high
     - A bank switch at each beam's ``first`` flag gave occasion n's last symbol,
       still queued for the correlator, the parameters of n+1, and let the push
       for n+2 overwrite a bank that n's search still needed.
     - The bank travels with each buffered symbol and close marker, and is
       chosen by occasion number; a bank takes a push only after the end marker
       of the occasion that used it.
     - run ``params``
   * - RC-2
     - high
     - A push between the word commits of one beam's update sent a mixed set of
       old and new parameters.
     - Software writes a beam's four words into staging registers and commits
       them with one ``COMMIT`` write; the push reads a beam only between
       commits.
     - run ``params``
   * - RC-3
     - high
     - Samples launched while the partition's ``smp_ready`` was crossing the two
       boundary flops were counted as sent and lost, so later symbols were
       misaligned.
     - The partition lowers ``smp_ready`` while it still has room for four
       samples, and the top sends only while its registered copy is high;
       candidates move one word per grant pulse.
     - run ``bursty``
   * - RC-4
     - high
     - Long report back-pressure had no defined outcome: a full store would
       either overwrite an occasion or stall the search while the correlator
       overwrote its profile.
     - A candidate memory is reused only after its reports are queued; a search
       finishes before its profile is reused; a ``first`` flag for an occasion
       not yet sent is held with ``smp_ready`` low; windows count only cycles
       with ``smp_ready`` high.
     - run ``backpressure``
   * - RC-5
     - medium
     - One lost flag in a run of back-to-back occasions kept the beam's window
       open into the next occasion, so it took the wrong flag, the wrong bank
       and missed the latency limit in each later occasion.
     - A beam whose flag has not arrived half a symbol after the occasion opened
       closes as missing, its next flag joins the next occasion, and banks follow
       the occasion number.
     - run ``flags``
   * - RT-1
     - high
     - Found by a directed run on the RTL. An occasion closed by its window
       while the next occasion (R = 1) already had a flag waiting. The held
       flag lowered ``smp_ready``, the windows stopped counting and the block
       stalled until reset.
     - Windows also count the cycles in which a held flag waits for an older
       occasion that is still open in the partition.
     - run ``flags`` (window expiry followed by an R = 1 occasion)
   * - RT-2
     - high
     - Found by a directed run on the RTL. The only active beam of a partition
       lost its flag, so the occasion never opened in that partition, was never
       ended and was never reported.
     - Each partition reports the occasions it opens (``occ_opened``), the top
       returns their OR (``occ_started``), and a partition opens an occasion on
       its own flag or on that signal. An occasion in which no beam of any
       partition gets its flag still never opens.
     - run ``flags`` (the only active beam of partition 1 loses its flag)
   * - RT-3
     - low
     - Found by reading the RTL. The candidate store gave grants two cycles
       before the partitions left reset.
     - The store waits four cycles after its reset is released.
     - runs ``reset_core`` and ``workload``
