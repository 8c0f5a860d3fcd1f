Top ties, report clocks and port buffers
========================================

Two failures of the routed top in ``signoff_top.rst`` and the README were
mended in the top's flow. Sign-off found 41 reset pins over the slew limit, and
flat timing across the levels missed setup on ``rpt_data``. Every run started
from the routed partition of ``10648de`` (its views and GDS) and the top's
synthesized netlist, and rebuilt the top from placement with
``make timing-top`` on four threads. The runs were made on the old outline, a
die of 3,205.92 x 2,683.80 um holding four partitions of 1,368.96 x 1,311.66 um,
with the RTL of ``4a7ba83``, before the area recovery of ``sizing.rst``. The
design is being laid out again on a smaller outline, so the figures here
describe the old layout. No setting or check depends on the outline's
coordinates, because the tie groups, the branches and the checks are found from
the placed loads, the tree and the settings.

Constant nets
-------------

Every register without a functional reset has its reset pin tied high.
Synthesis gives all of them one ``sg13g2_tiehi``, and timing-driven global
placement and its repair buffered that net. In the netlist of these runs the
tie cell had 4,428 loads (4,422 ``RESET_B`` pins and 6 ``D`` pins) behind 789
buffers. The flow's timer treats the whole net as constant and reports no slew
on it, while sign-off times it and had found 41 pins over the slew limit at the
slow corner on the routed top of ``fc29489``, the worst 3.700 ns against
2.507 ns. An earlier try
(``signoff_top.rst``) gave each load its own tie cell ahead of the repair, and
the repair gathered them again behind two ties and 452 buffers.

Commit ``e5e1c05`` marks every tie cell and its net ``dont_touch`` before
global placement, so that no repair buffers or merges them. After global
placement each tie net with more than 8 loads (``tie_fanout``) is split by
place, in bands 60 um high (``tie_reach``) taken west to east and back, into
runs of at most 8 loads within 60 um of the first. Each run gets a new
``sg13g2_tiehi`` at its centre. The final stage stops if a tie drives more than
8 loads, antenna diodes aside, or any buffer or inverter. That check was seen to
fail on a database with 10 loads moved onto one tie.

Report clocks
-------------

Flat timing counts the port budgets from the mean clock arrival of every
register, the partitions' included. At the slow corner the spine's registers
arrived at 2.857 ns on average and the partitions' at 2.639 ns, with a mean over
all 32,772 sinks of 2.674 ns, while the report queue's output registers arrived
at 2.835 to 2.908 ns. The top's own sign-off counts from the mean of its own
registers only, so it passed the path that flat timing missed:

::

   u_detect.u_queue.rpt_data[19]$_DFFE_PP_/CLK   2.838  (clock network delay)
   rpt_data[19] (out)                            5.346  data arrival
   u_part2/...gen_lane[13]...chain_i[0]/CLK      2.419  reference, mean arrival
                                                -0.041  slack (VIOLATED)

After the tree is built, commit ``6e2f53d`` takes the registers behind
``rpt_valid`` and ``rpt_data``, found from the ports by their fan-in, off their
leaves. They are clocked through leaf buffers of up to 8 registers under branch
buffers hung from the net one level (``early_levels``) above their old leaf
buffer's parent, so that their branch is one buffer shorter. The resolver's
candidate register (``u_detect.u_resolver.cand_word*``) is moved the same way,
because the tree clocked it later than the 32 entries that it feeds. The SRAMs'
own clock buffers are attached afterwards, as before. Commit ``8f22037`` stops
the tree stage when no register matches the candidate register's pattern.

Port buffers and the repair margin
----------------------------------

The first layout with both changes failed sign-off's ``port_buffers`` item,
with 16 sample inputs reaching logic directly, because setup repair at
placement (2 ports) and after the tree (14) had taken out the ports' own
buffers. With ``f1dac0e`` setup repair at placement removes no buffer, the
ports' buffers are kept from every later repair once placement has sized them,
and the final stage stops if any port meets anything but a buffer or a delay
cell. That check reported exactly sign-off's 16 ports on the failing database.

Commit ``dac0fe4`` raises the setup margin of the repair on the extracted routes
(``eco_setup_margin``) from 0.05 to 0.1 ns. With 0.05 ns the resolver loop
ended at -0.004 ns once the repaired nets were routed and extracted again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 1
     - ties split after global placement
     - nothing to split, since timing-driven placement had already buffered the
       tie net
   * - 2
     - ties kept from placement on and split after it, report registers a level
       earlier, margin 0.05 ns
     - 703 ties, flow setup -0.004 ns on the resolver loop
   * - 3
     - margin 0.1 ns
     - flow setup +0.104 ns, flat +0.104 ns (``rpt_data`` +0.256 ns), sign-off
       slack passes (+0.077 ns setup, +0.041 ns hold), electrical fails on
       ``port_buffers`` (16 ports)
   * - 4
     - no buffer removal in any of the three setup repairs
     - flow setup -0.000 ns on the resolver loop
   * - 5
     - as run 4 with a margin of 0.15 ns
     - repair replaced two ``rpt_data`` output buffers by inverters, and the
       new port check stopped the final stage
   * - 6
     - port buffers kept, candidate register a level earlier
     - the supply ports' buffers were kept too, 11,776 buffer pins closed to
       repair, flow setup -0.240 ns
   * - 7
     - supply ports skipped
     - placement was not rebuilt, because make did not tie ``place.odb`` to
       ``flow/top_common.tcl``, and the result was the same
   * - 8
     - placement rebuilt
     - the results below

Results
-------

The last layout comes from commits ``e5e1c05`` to ``dac0fe4``. ``8530fd5``
removes the top's slew and flat setup rows from ``signoff/pending``, and
``8f22037`` adds a guard that does not change the layout. Flat timing and the
clock report were run as ``make flat-timing`` and ``make clock-report`` with
``CHECK_PART_SPEF`` and ``CHECK_TOP_SPEF`` pointed at the routed levels'
SPEF. Sign-off was
``signoff run -j 4 signoff/prach_top.toml --only slack,electrical``. The column
before is the routed top of ``fc29489`` with the
partition of ``10648de``, its whole sign-off run, and flat timing and the clock
report of ``fa43299`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - ``dac0fe4``
   * - sign-off electrical
     - fail, 41 slew pins at the slow corner, 2 at the typical
     - pass, 28 of 28 items
   * - sign-off setup / hold
     - +0.010 / +0.070 ns
     - +0.105 / +0.054 ns (72 of 72 items)
   * - flow setup, ``func`` slow
     - +0.028 ns
     - +0.104 ns (resolver loop, ``cand_word[0]`` to ``entry_second[486]``)
   * - flow hold, fast
     - +0.072 ns
     - +0.074 ns
   * - flat setup, ``func`` and ``mbist`` slow
     - -0.041 ns (``rpt_data[19]``)
     - +0.069 ns (``rpt_data[28]``)
   * - flat hold, fast
     - +0.072 ns
     - +0.055 ns (``scan_in[16]``, ``func`` and ``shift``)
   * - flat boundary setup / hold
     - +0.283 / +0.283 ns
     - +0.399 / +0.275 ns
   * - clock insertion, slow / typical / fast
     - 2.910 / 1.809 / 1.181 ns
     - 2.684 / 1.665 / 1.091 ns
   * - clock skew, slow / typical / fast
     - 0.620 / 0.382 / 0.253 ns
     - 0.639 / 0.385 / 0.246 ns
   * - SRAM clock early, slow
     - 0.072 ns
     - 0.072 ns
   * - report registers' mean arrival against all sinks', slow
     - 2.84 against 2.674 ns
     - 2.411 against 2.408 ns
   * - tie cells on the reset net
     - 1, with 4,428 loads behind 789 buffers
     - 703, at most 8 loads each, no buffer

The electrical check read 28 of 29 items until the stale pending row for the
slew was removed, and 28 of 28 after. Report lines of the last layout:

::

   ties: 1 of 2 tie cells split by place into 703, each with at most 8 loads within 60.0 um
   ports: 352 port buffers kept from repair
   early clocks: 112 registers on branches from 6 nets, 1 levels shorter, 0 emptied leaf buffers removed
   ties: 704 tie cells, none with more than 8 loads or a buffer
   ports: every port meets a buffer
   PASS  slack        72 of 72 items passed, 281 s
   figures: period_ns=6.51 setup_slack_ns=0.10473 hold_slack_ns=0.054404
   FLAT TIMING PASS: 6 sessions
   clock clk at slow_1p08V_125C: 32772 sinks, insertion 2.684 ns (limit 5.1), skew 0.639 ns (limit 0.8), SRAM early by 0.072 ns (limit 0.3)

What failed or went unchecked
-----------------------------

- No whole sign-off was run, only ``--only slack,electrical``. DRC, LVS,
  antennas, IR drop, current density, equivalence and the netlist simulations
  of the new layout were not run. The GDS was merged again (``make gds-top``)
  and ``make check-floorplan`` passes with no miss on the top.
- Flat timing covers the slow and fast corners only, as the check does.
- The resolver loop is still the top's binding path. Its margin rests on
  clocking the candidate register a level early (launched 0.285 ns after the
  capturing entry in run 4 and 0.079 ns after it in the last layout, both
  before the reconvergence credit), and each layout moves it by a few tens of
  picoseconds.
- The report registers are placed freely, some beside the queue's read
  registers north of the channel, and ``rpt_data[28]`` spends 1.30 ns from
  clock to Q on its wire (flat slack +0.069 ns).
  The top's own timing counts from the spine's mean arrival, so its repair sees
  more slack there than flat timing does, and the ports' buffers keep the size
  that placement gave them.
- The early branches need free load slots on the nets that they hang from.
  Where none are left, the tree stage stops with a message.
- The flow's electrical report lists four pins over the fanout of 8 before and
  after (``rebuffer*/X`` at 10 and 9, ``u_schedule.occ_started[0]`` and
  ``[1]`` at 9), which sign-off's electrical check passes.
- Run 7 showed that ``place.odb`` did not depend on ``flow/top_common.tcl``.
  Commit ``9abd19b`` later added that dependency.
- The partition carried the same single tie tree in these runs. In
  ``build/prach_part/final.v`` one ``sg13g2_tiehi`` held 5,330 loads (5,329
  ``RESET_B`` and one ``D``) behind 1,016 buffers, and the flow's timer does not
  time that tree either, although the partition's own electrical check passed
  on ``10648de``. Commit ``9abd19b`` later moved the tie splitting into
  ``flow/common.tcl`` and applied it to the partition. No run of that change is
  recorded here.
