Runs
====

One row for each run of a stage that decided something. Slack is at the slow
corner with 5% OCV and 3% setup uncertainty. Before clock tree synthesis the
clocks are ideal and the wires are estimated, so those figures are estimates.
Hold is the worst hold slack before hold repair. Overflow is the global
router's count of grid edges over their adjusted capacity. Area is standard
cells plus macros, in um2.

The runs from the whole run of ``1f50ba0`` on were made on one machine, with an
AMD EPYC processor of family 25, model 1 (AVX2 and FMA, no AVX-512) and 15
processors. The earlier machine's processor is not recorded. From ``1b3fff6``
on, every layout log names its machine's processor in its first line.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (edges)
     - DRC
     - area (um2)
     - record
   * - ``46e0612``
     - ``prach_part``
     - synthesis
     - +0.01
     - 0
     - 
     - 
     - 
     - 1,225,956
     - ``synthesis.rst``, ``sizing.rst``
   * - ``46e0612``
     - ``prach_top``
     - synthesis
     - +0.01
     - 0
     - 
     - 
     - 
     - 746,184
     - ``synthesis.rst``
   * - ``1a779ad``
     - ``prach_part``
     - placement and global route
     - +0.13 (placed +0.44)
     - 0
     - -0.64
     - 2,778
     - not run
     - 1,363,050
     - ``layout_part.rst``
   * - ``bca0fdd``
     - ``prach_part``
     - placement and global route
     - +0.27 (placed +0.44)
     - 0
     - -0.66
     - 2,348
     - not run
     - 1,364,738
     - ``layout_part.rst``
   * - before ``10648de``
     - ``prach_part``
     - detailed route, extracted
     - -0.421
     - -2.171
     - -0.644
     - 5,211 (27 over the tracks)
     - 0
     - 1,413,540
     - ``layout_part.rst``
   * - before ``10648de``
     - ``prach_part``
     - repair on the routed design; whole sign-off
     - +0.286 (sign-off +0.216)
     - 0
     - -0.644
     - 5,211 (27 over the tracks)
     - 0
     - 1,418,128
     - ``layout_part.rst``, ``signoff_part.rst``
   * - ``10648de``
     - ``prach_part``
     - repair on the routed design; whole sign-off
     - +0.169 (sign-off +0.189)
     - 0
     - -0.634
     - 5,861 (23 over the tracks)
     - 0
     - 1,415,604
     - ``layout_part.rst``, ``signoff_part.rst``
   * - ``b8b0a61``
     - ``prach_top``
     - placement and global route
     - +0.43 (placed)
     - 0
     - -0.60
     - 12,558
     - not run
     - 3,205.92 x 2,683.80 um die
     - ``layout_top.rst``
   * - before ``fc29489``, run 8
     - ``prach_top``
     - detailed route, Metal1 allowed
     - -0.595 (global route)
     - -6.247
     - -0.657
     - 11,571
     - 5, 2 after rerouting
     - 
     - ``layout_top.rst``
   * - ``fc29489``, run 10
     - ``prach_top``
     - repair on the routed design, GDS
     - +0.028
     - 0
     - -0.657
     - 12,733
     - 0
     - 894,831 (8,077,271 with the partitions)
     - ``layout_top.rst``
   * - ``22cb838``
     - ``prach_part``
     - repair on the routed design, GDS; sign-off ``ir``
     - +0.154
     - 0
     - 
     - 6,695 (0 over the tracks)
     - not run
     - 
     - ``grid_part.rst``
   * - ``ab583f4``
     - ``prach_part``
     - repair on the routed design, GDS; sign-off ``ir``, ``grid``, ``routing``
     - +0.268
     - 0
     - 
     - 6,193 (0 over the tracks)
     - not run (routing check clean)
     - 
     - ``grid_part.rst``
   * - before ``6e2f53d``, run 3
     - ``prach_top``
     - repair on the routed design; sign-off ``slack``, ``electrical``
     - +0.104 (sign-off +0.077, flat +0.104)
     - 0
     - 
     - 
     - not run
     - 
     - ``top_ties_flat.rst``
   * - ``dac0fe4``
     - ``prach_top``
     - repair on the routed design, GDS; sign-off ``slack``, ``electrical``
     - +0.104 (sign-off +0.105, flat +0.069)
     - 0
     - 
     - 
     - not run
     - 
     - ``top_ties_flat.rst``
   * - ``1704728``, views
     - ``prach_part``
     - hand-off views read back
     - +0.169
     - 0
     - 
     - 
     - not run
     - 
     - ``handoff.rst``
   * - ``1704728``, views
     - ``prach_top``
     - hand-off views read back
     - +0.028 (flat -0.041)
     - 0
     - 
     - 
     - not run
     - 
     - ``handoff.rst``
   * - trial before ``4704d14``
     - ``prach_part``
     - global route at 1,129.44 x 1,311.66 um (63%)
     - 
     - 
     - 
     - 356 nets over 192 tracks at the north band
     - not run
     - 
     - ``layout_outline.rst``
   * - trial before ``4704d14``
     - ``prach_top``
     - detailed route, spine 355.68 um (64%)
     - 
     - 
     - 
     - up to 163% in the spine
     - 7,416 router violations
     - 
     - ``layout_outline.rst``
   * - ``4704d14``
     - ``prach_part``
     - repair on the routed design, timing in every mode
     - +0.050
     - 0
     - +0.101 after repair
     - 
     - 0 router violations
     - 
     - ``layout_outline.rst``
   * - ``4704d14``
     - ``prach_top``
     - repair on the routed design, timing in every mode
     - +0.132
     - 0
     - +0.067 after repair
     - 
     - 0 router violations
     - 
     - ``layout_outline.rst``
   * - ``f64aecf``
     - ``prach_part``
     - sign-off's timing groups on the previous session's build
     - -0.248
     - -0.476
     - +0.010
     - 
     - 
     - 
     - ``timing_correlation.rst``
   * - ``f64aecf``
     - ``prach_part``
     - repair on the routed design again with OpenROAD's extraction, then
       sign-off's timing groups
     - +0.066
     - 0
     - +0.109
     - 
     - 0 router violations
     - 
     - ``timing_correlation.rst``
   * - ``7f2f620``
     - ``prach_part``
     - whole sign-off, FAIL (gate-level memory test)
     - +0.104
     - 0
     - +0.109
     - 
     - no marker
     - 1,207,491
     - ``signoff_part.rst``
   * - ``9d07c3b``
     - ``prach_part``
     - whole sign-off, PASS
     - +0.104
     - 0
     - +0.109
     - 
     - no marker
     - 1,207,491
     - ``signoff_part.rst``
   * - ``9d07c3b``
     - ``prach_top``
     - whole sign-off, FAIL (gate-level start-up of the bench), goals open
     - +0.217
     - 0
     - +0.053
     - 
     - no marker
     - 
     - ``signoff_top.rst``
   * - ``456b3ed``
     - ``prach_part``
     - whole sign-off, PASS
     - +0.104
     - 0
     - +0.109
     - 
     - no marker
     - 1,207,491
     - ``signoff_part.rst``
   * - ``456b3ed``
     - ``prach_top``
     - whole sign-off, OPEN (outline only)
     - +0.292
     - 0
     - +0.068
     - 
     - no marker
     - 
     - ``signoff_top.rst``
   * - ``456b3ed``
     - ``prach_part``
     - release run, PASS
     - +0.104
     - 0
     - +0.109
     - 
     - no marker
     - 1,207,491
     - ``release.rst``
   * - ``456b3ed``
     - ``prach_top``
     - release run, FAIL on the die area alone
     - +0.292
     - 0
     - +0.068
     - 
     - no marker
     - 
     - ``release.rst``
   * - ``1f50ba0``
     - ``prach_part``
     - whole sign-off, PASS (this machine, layout differs from ``456b3ed``)
     - +0.100
     - 0
     - +0.108
     - 
     - no marker
     - 1,206,324
     - ``signoff_part.rst``
   * - ``1f50ba0``
     - ``prach_top``
     - whole sign-off, OPEN (outline only)
     - +0.116
     - 0
     - +0.072
     - 
     - no marker
     - 
     - ``signoff_top.rst``
   * - ``1f50ba0``
     - ``prach_part``
     - release run, PASS
     - +0.100
     - 0
     - +0.108
     - 
     - no marker
     - 1,206,324
     - ``release.rst``
   * - ``1f50ba0``
     - ``prach_top``
     - release run, FAIL on the die area alone
     - +0.116
     - 0
     - +0.072
     - 
     - no marker
     - 
     - ``release.rst``
   * - ``2bcef19``
     - ``prach_part_sp``
     - trial layout at 63% through routing
     - +0.119
     - 0
     - +0.099
     - 1,941 after placement
     - 0
     - 
     - ``layout_sp.rst``
   * - ``f18e98e``
     - ``prach_top_sp``
     - trial layouts 1 and 2 through routing
     - +0.180
     - 0
     - +0.072
     - 2,157 after placement
     - 0
     - 
     - ``layout_sp.rst``
   * - ``7615238``
     - ``prach_part_sp``
     - whole run, stopped at the timing stage after the ECO
     - -0.013
     - -0.013
     - +0.237
     - 
     - 0
     - 
     - ``signoff_sp.rst``
   * - ``12f0bbd``
     - ``prach_part_sp``
     - whole run, stopped at the timing stage on one slew
     - +0.105
     - 0
     - +0.079
     - 
     - 0
     - 
     - ``layout_sp.rst``
   * - ``88f3ce1``
     - ``prach_part_sp``
     - whole sign-off, PASS
     - +0.105
     - 0
     - +0.079
     - 
     - no marker
     - 1,037,815
     - ``signoff_sp.rst``
   * - ``88f3ce1``
     - ``prach_top_sp``
     - whole sign-off, PASS
     - +0.368
     - 0
     - +0.072
     - 
     - no marker
     - 
     - ``signoff_sp.rst``
   * - ``88f3ce1``
     - ``prach_part_sp``
     - release run, PASS
     - +0.105
     - 0
     - +0.079
     - 
     - no marker
     - 1,037,815
     - ``release.rst``
   * - ``88f3ce1``
     - ``prach_top_sp``
     - release run, PASS
     - +0.368
     - 0
     - +0.072
     - 
     - no marker
     - 
     - ``release.rst``
   * - ``5cc186a``
     - ``prach_part``
     - layout rebuilt through the final stage, final DEF 4598e636… as released
     - +0.098
     - 0
     - -0.640
     - 3,680
     - 0
     - 1,206,324
     - ``determinism.rst``
   * - ``5cc186a``
     - ``prach_part_sp``
     - layout rebuilt through the final stage, final DEF 88788f14… as released
     - +0.105
     - 0
     - -0.462
     - 3,693
     - 0
     - 1,037,815
     - ``determinism.rst``
   * - ``920aee4``
     - ``prach_part_sp``
     - layout and timing sessions, estimate matched to the extraction
     - +0.352
     - 0
     - -0.462
     - 3,869
     - 0
     - 1,036,245
     - ``estimate.rst``
   * - ``c507cf4``
     - ``prach_part_sp``
     - whole run with spares, SIGNOFF PASS
     - +0.117
     - 0
     - +0.101
     - 
     - 0
     - 
     - ``layout_sp12.rst``
   * - ``c507cf4``
     - ``prach_top_sp``
     - whole run with spares, SIGNOFF PASS; flat hold -0.004 and an SRAM lead of 0.345 ns failed the project's checks
     - +0.292
     - 0
     - +0.074
     - 
     - 0
     - 
     - ``layout_sp12.rst``
   * - ``cdfd800``
     - ``prach_part_sp``
     - release 1.2 whole run, SIGNOFF PASS
     - +0.183
     - 0
     - +0.093
     - 
     - 0
     - 
     - ``signoff_sp12.rst``
   * - ``cdfd800``
     - ``prach_top_sp``
     - release 1.2 whole run, SIGNOFF PASS, every project check passed
     - +0.369
     - 0
     - +0.073
     - 
     - 0
     - 
     - ``signoff_sp12.rst``
   * - ``e76af2d``
     - ``prach_part``, ``prach_top``
     - 1.0 whole run after release 1.2's flow changes, final DEFs 4598e636… and af24b0a5… as released; PASS and OPEN (die area)
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``signoff_part.rst``
   * - (working tree)
     - ``prach_part``
     - route after the occasion repair: the first global route stopped with congestion at the north band's mouth (GRT-0116)
     - 
     - 
     - 
     - 137% near (676.8, 1224.0) um
     - 
     - 
     - ``repairs.rst``
   * - (working tree)
     - ``prach_part_sp``
     - timing on the frozen outline, 65.3% start: setup missed after three ECO rounds
     - -0.156
     - 
     - 
     - 
     - 0
     - 
     - ``repairs.rst``
   * - (working tree)
     - ``prach_part_sp``
     - six rows at the partition's foot: route
     - 
     - 
     - 
     - 189% near (748.8, 619.2) um
     - 2,337
     - 
     - ``repairs.rst``
   * - (working tree)
     - ``prach_top``
     - timing with eight slots: setup missed in the candidate store
     - -0.029
     - 
     - 
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``b254821``
     - ``prach_part_sp``
     - whole run after the repairs, SIGNOFF OPEN (mutants 25 of 30)
     - +0.184
     - 0
     - +0.075
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``b254821``
     - ``prach_top_sp``
     - whole run after the repairs, SIGNOFF OPEN (levels); flat clock skew 0.837 ns
     - +0.324
     - 0
     - +0.072
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``b254821``
     - ``prach_part``, ``prach_top``
     - 1.0 whole run after the repairs: PASS and OPEN (die area); an SRAM clock 0.345 ns early in the flat clock check
     - +0.103, +0.350
     - 0
     - +0.088, +0.072
     - 
     - 0
     - 
     - ``repairs.rst``
   * - (working tree)
     - ``prach_top_sp``
     - tree with two buffers ahead of each partition's clock pin, on the routed partition of ``b254821``: flat clock skew 0.707 ns
     - +0.315
     - 0
     - +0.064
     - 
     - 0
     - 
     - ``repairs.rst``
   * - (working tree)
     - ``prach_part``, ``prach_top``
     - 16x buffers on wide clock branches in the partition and the same tree at the top: skew 0.585 ns, SRAM lead 0.248 ns
     - +0.148 (top)
     - 0
     - +0.074 (top)
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``5eac4e1``
     - ``prach_part_sp``, ``prach_top_sp``
     - SP whole run with the clock delay and the ``mbist`` case: PASS and PASS, every project check passed
     - +0.184, +0.315
     - 0
     - +0.075, +0.064
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``9548cec``
     - ``prach_part``, ``prach_top``
     - 1.0 whole run with the clock buffers: PASS and OPEN (die area); clock check passed, flat grid failed its partition comparison
     - +0.237, +0.149
     - 0
     - +0.103, +0.074
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``9449769``
     - ``prach_part``, ``prach_top``
     - 1.0 whole run: PASS and OPEN (die area); mutants 27 and 28 of 30; flat grid failed its partition comparison
     - +0.237, +0.149
     - 0
     - +0.103, +0.074
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``9449769``
     - ``prach_part_sp``, ``prach_top_sp``
     - SP whole run: PASS and PASS; mutants 26 and 28 of 30; every project check passed
     - +0.184, +0.315
     - 0
     - +0.075, +0.064
     - 
     - 0
     - 
     - ``repairs.rst``
   * - ``30a7807``
     - ``prach_top``
     - timing after routing, spine fixed at 391.68 um (trial 10); die 7.387 mm2
     - +0.155
     - 0
     - +0.071
     - 5,066
     - 0
     - 857,838
     - ``outline_repairs.rst``
   * - ``b5edd6c``
     - ``prach_part``
     - detailed route, placed at 72%: 51 shorts on Metal5 over the SRAM column, after a round of rerouting 74
     - -0.134
     - 
     - 
     - 
     - 51
     - 
     - ``report_repairs.rst``
   * - ``b5edd6c``
     - ``prach_part``
     - placed at 67%: 3,513 violations after six passes, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - ``report_repairs.rst``
   * - ``b5edd6c``
     - ``prach_part``
     - placed at 68%: routed, setup after the repair rounds -0.230
     - -0.230
     - -8.65
     - +0.094
     - 
     - 0
     - 
     - ``report_repairs.rst``
   * - ``b5edd6c``
     - ``prach_part``
     - placed at 66%: routed in 15 passes
     - +0.100
     - 0
     - +0.096
     - 
     - 0
     - 
     - ``report_repairs.rst``
   * - ``2178bd6``
     - ``prach_top``
     - timing after routing, spine at 70.2%, repair margin 0.1 ns
     - -0.026
     - 
     - +0.066
     - 
     - 0
     - 
     - ``report_repairs.rst``
   * - ``b341a4c``
     - ``prach_part``, ``prach_top``
     - timing after routing, scan outputs at 55% in the partition, top's repair margin 0.3 ns
     - +0.074, +0.226
     - 0
     - +0.085, +0.066
     - 
     - 0
     - 
     - ``report_repairs.rst``
   * - ``2898157``
     - ``prach_part_sp``, ``prach_top_sp``
     - SP whole run: PASS and FAIL (drop, die 6.917 mm2 off its taps); flat clock skew 1.140 ns, flat timing failed
     - +0.080 (top)
     - 
     - +0.066 (top)
     - 
     - 0
     - 
     - ``report_repairs.rst``
   * - ``9e14c9a``
     - ``prach_part_sp``, ``prach_top_sp``
     - timing after routing, released spine, partition placed at 68%; flat clock skew 0.765 ns
     - +0.264 (top)
     - 0
     - +0.074 (top)
     - 
     - 0
     - 
     - ``report_repairs.rst``
   * - ``7968cc8``
     - ``prach_top``
     - timing after routing, report queue writes first, spine at 70.0%
     - +0.061
     - 
     - +0.062
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``60e111a``
     - ``prach_top``
     - timing after routing, second candidate write chosen after the first, spine at 72.9%; not kept
     - -0.893
     - 
     - 
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``a86a559``
     - ``prach_top``
     - timing after routing, a pop for each candidate SRAM, spine at 71.9%, placed at 80%
     - -0.048
     - 
     - 
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``a86a559``
     - ``prach_top``
     - as above, placed at 76% (committed as ``339e801``)
     - +0.229
     - 0
     - +0.066
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``a86a559``
     - ``prach_top_sp``
     - timing after routing, spine at 60.9%
     - +0.172
     - 0
     - +0.067
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``339e801``
     - ``prach_part``, ``prach_top``
     - 1.0 whole run: PASS and OPEN (die area); flat timing +0.074 and +0.066 ns, flat clock skew 0.690 ns
     - +0.075, +0.230
     - 0
     - +0.085, +0.066
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``339e801``
     - ``prach_part_sp``, ``prach_top_sp``
     - SP whole run: PASS and PASS; flat timing failed, scan_out[3] -0.015 ns
     - +0.105, +0.246
     - 0
     - +0.103, +0.067
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``339e801``
     - ``prach_top_sp``
     - ECO with more area for slack; flat +0.051 ns by a moved reference only; not kept
     - +0.173
     - 0
     - +0.067
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``d100342``
     - ``prach_part_sp``, ``prach_top_sp``
     - SP whole run: PASS and PASS, scan outputs at 55% in the partition; flat timing +0.016 and +0.075 ns, flat clock skew 0.595 ns
     - +0.019, +0.216
     - 0
     - +0.094, +0.075
     - 
     - 0
     - 
     - ``latency_repairs.rst``
   * - ``34b6ccb``, pairs 2 um apart, stack moved down
     - ``prach_part``
     - repair stage, three rounds; not kept
     - -0.438
     - -14.715
     - +0.103
     - 
     - 0
     - 
     - ``macro_edges.rst``
   * - ``34b6ccb``, pairs 3.78 um apart, stack moved down
     - ``prach_part``
     - repair stage, two rounds; not kept
     - -0.786
     - -42.899
     - 
     - 
     - 0
     - 
     - ``macro_edges.rst``
   * - ``34b6ccb``, pairs 2 um apart, upper SRAMs moved up
     - ``prach_part``
     - detailed routing: 16 violations; not kept
     - -0.005 (global routes)
     - 
     - 
     - 
     - 16
     - 
     - ``macro_edges.rst``
   * - ``34b6ccb``, pairs 2 um apart, lower SRAMs moved down
     - ``prach_part``
     - repair stage; not kept
     - +0.044
     - 0
     - +0.106
     - 
     - 0
     - 
     - ``macro_edges.rst``
   * - ``90e5c39``
     - ``prach_part``, ``prach_top``
     - 1.0 whole run, pairs one row apart: PASS and OPEN (die area); flat timing +0.098 and +0.066 ns, flat clock skew 0.683 ns; macro edges pass
     - +0.098, +0.107
     - 0
     - +0.101, +0.066
     - 
     - 0
     - 
     - ``macro_edges.rst``
   * - ``90e5c39``
     - ``prach_part_sp``, ``prach_top_sp``
     - SP whole run, pairs one row apart: PASS and PASS; flat timing +0.064 and +0.071 ns; flat clock skew 0.914 ns at the slow corner, **miss**
     - +0.137, +0.272
     - 0
     - +0.089, +0.071
     - 
     - 0
     - 
     - ``macro_edges.rst``
   * - ``5f5461a`` with loads rehung, clear gaps of any width
     - ``prach_part_sp``, ``prach_top_sp``
     - SP, trial in a working build: 5 clock loads moved; routed partition skew 0.431 ns; flat clock skew 0.687, 0.487 and 0.353 ns; not kept
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``clock_detours.rst``
   * - ``1eae8be``
     - ``prach_part_sp``, ``prach_top_sp``
     - SP whole run, clock loads reached round the SRAMs rehung (6 moved): PASS and PASS; flat timing +0.124 and +0.068 ns; flat clock skew 0.652, 0.450 and 0.334 ns
     - +0.126, +0.269
     - 0
     - +0.090, +0.068
     - 
     - 0
     - 
     - ``clock_detours.rst``
