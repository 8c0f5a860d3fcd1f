Foremast-PRACH interface
========================

This page specifies what is seen at the ports and registers of ``prach_top`` and
at the ports of the partition ``prach_part``. The numbers and formats here are the
ones the testbench and the reference model check.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reset (active low)
     - logic
   * - ``clk``
     - 153.6 MHz
     - ``rst_n``
     - samples, partitions, occasion schedule, beam table, candidate store,
       resolver, report queue, core-side registers, memory BIST
   * - ``hclk``
     - 100 MHz
     - ``hresetn``
     - AHB-Lite slave, ID and host status registers, ``irq``
   * - ``tck``
     - 10 MHz
     - ``trst_n``
     - TAP and the IEEE 1687 network

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released on the second rising edge of its own clock.
``test_mode`` bypasses the release synchronizers so that scan controls the resets.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``smpK_valid``, ``smpK_ready``
     - in, out
     - 1, 1
     - ``clk``
     - sample stream K (K = 0 to 3), valid/ready handshake
   * - ``smpK_i``, ``smpK_q``
     - in
     - 16, 16
     - ``clk``
     - sample, two's complement
   * - ``smpK_beam``
     - in
     - 2
     - ``clk``
     - beam within partition K; the global beam is 4K + ``smpK_beam``
   * - ``smpK_first``
     - in
     - 1
     - ``clk``
     - first sample of an occasion for this beam
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - report stream, valid/ready handshake
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - report word
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave, 32-bit data, 16-bit address
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, high while any enabled status bit is set
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 TAP; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - 
     - scan chains; bits 4K to 4K+3 belong to partition K, bits 16 to 18 to the
       top's ``clk`` chains and bit 19 to its ``hclk`` chain

A transfer on a valid/ready port takes place on a rising clock edge at which
both signals are high. Once ``valid`` is high, data and ``valid`` hold until the
transfer. The block does not depend on ``smpK_valid`` waiting for
``smpK_ready``, and ``rpt_valid`` never waits for ``rpt_ready``.

Samples
-------

Each stream carries the samples of the four beams of one partition, in any
interleaving. For one beam, samples arrive in time order at 2.085 Msps,
139 samples a preamble symbol. ``smpK_first`` marks the first sample of an
occasion for that beam, and symbol boundaries follow from counting 139 samples
from it. ``smpK_first`` is given only at the start of an occasion in which the
beam is active.

``smpK_ready`` is registered. It is low while ``rst_n`` is asserted, while memory
BIST holds the block (from the start of BIST to the next ``rst_n``), and when the
partition's buffers are full. A beam's samples may come faster than 2.085 Msps
(after a stall, for example), and ``smpK_ready`` then falls while the beam's ring
is full. At the full input rate and with the reports accepted, ``smpK_ready``
stays high as long as every occasion is sent before its first flag arrives (see
Occasions). That holds when the flags of each occasion arrive within 100 cycles
of its first flag and the occasions in flight stay within the limits of eight in
the block and four in a partition, counting an occasion from one symbol before
its first flag until its summary report, about 9,400 cycles after its last
sample. Back-to-back occasions of R = 1 on four groups of beams, at most two
groups in one partition, keep within them. With larger offsets between the
flags of one occasion (the windows allow up to 5,120 cycles), or with more
occasions in flight, a flag can arrive before its occasion is sent, and the
stream then waits as described below.

A sample that belongs to no open occasion is accepted and discarded, and counts
in ``DROPPED``. A sample with ``smpK_first`` for which the partition holds no
sent occasion that the beam has not yet joined is held, with ``smpK_ready``
low, while the schedule still holds an occasion not yet sent. The whole stream
waits behind it. It is taken once an occasion for the beam reaches the
partition. With no occasion waiting in the schedule, such a sample is discarded
like any other. The flag waits whichever beams the queued occasions have, so a
flag that none of them has is held until the queue is empty.

Reports
-------

Every occasion gives zero to 32 detection reports followed by one summary
report, with no report of another occasion in between. The order of the
detection reports within an occasion is free. An occasion is reported once every
partition has ended it, that is, closed all of its beams and searched them.
Occasions are reported in the order in which they end, whatever the order in
which they were scheduled. Of two occasions that end in the same cycle, the
older is reported first.

Detection report (bit 63 = 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63
     - kind
     - 0
   * - 62:55
     - occasion
     - occasion number, modulo 256
   * - 54:47
     - cell
     - cell of the beam that gave the report
   * - 46:41
     - preamble
     - preamble index
   * - 40:33
     - timing
     - corrected lag less the first lag of the zone, 0 to zone - 1
   * - 32:29
     - beam
     - global beam, 0 to 15
   * - 28
     - near_tie
     - another candidate of the same cell and preamble reached at least 7/8 of
       this power
   * - 27:21
     - 
     - zero
   * - 20:0
     - power
     - profile power at the peak

Summary report (bit 63 = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63
     - kind
     - 1
   * - 62:55
     - occasion
     - occasion number, modulo 256
   * - 54:49
     - reports
     - number of detection reports sent for this occasion, 0 to 32
   * - 48:41
     - resolver_overflow
     - candidates that found no free resolver entry, saturating at 255
   * - 40:33
     - candidate_overflow
     - candidates that the partitions counted but did not send (more than 64 in
       one partition and occasion), and candidates that the top could not store
       (see below), summed and saturating at 255
   * - 32
     - 
     - zero
   * - 31:16
     - incomplete
     - beams whose occasion closed before all its repetitions arrived
   * - 15:0
     - active
     - active beams of the occasion

Which candidates reach the 32 resolver entries, when more than 32 cell and
preamble keys occur in one occasion, depends on the arrival order and is free.
``resolver_overflow`` is then nonzero. With 32 keys or fewer the reports do not
depend on arrival order.

The top stores the candidates of unreported occasions in eight regions, one for
each occasion and partition that has sent a candidate. A candidate that finds
all eight taken waits while one of them belongs to an occasion that every
partition has ended, so back-pressure from the reports loses nothing. While all
eight belong to occasions that still wait for a partition, the candidate is not
stored and counts in ``candidate_overflow``. This needs more than eight
occasion parts (the candidates of one occasion from one partition) outstanding
at once, none of them of an occasion that has ended everywhere, such as three
occasions with beams in every partition that end together.

No report starts while memory BIST holds the block. A report already on
``rpt_data`` when the hold begins stays there, with ``rpt_valid`` high, until
``rpt_ready`` takes it.

AHB-Lite slave
--------------

The slave accepts single 32-bit transfers (``hsize`` = 2) at word addresses. A
transfer with another size, to an unmapped address, in a direction that the
register does not allow (a write of an RO register or a read of a WO one), or to
a core-side address while ``rst_n`` is asserted or memory BIST holds the block,
gets the two-cycle ERROR response, and a write then changes nothing. ``hburst``
and ``hprot`` are ignored. ``htrans`` IDLE and BUSY get a zero-wait OKAY.

The ``hclk``-side registers answer without wait states. A core-side access
crosses to ``clk`` through a request and acknowledge handshake with held data,
with ``hreadyout`` low until the acknowledge returns (about six ``hclk`` cycles,
and up to three more for a write).

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - description
   * - 0x0000
     - ``ID``
     - RO
     - ``hclk``
     - 0x46505243
   * - 0x0004
     - ``HSTATUS``
     - RO
     - ``hclk``
     - bit 0: the core domain is in reset; bit 1: memory BIST holds the block
   * - 0x0100
     - ``CTRL``
     - RW
     - core
     - bit 0 ``enable``: the schedule sends occasions to the partitions
   * - 0x0104
     - ``STATUS``
     - RO
     - core
     - bits 2:0 queued occasions not yet sent to the partitions (0 to 4);
       bits 15:8 number of the last reported occasion (0xFF after reset);
       bits 23:16 number the next scheduled occasion will get
   * - 0x0108
     - ``IRQ_STATUS``
     - RW1C
     - core
     - bit 0 occasion reported; bit 1 occasion incomplete; bit 2 overflow
       (either overflow count nonzero); bit 3 samples dropped
   * - 0x010C
     - ``IRQ_ENABLE``
     - RW
     - core
     - bits 3:0, one per ``IRQ_STATUS`` bit
   * - 0x0110
     - ``SCHED``
     - WO
     - core
     - queues an occasion: bits 15:0 active beams, bits 19:16 repetitions R (1
       to 12). R outside 1 to 12, or a full queue, gives ERROR.
   * - 0x0114
     - ``COMMIT``
     - WO
     - core
     - bits 3:0 beam: copies the four staging words into the beam table as one
       update
   * - 0x0118
     - ``DROPPED``
     - RO
     - core
     - samples discarded outside any occasion, 16 bits, saturating
   * - 0x0200 + 8w + 4h
     - ``STAGE``
     - RW
     - core
     - staging word w (0 to 3), half h (0: bits 31:0, 1: bits 63:32)
   * - 0x1000 + 32b + 8w + 4h
     - ``TABLE``
     - RO
     - core
     - beam table, beam b, word w, half h

Bits that the table does not name read as zero and are ignored on writes.
``STAGE`` and ``TABLE`` carry every bit of the beam-table words.

An occasion counts as reported in ``STATUS`` and ``IRQ_STATUS`` once its summary
report is written into the report queue, whether or not it has left on
``rpt_data``.

The beam table is written only through ``STAGE`` and ``COMMIT``. A push of an
occasion's parameters reads each beam either entirely before or entirely after a
commit to it. The table is a memory: ``rst_n`` does not clear it, but memory BIST
overwrites it, so it must be written again after BIST.

Beam parameters (one beam, four 64-bit words):

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - description
   * - 0
     - 23:0
     - doppler
     - phase step per sample, signed, in units of 2^-24 turn
   * - 0
     - 47:32
     - doppler_rate
     - change of the phase step per sample, signed, in units of 2^-24 turn
   * - 1
     - 7:0
     - delay
     - lag correction, 0 to 138
   * - 1
     - 15:8
     - cell
     - cell identifier
   * - 1
     - 23:16
     - scale
     - detection threshold over the noise, unsigned, 4 integer and 4 fraction bits
   * - 1
     - 31:24
     - zone
     - cyclic-shift zone size in lags, 1 to 139
   * - 2
     - 7:0, 15:8
     - root0, root1
     - Zadoff-Chu root of slot 0 and slot 1, 1 to 138
   * - 2
     - 21:16, 29:24
     - preamble0, preamble1
     - preamble index of zone 0 in slot 0 and slot 1
   * - 3
     - 7:0
     - noise_scale
     - first threshold over the mean power, unsigned, 4 integer and 4 fraction bits

Other bits are stored and read back but unused.

Occasions
---------

An occasion is R repetitions of a preamble symbol on a set of active beams.
Software writes the beam table, queues the occasion in ``SCHED`` and sets
``CTRL.enable``. Each queued occasion gets the next occasion number (starting at
0 after ``rst_n``). The schedule sends the occasions to the partitions in that
order, each with its beams' parameters. Every beam has two parameter banks, which
the occasions in which it is active take in turn. An occasion is sent once all
of these hold:

* fewer than eight sent occasions are unreported;
* each partition in which it has an active beam holds fewer than four occasions
  with an active beam there that the partition has not yet ended;
* for each of its active beams, the bank that it takes is free.

A beam's bank is free again once the beam's part of
the occasion that used it has closed and, if the beam stored a complete symbol,
its search has ended. A beam's samples from its ``smpK_first`` on are assigned to
the oldest sent occasion in which the beam is active and which it has not yet
joined. A beam that was closed in an occasion as missing counts as having joined
it, so its next flag goes to the next sent occasion in which it is active.
Occasions must be queued in the order in which their first flags arrive.
Otherwise the flag of an occasion that cannot yet be sent can hold a stream
whose samples the occasions ahead of it wait for, and with every slot taken the
block stops until ``rst_n``.

An occasion opens with the first ``first`` flag that any partition assigns to
it. That partition reports the opening to the top, which passes it to the other
three, so every partition opens the occasion within eight cycles of the flag,
whether or not its own beams have sent theirs. A beam closes its part of the
occasion when one of these happens:

* R x 139 of its samples have arrived (complete);
* another ``first`` flag arrives for the beam (incomplete; the flag starts the
  beam's next occasion);
* (R + 1) x 10,240 counted cycles have passed since the occasion opened
  (incomplete);
* the beam is active and its flag has not arrived within 5,120 counted cycles
  of the occasion opening (incomplete, missing);
* the beam is not active in the occasion (at once, not incomplete).

Counted cycles are ``clk`` cycles in which the partition holds ``smp_ready``
high, and cycles in which it holds a ``first`` flag back (see Samples) while
the next occasion to be sent needs one of these:

* a slot of the top, while each of the eight slots holds an occasion that some
  partition has not yet ended;
* room in the partition, while each of the four occasions that it holds has a
  beam there that has not yet closed;
* a bank of one of the partition's beams, while that beam has not yet closed
  in the occasion that holds the bank.

Only the close of a beam frees these, and the samples that would close it can
wait behind the flag, so the windows run. Whatever else a flag waits for frees
without any beam closing: a slot whose occasion every partition has ended (it
waits only for its reports), room or a bank whose beams have closed (it waits
only for their searches), the parameter push and ``CTRL.enable``. The windows
then stand still, so back-pressure from the report side closes no occasion and
the samples behind the flag are kept.

An occasion with no active beam ends when it is sent and is reported with an
empty summary (no detections, active 0, incomplete 0), in the order in which
occasions end, which frees its slot. An occasion with active beams none of which
receives its flag never opens, so it is never closed or reported. It keeps its
slot and its beams' banks,
so the schedule stops once an occasion needs one of them, which software sees in
``STATUS`` and in the missing summary report, and ``rst_n`` clears it.

Only complete symbols are correlated. A beam whose occasion closes with r of R
symbols (r >= 1) is searched over those r symbols and marked incomplete.

Latency: when ``rpt_ready`` stays high, an occasion's summary report leaves
within 10,240 ``clk`` cycles of the occasion's last sample if every beam closes
complete, missing, by a flag or as not active. An occasion that its
(R + 1) x 10,240-cycle window closes reports within 10,240 cycles of the
window's end, because only then does the block know that no more samples come.
The bound also holds for occasions that end together, with any candidate load.
While another occasion waits for the resolver, reports go into the queue ahead
of those that leave, so ``rpt_valid`` can stay low for up to 33 cycles with
reports queued.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Clears the partitions, the schedule and its queue, the staging registers,
       ``CTRL``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``DROPPED``, the candidate store,
       the resolver and the report queue, and ends the BIST hold. Occasions in
       progress are lost without reports. The partitions leave reset two
       ``clk`` cycles after the top, and the top sends them nothing before
       (no candidate grant, sample or configuration word). While it is
       asserted, ``smpK_ready`` and ``rpt_valid`` are low and core-side AHB-Lite
       transfers get ERROR. A transfer waiting for the core when the reset
       asserts ends with ERROR, or with OKAY if its acknowledge reaches the
       ``hclk`` side ahead of the reset. A write that ends with ERROR this way
       may still have been carried out. The beam table keeps its contents, and
       a ``COMMIT`` cut by the reset leaves its beam entirely as before or
       entirely as staged. ``hclk``-side registers and the TAP are not
       affected.
   * - ``hresetn``
     - Resets the AHB-Lite slave and ``irq`` (low during the reset). The
       ``hclk`` half of the crossing is not reset by ``hresetn``. It is cleared
       only by the core domain's reset state, synchronized to ``hclk``. The
       slave's own handshake state takes ``hresetn`` through a two-stage
       synchronizer, so a transfer waiting for the core can still raise its
       request at the two ``hclk`` edges after ``hresetn`` falls. A request is
       raised whole, at its own address and with its own data, or not at all.
       A write's ``hwdata`` is taken in its data phase, and its request rises
       three ``hclk`` edges later only if ``hresetn`` was still high at the
       edge after the data was taken, so a write whose data phase the reset
       cuts before that edge is dropped.
       A core-side transfer whose request has been raised completes in the
       core exactly once and its response is discarded; the first transfer
       after the reset waits until that handshake is idle. A read after the reset returns its own data.
       Core state and traffic are not affected.
   * - ``trst_n``
     - Resets the TAP (Test-Logic-Reset, IDCODE selected) and the 1687 network
       (SIB closed, instrument registers cleared). A BIST run in progress ends and
       the memories return to their functional ports. An established BIST hold
       stays until ``rst_n``.

The first access after any reset ends is served normally: an AHB-Lite transfer in
the first ``hclk`` cycle after ``hresetn`` or ``rst_n`` is released (the latter
after the reset state has crossed, reflected in ``HSTATUS`` bit 0), a sample in
the first ``clk`` cycle after ``smpK_ready`` rises, and a TAP operation in the
first ``tck`` cycle after ``trst_n`` is released.

Test access
-----------

The TAP has a 4-bit instruction register (capture value 0b0001).

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001 (after reset)
     - 32 bits, 0x0F05A001
   * - ``IJTAG``
     - 0b1000
     - the IEEE 1687 network: one SIB, which when open inserts the MBIST segment
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

The IJTAG data register is the SIB bit alone while the SIB is closed. When the
SIB is open, the path is ``tdi``, the MBIST segment, the SIB bit, ``tdo``. The
SIB opens or closes at Update-DR with the value shifted into it.

The MBIST segment holds five 3-bit instrument registers, for the top (first after
``tdi``) and partitions 3, 2, 1 and 0 (last, next to the SIB). Each captures
{fail, done, run} (bit 2 to bit 0) at Capture-DR, and takes ``run`` from bit 0 at
Update-DR; bits 2 and 1 are ignored on update. Setting ``run`` starts the March
test of that group's memories at the full ``clk`` rate; ``done`` rises once the
test has finished, after ``fail`` has settled, and both hold until ``run`` is
cleared. Clearing ``run`` before ``done`` aborts the test. A group's register
captures one of these values:

.. list-table::
   :header-rows: 1

   * - {fail, done, run}
     - meaning
   * - 000
     - no test since the last reset, or ``run`` cleared
   * - 001
     - test running, no fault found yet
   * - 101
     - test running, a fault found
   * - 011
     - test ended without a fault
   * - 111
     - test ended with a fault

``fail`` can rise while the test still runs, and once set it holds until
``run`` is cleared. The first ``run`` of any group places the block in the BIST
hold until ``rst_n``. To leave BIST, the run bits are cleared (or the TAP is
reset) and then ``rst_n`` is pulsed; a run bit still set when ``rst_n`` ends
starts its group again. Test-Logic-Reset reached through ``tms`` clears the
network as ``trst_n`` does.

After ``rst_n``, ``trst_n`` or Test-Logic-Reset, ``fail`` and ``done`` read 0
until the group's test, run again, finds a fault or ends. This holds from the
first capture after ``trst_n`` or Test-Logic-Reset, and from the third rising
edge of ``tck`` after ``rst_n`` is asserted. The status crosses to ``tck``
through a two-stage synchronizer, so a capture at the first or second edge can
still show the status from before the reset.

The March test is March C- over every address and all 64 (or 32, 48) data bits
with solid backgrounds: up write 0; up read 0 write 1; up read 1 write 0; down
read 0 write 1; down read 1 write 0; down read 0. A two-port memory is written
through port A and read through port B in every element, so port A's read path
and port B's write path, which are not used in function, are not tested. A
single-port memory runs every element on its only port.

Partition ports
---------------

``prach_part`` is hardened once and placed four times. Every port is registered
inside the partition and again in the top, so a signal crosses the boundary from
a flop to a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset (the partition leaves reset on the second rising
       edge of ``clk`` after ``rst_n`` rises)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_beam``, ``smp_first``
     - in
     - 1, 16, 16, 2, 1
     - sample stream
   * - ``smp_ready``
     - out
     - 1
     - room for the sample window, see below
   * - ``smp_dropped``
     - out
     - 1
     - one pulse for each sample discarded outside any occasion
   * - ``cfg_valid``, ``cfg_bank``, ``cfg_beam``, ``cfg_word``, ``cfg_data``
     - in
     - 1, 1, 2, 2, 64
     - configuration push, one beam-table word a cycle into the given bank
   * - ``occ_valid``, ``occ_slot``, ``occ_reps``, ``occ_active``
     - in
     - 1, 3, 4, 4
     - occasion start, after its parameters, with the top's slot (0 to 7); a
       partition takes only occasions with an active beam in it. While
       ``occ_pending`` is high, ``occ_active`` carries the active beams of the
       next occasion to be sent, except in the cycle of ``occ_valid``
   * - ``occ_pending``
     - in
     - 1
     - the schedule holds an occasion that is not yet sent; an occasion counts
       until its ``occ_valid``, so ``occ_pending`` stays high while its
       parameters are pushed
   * - ``occ_full``
     - in
     - 1
     - the next occasion waits for a slot, and each of the eight slots holds an
       occasion that some partition has not yet ended
   * - ``occ_opened``
     - out
     - 8
     - one pulse on bit s when a flag of the partition opens the occasion in
       slot s
   * - ``occ_started``
     - in
     - 8
     - one pulse on bit s when any partition has opened the occasion in slot s;
       the top registers the four ``occ_opened`` and their OR
   * - ``occ_freed``
     - out
     - 8
     - one pulse on bit 2b + k when bank k of beam b is free again
   * - ``cand_grant``
     - in
     - 1
     - one pulse allows one word on the candidate bus
   * - ``cand_valid``, ``cand_end``, ``cand_data``
     - out
     - 1, 1, 48
     - candidate or end-of-occasion word
   * - ``mbist_run``
     - in
     - 1
     - run memory BIST; low returns the memories to their functional ports
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - BIST status, ``fail`` stable before ``done`` rises

Sample window. The top drives ``smp_valid`` high for one cycle for each sample,
and only in the cycle after its own registered copy of ``smp_ready`` was high.
At the ports, ``smp_valid`` can therefore be high in at most the two cycles after
``smp_ready`` falls. The partition keeps room for those two samples, so none is
lost.

Candidate bus. The partition accepts up to four grants that it has not yet
answered. The top keeps at most two outstanding per partition, counting a grant
until the candidate store has taken its answer. After ``rst_n`` it gives the
first grant four cycles after its own reset release, when the partitions, whose
synchronizers release two cycles later, are out of reset. The partition answers
each grant with exactly one word (``cand_valid`` for one cycle) when it has one.
Within a beam, slot 0's candidates come before slot 1's, and an occasion's end
marker follows all of its candidates.

Candidate word (``cand_end`` = 0): bits 47:45 occasion slot, 44:37 cell, 36:31
preamble, 30:23 timing, 22:2 power, 1:0 beam within the partition.

End marker (``cand_end`` = 1), sent for an occasion with an active beam in the
partition once those beams have all closed and all its candidates have been
sent: bits 47:45 slot, 44:37 zero, 36:33
incomplete beams, 32:25 candidate overflow (saturating), 24:18 number of
candidates sent (0 to 64), 17:0 zero.

A partition sends at most 64 candidates for an occasion. Further candidates are
counted in the overflow field and dropped.
