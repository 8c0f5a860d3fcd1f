Sign-off of release 1.2
=======================

Release 1.2 is Foremast-PRACH-SP with spare-cell clusters in both levels. Its
whole run is ``make signoff VARIANT=sp SIGNOFF_FLAGS=--record`` on a clean
checkout of ``cdfd800``, on the machine named in ``runs/table.rst`` (AMD
EPYC, family 25 model 1, 15 processors, sign-off on 8 cores): both levels'
layouts, ``signoff run --record`` on ``prach_part_sp`` and then on
``prach_top_sp``, then the project's checks. SP's single-port symbol buffers
remain its one deviation from the requirements.

Whole run of ``cdfd800``
------------------------

Both levels signed off, and every project check passed. The run took 42
minutes:

.. code-block:: text

   SIGNOFF PASS prach_part_sp: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS prach_top_sp: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING PASS: 6 sessions
   CLOCK PASS: 3 corners
   FLAT GRID PASS: 2 rails within 2% at 1.25 times the power
   SPARES PASS: 54 clusters (at least 54), reach 143.6 um (at most 150)
   SPARES PASS: 50 clusters (at least 50), reach 149.3 um (at most 150)

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_part_sp``
     - ``prach_top_sp``
   * - synthesized cells (as 1.1)
     - 32,368
     - 21,674
   * - placed cells, spare cells among them
     - 39,391, 1,080 spare
     - 28,663, 1,000 spare
   * - setup slack, slow, ``func`` and ``mbist``
     - +0.183 ns
     - +0.369 ns, with the partition's Liberty views
   * - hold slack, fast
     - +0.093 ns
     - +0.073 ns
   * - power on the bench run ``workload``, typical corner
     - 48.83 mW
     - 235.68 mW
   * - static drop, limit 1.0% and 0.6%
     - 0.405% on VDD (4.86 mV), 0.497% on VSS (5.97 mV)
     - 0.423% on VDD (5.07 mV), 0.442% on VSS (5.30 mV)
   * - both levels in one grid at 1.25 times the power, limit 2%, flat-grid
       model
     - 0.858% on VDD, 0.949% on VSS; the taps carry 18.0% to 20.5% of a rail
     - 
   * - DC current density at 1.25 times the power, limit 70%
     - 41.9%
     - 35.0%
   * - DRC, LVS, routing, antenna
     - no fault
     - no fault
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control logic
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20

The project's checks on the same netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, 6 sessions
     - setup +0.183 ns (slow), hold +0.008 ns (fast)
   * - clock from ``clk``, flat
     - insertion and skew 2.609 and 0.783 ns slow, 1.660 and 0.509 ns typical,
       1.150 and 0.378 ns fast; SRAM lead at most 0.102 ns
   * - scan shift
     - 20 chains of 23,818 registers, as 1.1; the 108 spare registers of each partition and the 100 of the spine outside them
   * - unknown outputs after reset, memory BIST through the TAP
     - 42 outputs known; 5 groups without fail within 2,903 cycles
   * - the partition alone in the flat-grid model with its rails tied
     - 5.14 mV on VDD and 5.65 mV on VSS against the sign-off's 4.86 and
       5.97 mV

The power rose from 1.1's 46.99 mW a partition to 48.83 mW, and 227.90 to
235.68 mW for the block, mostly in the partitions' clock trees (14.62 to
16.13 mW each), which drive the spare registers as sinks. The spare cells' own
leakage is within the 0.01 mW that each level leaks. The final DEFs of this
run are those that CI's clean build of ``40b95e2`` gave, and their digests,
with the GDS's, are the release's (``eco/base_sp.sha256``).

Not run in this whole run: the release bars, which ``signoff run
--release`` applies in a run of its own (``runs/release.rst``).
