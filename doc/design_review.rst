Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and mode changes, and budgets. A second review of the
plan added the cases RC-1 to RC-5, and runs on the RTL found RT-1 to RT-3. Each
of these was shown with a failing case, and the design carries its fix. The last
column names the testbench run (``+test=NAME``) or flow run that covers it.

The area recovery, a later change of the architecture, was reviewed the same way
(AR-1 to AR-29). A row without a failing case gives the condition that the
review set, and a change that was dropped says so. The single-port derivative
(SP-1 to SP-5) was reviewed against the 1.0 RTL, testbench and the kit's
views; its rows name the runs of the SP levels ``prach_part_sp`` and
``prach_top_sp``. The spare cells and the metal-only ECO stage of release 1.2
(SC-1 to SC-5) were reviewed against the flow's scripts and checks, the
sign-off configurations, the kit's slow Liberty and the sign-off manual. Runs
of the testbench with skewed reset arrivals found RT-4 to RT-7 and a run of
overlapping occasions found OC-1. The occasion handling that mends OC-1, a
change of the architecture, was reviewed the same way against the requirements,
the plan and the documents (OC-2 to OC-7). A run of a long occasion
overtaken by sixteen shorter ones found OC-8, and runs of four occasions that
end together and of random tables with more than 32 keys found OC-9 and
OC-10.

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
     - Two parameter banks for each beam, taken in turn by its occasions (OC-1);
       whole-beam commits of the beam table; candidates carry their cell.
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
     - ``FIGURE latency_cycles`` in run ``workload``, and the 10,240-cycle
       check in run ``overflow``
   * - RC-1
     - high
     - A bank switch at each beam's ``first`` flag gave occasion n's last symbol,
       still queued for the correlator, the parameters of n+1, and let the push
       for n+2 overwrite a bank that n's search still needed.
     - The bank travels with each buffered symbol and close marker; a bank
       takes a push only after the partition reports it free, once the beam's
       search in the occasion that used it has ended (OC-1).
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
     - The partition keeps room for the two samples that can follow the fall
       of ``smp_ready`` at its ports, and the top sends only while its
       registered copy is high;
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
       its own flag or on that signal. An occasion with active beams none of
       which gets its flag still never opens.
     - run ``flags`` (the only active beam of partition 1 loses its flag)
   * - RT-3
     - low
     - Found by reading the RTL. The candidate store gave grants two cycles
       before the partitions left reset.
     - The store waits four cycles after its reset is released.
     - runs ``reset_core`` and ``workload``
   * - AR-1
     - high
     - Derotator coefficients looked up from the phase register. The phase was
       still written in the second cycle, so the lookups for x_q C and x_i S
       used phi + f, and y_q differed from the model whenever f carried into
       bit 14.
     - The phase moves on only after the last lookup. The next sample of the
       beam comes eight cycles later and reads the new phase.
     - runs ``workload``, ``detect`` and ``params`` (Doppler steps above 2^14,
       model comparison)
   * - AR-2
     - low
     - Second word of a straddling sample built a cycle later. It relied on the
       derotator output holding for the next cycle, with no cycle to spare at a
       spacing of four.
     - The derotator output holds for one more cycle, and a sample slot is now
       eight cycles.
     - every run with samples (every symbol straddles words), ``workload`` at
       the full rate
   * - AR-3
     - condition
     - Partition ingress of five or six entries. No failing case. The full-rate
       workload must send four beams back to back.
     - Six entries, ready while at most two samples are held. Five entries with
       a limit of one failed ``params``.
     - runs ``workload`` (``stall_cycles`` 0) and ``params``
   * - AR-4
     - condition
     - One March sequencer for the rings and the profile memories. No failing
       case. ``done`` must still follow ``fail`` by one cycle.
     - One sequencer compares the read data as eight 32-bit words, and ``done``
       follows the last compare by one cycle.
     - run ``mbist``
   * - AR-5
     - high
     - Ingress head popped once the derotator has it. A pop at the end of the
       third cycle after issue made the next sample the head while the fourth
       product still needed the first sample (any four-beam burst).
     - The head is popped at the edge of the last operand capture. The issued
       head no longer lowers ``smp_ready``, closes a beam or counts window
       cycles.
     - runs ``workload``, ``bursty`` and ``flags``
   * - AR-6
     - low
     - Rings read through port B in every March element. At the turn from
       element 2 to 3, port B reads address 255 one cycle after port A wrote
       it. Port A's read path and port B's write path are left untested.
     - No idle cycle was added. The macro's ports are independent, and its
       timing model has no arc between the two port clocks, so only an access
       to one address by both ports in one cycle is constrained, and it never
       occurs. Not checked against silicon data. The interface states the
       untested paths.
     - run ``mbist`` (a port B read bit stuck) on the RTL and, in the partition's whole sign-off run of ``9d07c3b``,
       on the synthesized and final netlists
   * - AR-7
     - medium
     - Result chain loaded from the accumulator. This is correct only without
       the term register. With the term register kept, the chain loads the sums
       one cycle early, its first shift meets the load, and every lag is wrong.
     - The term register is gone and the product is added straight into the
       accumulator. Both changes landed together.
     - every testbench run (model comparison)
   * - AR-8
     - low
     - Product added straight into the accumulator. No failing case. Setup and
       hold after routing must be shown on the lane paths.
     - The routed partition with the lane changes alone has +0.041 ns of setup
       slack at the slow corner and +0.093 ns of hold slack at the fast corner,
       with 5% OCV.
     - setup +0.104 ns and hold +0.109 ns in the partition's whole sign-off run of ``9d07c3b``
   * - AR-9
     - low
     - Reference passed from lane to lane. No failing case, and exact except at
       the load edge. The reference must load from the shadow one edge after
       the lane load, hold must be repaired across the lane clock-gate groups,
       and the documents must change.
     - Lane 0 runs the recursion and every lane loads its 6-bit shadow at the
       pass start on that edge. The specification describes it.
     - run ``workload`` (passes back to back over four beams and both roots),
       hold in the partition's whole sign-off run of ``9d07c3b``
   * - AR-10
     - low
     - Power without its square register. No failing case. ``power`` must not
       load in the cycle between, and the path through two adders and the
       saturation must pass timing.
     - ``power`` loads only in the Q cycle and holds for two cycles.
     - run ``workload``, setup in the partition's whole sign-off run of ``9d07c3b``
   * - AR-11
     - low
     - Profile staging trimmed. Without the staging registers, ``DIN`` would
       come combinationally from the read flop and ``power`` in the write
       cycle, on the read-modify-write path.
     - The read flop and the register before ``DIN`` stay. Only the write
       address pipeline became one pointer.
     - runs ``workload`` and ``reps12``, setup in the partition's whole sign-off run of ``9d07c3b``
   * - AR-12
     - condition
     - Candidate FIFO removed from the partition. No failing case. The credit
       assertion stays, and a run must put more than 64 candidates into one
       partition's occasion.
     - The output register is the only buffer, and the credit assertion stays.
     - runs ``overflow`` and ``reset_core``
   * - AR-13
     - medium
     - Clock gates on the parameter banks, not marked as an architecture
       change. The clock-gate sentence named only the lanes and the derotator.
       The tree must stay within 2.3 ns and 0.8 ns with the added gates, and
       equivalence must hold with them.
     - 24 gates on words 0 to 2, listed in the specification. With the 34 gates
       of the banks and engines the partition's tree gave 1.832 to 1.979 ns of
       insertion and 0.147 ns of skew, and the synthesized netlist was proved
       equal to the RTL.
     - run ``params``, clock latency (1.583 ns) and skew (0.212 ns) and the
       equivalence and RTL checks in the partition's whole sign-off run of ``9d07c3b``
   * - AR-14
     - medium
     - Limit unit's factor register replaced by a multiplier bit. The planned
       bit 7 - count reversed the scale, so 0x10 acted as 0x08 and every peak
       threshold halved.
     - The unit selects ``multiplier[count]``.
     - runs ``detect``, ``params`` and ``workload`` (all three fail with the
       reversed order)
   * - AR-15
     - low
     - Clock gates on each engine's datapath and limit quotient. As AR-13.
     - Five gates per engine, measured with AR-13.
     - as AR-13, and run ``detect``
   * - AR-16
     - low
     - Engine word register dropped by reading the profile once per lag. No
       failing case, but the scan path from the read flop grows and the walk
       reads three times as often.
     - Not made. The net gain was about 26 registers per engine.
     - none
   * - AR-17
     - high
     - One limit unit shared by the two engines. Both engines leave the limit
       state on the same busy flag, so engine 1 starts its noise scan with
       engine 0's quotient although its own division never ran. The unit's
       inputs are not captured.
     - Dropped. Each engine keeps its own limit unit.
     - none
   * - AR-18
     - low
     - Latency rows without candidate stalls. With zone size 1 and scale 0 on
       the last beam of all four partitions, the search takes about 854 cycles
       against 370 + 256, for about 10,130 in total.
     - The specification's Latency section gives the estimate. It stays within
       10,240.
     - run ``overflow``, whose worst latency with a candidate in every zone of
       the last beam of all four partitions is 10,121 cycles
   * - AR-19
     - low
     - Near-tie flag per resolver entry. No failing case, and the rule was
       checked exact. The limits must be formed behind the candidate SRAM's
       read flop, and the testbench needs cases at exactly 7/8 in both arrival
       orders.
     - The limits are formed over two stages behind the read flop.
     - run ``detect`` (pairs at exactly 7/8 and one step under it, in both
       arrival orders), and the top's slack in the whole sign-off run of ``9d07c3b``
   * - AR-20
     - low
     - Report path without its select stage. The report handshake must keep one
       report per two cycles under back-pressure.
     - The report word goes from the entries straight into the report queue,
       which still lets a report out at most every two cycles.
     - runs ``backpressure`` and ``workload``
   * - AR-21
     - condition
     - Spine-side candidate flop as the first queue place. No failing case. The
       pop order must keep the word order, and the ``cand_*`` port timing must
       hold.
     - The spare register is popped before the pin flop.
     - runs ``overflow`` and ``workload``, the top's slack in the whole sign-off run of ``9d07c3b``
   * - AR-22
     - medium
     - Sample ingress with one slot. ``smpK_valid``, arriving 2.6 ns into the
       cycle about 1.4 mm from the spine, would have steered the data
       multiplexers and enables, 70 loads per stream.
     - The data selects come from registered state only. ``smpK_valid`` reaches
       only the valid flops and the slot flag, and the hold and reset block
       both paths.
     - runs ``workload``, ``bursty`` and ``reset_core``, the top's slack in
       the whole sign-off run of ``9d07c3b``
   * - AR-23
     - condition
     - Narrower counters at the top. They must keep the interface's widths and
       saturation.
     - Nothing was narrowed.
     - run ``overflow``
   * - AR-24
     - condition
     - Two grants outstanding per partition. No failing case. One partition
       alone takes about 195 cycles for 64 candidates, within the 256-cycle
       row. The limit must stand in the interface, and runs must send 64
       candidates from one partition and from four.
     - The store gives two grants per partition, and the interface states it.
     - run ``overflow`` (all four partitions over 64, and partition 3 alone
       sending 64 candidates at the end)
   * - AR-25
     - medium
     - Clock gates on the resolver entries. The loop's endpoint becomes the
       gate's enable, clocked early by the gated branch, which with the latch's
       setup takes more than the loop's 0.028 ns of routed slack.
     - Dropped after a measurement of the area, because the routed loop slack
       at the gate enable was not shown.
     - none
   * - AR-26
     - high
     - Peak-search parameters in spare profile words. One data and mask bus fed
       both profile SRAMs, so a pushed word written into the free SRAM also
       replaced a lag's field in the SRAM that a drain was writing.
     - Each SRAM gets its own data and mask. The change as a whole was not
       adopted, because it did not narrow the routable outline
       (``runs/sizing.rst``).
     - trial build only
   * - AR-27
     - medium
     - The memory-test hold drops ``cfg_valid`` in mid-push, so an assertion
       that word 0 is followed by words 1 to 3 fails on a legal push cut by the
       hold.
     - Assertion written backwards (a word after word 0 follows its
       predecessor). Not adopted, as AR-26.
     - trial build only
   * - AR-28
     - medium
     - A parameter fetch whose request stayed high after its grant returned a
       second word to an engine that had started, which counted it as profile
       word 0.
     - The request drops on its grant and the engines start after the last
       answer. Not adopted, as AR-26.
     - trial build only
   * - AR-29
     - low
     - The boundary flops now reach the SRAM inputs through a multiplexer, 0.6
       to 1.4 mm away, and the start word is formed from the SRAM read register
       in one cycle.
     - Placed slack of +2.08 ns and +0.67 ns. Not adopted, as AR-26.
     - placement of the trial build
   * - SP-1
     - high
     - Ring space counted when a word left the write buffer. With the ring
       full, a sample issued at 255 words reaches the writer 7 to 8 cycles
       later, the next issue still sees 255, ``held`` reaches 257, reads as
       room again and new samples overwrite a symbol not yet correlated. An
       early ``first`` rewind subtracts words not yet counted in the same way.
     - Space is reserved at issue, as in 1.0, with room while ``held < 256``
       and ``held <= 256`` asserted; ``smp_ready`` does not depend on the
       buffer.
     - runs ``backpressure`` and ``bursty`` and the extra run
       ``test=backpressure,case=ring_fill`` (ring 0 full while read, 18
       samples issued at 255 words) at both SP levels; two broken writers
       (space counted at the ring's write, room while ``held <= 256``) fail
       the extra run on the assertion
   * - SP-2
     - high
     - A BIST group per ring would not match 1.0's five groups, the two-port
       fault model matches no single-port macro, so the first memory-fault case
       fails with "0 memories match the fault path", and the port A case
       expects a pass where the single port is read.
     - Five groups kept; each ring's single BIST port is driven as the profile
       SRAMs' ports; SP maps the single-port macro to a fault model of its own
       at the 1.0 instance path, in which stuck-at-1 and stuck-at-0 read bits
       fail their partition's group. The port A case stays and passes without
       testing anything on SP, since the model holds no bit for it.
     - run ``mbist`` at both SP levels, RTL and final netlists, and
       ``make mbist-gate VARIANT=sp``; a stuck write-data bit of one ring fails
       its group alone in ``make ring-selftest VARIANT=sp``
   * - SP-3
     - high
     - A 6.40 mm2 die with 1.0's 392 um spine leaves the spine's cells near
       70% on the shorter rows, where 1.0's top routed only at 56%.
     - The spine is sized at 56% over SP's rows (456.00 um); the outline was
       frozen after trial routes of both levels.
     - trial routes in ``runs/layout_sp.rst``; the floorplan check and the
       die-area goal of ``prach_top_sp``
   * - SP-4
     - high
     - The requirements name two-port 256x32 symbol buffers, and SP claimed
       every other requirement of 1.0 while changing them.
     - The single-port buffers are stated as SP's one deviation from the
       requirements wherever its figures are stated; 1.0 remains the design to
       the requirements.
     - README and the specification's Single-port derivative section
   * - SP-5
     - medium
     - A read served from the write buffer would return zeros in the bytes that
       only the SRAM holds (word 103 takes bytes from samples 137 and 138),
       and the case never arises, since a symbol is read over 150 cycles after
       its last write.
     - A symbol is queued when its last word has left the buffer; no
       forwarding; a read that meets a buffered word of its ring is asserted
       against.
     - assertions live in every bench run at both SP levels, among them one
       at each queued symbol that no entry left in the buffer addresses a word
       of it. A writer that queues the descriptor as the symbol's last word
       arrives, buffered or not, still gives the right reports, since that
       word is read at least 161 cycles after it is written, and fails runs
       ``workload`` and ``reps12`` on that assertion;
       ``make ring-selftest VARIANT=sp`` runs it (``tests/cases/symbol_writer``)
   * - SC-1
     - high
     - One tie-low cell a cluster drove 28 inputs, a spare inverter and buffer
       among them. The tie check stops on a tie cell with more than 8 loads or
       a buffer or inverter load, and the slow Liberty's fanout limit is 8.
     - Four tie-low cells a cluster, at most 8 loads each; the tie check
       exempts the spare inverters and buffers by name, since their outputs
       are open.
     - the final stage's tie check of both SP levels, its self-test case
       (``stage-checks-selftest``), and the sign-off's electrical check
   * - SC-2
     - high
     - The floorplan check counts every cell with a net on its scan input as
       a scan register and fails unless the chains cover them all, and spares
       created before stitching would join the chains.
     - Spares are created after stitching; the floorplan check and the chain
       trace leave out ``spare_c*`` and report their number.
     - ``check-floorplan`` and ``scan-shift`` with the chains' lengths
       unchanged; both checks fail on a register outside the pattern
       (``check-floorplan-selftest``, ``checks-selftest``)
   * - SC-3
     - medium
     - Keeping 63% with the spares counted would have moved SP's frozen
       outline, and with it the taps, the configurations and the integration
       notes.
     - The outline, pins and taps stay; the start utilization from the
       synthesized netlist stays 63.0%, and the density with spares is given
       beside it.
     - ``check-floorplan`` on both levels (63.0%, and 64.7% with spares)
   * - SC-4
     - high
     - The sign-off's ``[frozen]`` check compares an ECO with whatever base
       ``make`` has just rebuilt; with a base that once differed between runs,
       an ECO could pass against a base that was never released.
     - The release commits the digests of both levels' final DEF and GDS, the
       stage stops unless the base matches, and the determinism finding is
       closed first (``runs/determinism.rst``).
     - ``metal-eco-selftest`` (a base with one changed byte stops the stage),
       and the proof ECO's sign-off runs (``runs/eco_sp.rst``)
   * - SC-5
     - high
     - The base clears antennas only by adding diodes, and a metal-only change
       adds no cell, so a rerouted long net, or a spare gate on a net from a
       partition pin, would end over the antenna ratio.
     - Two unconnected diodes in every cluster; the stage connects the nearest
       to any net that the antenna check flags and beside any spare gate that
       a partition pin reaches.
     - the proof ECO on a long net of each level, with a diode connected at
       the top, and the antenna, DRC and LVS checks of its sign-off runs
       (``runs/eco_sp.rst``)
   * - RT-4
     - high
     - ``rst_n`` falling a few hundred picoseconds before an ``hclk`` edge
       cleared the core's reset state at the AHB-Lite slave's inputs
       asynchronously, so a read waiting for the core could end OKAY with old
       data, or an ERROR land on the next transfer.
     - The slave and the crossing's ``hclk`` half see the core's state only
       through synchronizers that no reset clears.
     - run ``reset_core_skew``
   * - RT-5
     - high
     - ``hresetn`` falling just before the edge that raises a request cleared
       the address that the crossing's unreset half captured, so a STAGE write
       became a COMMIT, a SCHED write or a CTRL write. A write whose data
       phase ``hresetn`` cut could still raise its request and take the data
       that the bus drove in reset.
     - The slave's handshake state takes ``hresetn`` through a synchronizer;
       a request is raised whole or not at all. A write's data is held in the
       crossing three edges before its request, which rises only if
       ``hresetn`` was still high at the edge after the data was taken.
     - runs ``reset_host_capture`` and ``reset_host``
   * - RT-6
     - high
     - ``rst_n`` during a COMMIT's four table writes left the beam half old and
       half new, and its asynchronous clear of the SRAM's controls could write
       another row.
     - A started COMMIT burst completes across ``rst_n``; the SRAM's controls
       and the staging words have no asynchronous reset.
     - run ``commit_reset``
   * - RT-7
     - medium
     - Starting memory BIST while a report waited withdrew ``rpt_valid``
       without a transfer.
     - A waiting report holds until taken; no report starts in the hold.
     - run ``bist_report``
   * - OC-1
     - high
     - Occasion 0 (R = 4, beams 10 and 11) beside occasions 1 and 2 (R = 1,
       beams 8 and 9) on one stream: occasion 2 waited for occasion 0's bank,
       its held flag stalled the stream for 43,742 cycles, occasion 0 closed
       with one repetition, and occasion 1 reported 41,883 cycles after its
       last sample.
     - Two banks for each beam taken in turn by its own occasions, occasion
       slots, bank release per beam, reports in the order occasions end.
     - run ``overlap``
   * - OC-2
     - high
     - With four slots, three groups of beams with back-to-back occasions of
       R = 1 needed six, so two streams stalled about half of each symbol; five
       occasions of R = 12 on single beams stalled a stream for about 132,000
       cycles and closed an open occasion by its window.
     - Eight slots at the top, four in each partition for the occasions with
       an active beam in it; the admission rule and the stall condition are
       stated in the interface page.
     - run ``groups``
   * - OC-3
     - high
     - With two candidate regions per partition, three ordinary occasions
       with aligned flags lost a partition's candidates of the third to
       ``candidate_overflow``.
     - Eight regions shared by the partitions; a word waits while a region
       belongs to an occasion that has ended everywhere, and is counted only
       when all eight belong to occasions that still wait for partitions.
     - run ``regions``
   * - OC-4
     - medium
     - Two occasions that end together are resolved one after the other; the
       second's reports leave up to 322 cycles later, about 10,216 cycles
       after its last sample at 18 lanes with 256 candidates each, and over
       10,240 with the candidate stalls of AR-18.
     - The two candidate SRAMs hold alternate words of each region and the
       resolver takes two candidates a cycle. With OC-9's fix the second
       summary leaves 10,098 cycles after its last sample at 18 lanes.
     - run ``overflow`` (case ``end_together``)
   * - OC-5
     - medium
     - With ``rpt_ready`` low long enough for eight occasions to stay
       unreported, a held flag's cycles count in the windows, so an open
       occasion of R = 12 whose samples wait behind the flag closes by its
       window.
     - A held flag's cycles count only while the next occasion needs a top
       slot, room in a partition or a bank that only the close of a beam can
       free, which report back-pressure alone does not cause. Otherwise the
       windows stand still, and the occasion completes once the reports
       drain.
     - model test ``test_held_flag_waits``; run ``backpressure`` (case
       ``report_stall``)
   * - OC-6
     - low
     - Occasions queued out of the order of their flags can fill every slot
       with occasions whose samples wait behind a flag of a later one, which
       stops the block until ``rst_n``.
     - The interface requires occasions to be queued in the order of their
       first flags.
     - not covered (a rule for software)
   * - OC-7
     - low
     - A flag whose beam no queued occasion has is held while the queue holds
       any occasion, because the partitions see only whether one waits.
     - Stated in the interface page; the behaviour predates the change.
     - not covered
   * - OC-8
     - high
     - The store took the oldest ready occasion by the distance of its number
       from the next number to launch, in four bits. An occasion that
       sixteen later ones overtook was never reported, and the resolver took
       a slot that was not ready again and again.
     - Ready occasions are taken in the order in which they became ready,
       kept as a matrix of slot pairs, and only a slot that is ready.
     - run ``reps12`` (case ``overtaken``)
   * - OC-9
     - high
     - Four occasions whose last beams, one in each partition, find a
       candidate in every zone end together with two parts of 64 candidates
       each. The store took one candidate a cycle from the four partitions,
       and the resolver wrote each occasion's 33 reports at one every two
       cycles before it took the next, so the last summary left 10,330
       cycles after its last sample.
     - The store writes two candidates a cycle, one into each SRAM, and
       while another occasion waits for the resolver the report queue takes
       its writes first. The last summary leaves 10,174 cycles after its last
       sample. At most four occasions end within one beam's search, so this
       group is the worst.
     - run ``overflow`` (case ``end_four``)
   * - OC-10
     - medium
     - Two candidates of one key at words 2k and 2k + 1 of a region go on as
       one candidate. When that key found no resolver entry,
       ``resolver_overflow`` counted the pair once (25 where 27 candidates
       found no entry).
     - A merged pair without an entry counts as two.
     - run ``detect`` (case ``pair_overflow``)
