Release runs
============

``signoff run --release`` holds a level to the release bars, under which
nothing may be open.

Release 1.2, Foremast-PRACH-SP with spare cells, ``cdfd800``
------------------------------------------------------------

Both runs read the build of the whole run of ``cdfd800`` in its clean
checkout, after that run and the proof ECO's sign-off had ended, with the
figures that the whole run recorded in ``runs/signoff.csv``. Each wrote its
reports to a folder of its own (``--out build/release/LEVEL``), on 14 cores
of an AMD EPYC processor (family 25 model 1, 15 processors), so the top's
``levels`` check read the partition's whole run of the same commit.

``signoff run -j 14 --release --out build/release/prach_part_sp
signoff/prach_part_sp.toml`` took 10 minutes and passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 586 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prach_part_sp: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's run followed and took 10 minutes. It passed, the die area among
its goals:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 618 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS prach_top_sp: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1, Foremast-PRACH-SP, ``88f3ce1``
-------------------------------------------

Foremast-PRACH-SP's symbol buffers are single-port 256x32 SRAMs where the
requirements name two-port ones, its one deviation from the requirements.
Both runs read the build of the whole run of ``88f3ce1`` in its clean
checkout, after that run and the hand-off build had ended, with the figures
that the run recorded in ``runs/signoff.csv``. Each wrote its reports to a
folder of its own (``--out build/release/LEVEL``), so the top's ``levels``
check read the partition's whole run of the same commit. The checkout carried
the fix of the flat timing check (``bc795f7``), which no sign-off check reads.
Under the release bars the extra benches do not count, and the design's own
bench still met them (mutants 86.7% and 85.0% at the partition).

``signoff run -j 8 --release --out build/release/prach_part_sp
signoff/prach_part_sp.toml`` took 18 minutes and passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prach_part_sp: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's run followed and took 16 minutes. It passed, the die area among
its goals:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 940 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS prach_top_sp: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0, ``1f50ba0``
------------------------

Both runs read the build of the whole run of ``1f50ba0`` in its clean
checkout, after that run and the hand-off build had ended, with the figures
that the run recorded in ``runs/signoff.csv``. Each wrote its reports to a
folder of its own (``--out build/release/LEVEL``), so the top's ``levels``
check read the partition's whole run of the same commit.

``signoff run -j 8 --release --out build/release/prach_part
signoff/prach_part.toml`` took 19 minutes, partly beside a CI run, and passed
with the recorded figures compared:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prach_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's run followed and took 16 minutes. The open die area fails it under
the release bars, as expected, and every other check passed, the recorded
figures among them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 982 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 7.3893e+06 (at most 7e+06) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL prach_top (not signed off): 30 passed; failed: goals

The die area is the only item that keeps the top from passing, for the reason
given below for ``456b3ed``. The aspect ratio and the partition's start
utilization, the other two listed misses, are the project's own floorplan
checks and do not enter these runs.

Release candidate ``456b3ed``, earlier machine
----------------------------------------------

Both runs read the build of the whole run of
``456b3ed`` in its clean checkout, after that run had ended, with the figures
that it recorded in ``runs/signoff.csv``. Each run wrote its reports to a
folder of its own (``--out``), so the top's ``levels`` check read the
partition's whole run of the same commit.

Partition
~~~~~~~~~

``signoff run -j 8 --release signoff/prach_part.toml`` took 30 minutes beside
a CI run and passed, with the recorded figures compared this time:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1801 s
         note: survivor 23 (all): rtl/part/prach_part.sv:62: mbist_fail is never reset
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prach_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Every check passed: lock, design, size, structure, antenna, equiv, placement,
bench, coverage, grid, crossings, parasitics, electrical, corners, slack,
exceptions, constrained, clocks, sdc, macros, routing, lvs, rtl, drc, power,
ir, gatesim, mutants and record.

Top
~~~

``signoff run -j 8 --release signoff/prach_top.toml`` followed and took 24
minutes. Under the release bars the open die area fails the run, as expected:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 7.3893e+06 (at most 7e+06) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL prach_top (not signed off): 30 passed; failed: goals

The die area is the only item that keeps the top from passing. The partition's
height is set by its column of six SRAMs and the bands of logic that their
pins face, and at the specified 63% utilization the bands overflowed in global
routing (``sizing.rst``, ``layout_outline.rst``). The other 30 checks passed,
the recorded figures among them.

