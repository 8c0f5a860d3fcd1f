Determinism of the partition's layout
=====================================

Two layout findings were left open at release 1.1. The single-port
partition's clock tree of one trial differed from every later run of the same
placed database (``layout_sp.rst``), and release 1.0's partition was recorded
as differing between machines from global placement on
(``signoff_part.rst``). Both come from one input, the environment variable
``SDC_VIEWS``, which make handed down from the partition's timing views to
the layout stages. Neither the thread count nor the processor was involved.

Every run below was made on one machine, an AMD EPYC processor of family 25,
model 1 (AVX2 and FMA, no AVX-512), 15 processors, the machine of every whole
run since that of ``1f50ba0``. The layout stages ran on their pinned eight
threads unless the table says otherwise, one run at a time.

Rebuilds of both releases
-------------------------

``make synth-part final-part`` and ``make VARIANT=sp synth-part final-part``
in a fresh clone of ``5cc186a`` rebuilt both partitions. Every stage's
database, the placed and final DEFs and the netlists came out byte for byte
as in the builds of the whole runs of ``a287cc2`` (1.0) and ``ddc6113`` (1.1).
The SPEF files differ only in their ``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - file (sha256)
     - 1.0, rebuilt and whole run
     - 1.1, rebuilt and whole run
   * - ``synth.v``
     - 32637707…
     - 03cab5da…
   * - ``place.odb``, ``place.def``
     - 2cd4257b…, 8eb7bee9…
     - ffa57ad7…, 37364898…
   * - ``cts.odb``
     - b7168ce3…
     - 8f4060e1…
   * - ``route.odb``, ``eco.odb``
     - 5dc56a61…, 9810142f…
     - 1eddc06c…, 779a3740…
   * - ``final.def``
     - 4598e636…
     - 88788f14…

The clock tree from one placed database
---------------------------------------

The clock tree stage ran again on the released placed database of 1.1
(``place.odb`` ffa57ad7…) with each setting below. Only ``SDC_VIEWS=1`` moved
the result, and it gave the trial's database byte for byte, whose sha256 was
read from the trial's build before that build was overwritten.

.. list-table::
   :header-rows: 1

   * - run of the clock tree stage
     - ``cts.odb``
     - buffers, skew
   * - 8 threads, twice
     - 8f4060e1…
     - 1,464, 218.7 ps
   * - 1, 4 and 15 threads
     - 8f4060e1…
     - 1,464, 218.7 ps
   * - 8 threads on two processors (``taskset -c 0-1``)
     - 8f4060e1…
     - 1,464, 218.7 ps
   * - 8 threads, ``LC_ALL=C``
     - 8f4060e1…
     - 1,464, 218.7 ps
   * - 8 threads, ``SDC_VIEWS=1``
     - f8986a37…
     - 1,456, 188.7 ps
   * - the trial of ``layout_sp.rst``
     - f8986a37…
     - 1,456, 188.7 ps

.. code-block:: text

   [INFO CTS-0018]     Created 1456 clock buffers.
   [INFO CTS-0901]  Latency 1145.0 - 1333.7 ps, skew 188.7 ps, largest slew at a register 48.6 ps, wire 132522 um

Cause
-----

The partition's timing views are built with ``SDC_VIEWS=1``, which leaves the
input drivers out of the constraints, and ``flow/layout.mk`` gave it to them
as an exported target variable. Make hands such a variable down to every
prerequisite that it builds for that target. When a view was the first target
to ask for a layout stage, that stage and every one after it ran without the
input drivers. ``make check-floorplan`` on a fresh build asks in that order:
it places the partition for its own sake, then builds the top, whose
floorplan needs the partition's views, and these build the clock tree,
routing, ECO and final stages. That is how the trial ran, so its placement
matched the later runs and its tree did not. ``make VARIANT=sp views-part``
after placement repeated the trial's further figures as well: -0.100 ns after
the repair on the global routes and +0.119 ns after the ECO stage.

Release 1.0's partition built whole with ``SDC_VIEWS=1`` gives the figures
recorded for the layouts of ``7f2f620``, ``9d07c3b`` and ``456b3ed`` on the
earlier machine, where this machine's builds of the same flow give those of
``1f50ba0``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``SDC_VIEWS=1``
     - earlier machine
     - this machine, released
   * - TNS after the placement's repair
     - 0
     - 0
     - -25.974 ns
   * - the flow's setup slack, slow
     - +0.101 ns
     - +0.101 ns
     - +0.098 ns
   * - the flow's hold slack, fast
     - +0.109 ns
     - +0.109 ns
     - +0.108 ns
   * - design area
     - 1,207,491 um2
     - 1,207,491 um2
     - 1,206,324 um2

The records do not say which command built those layouts with the variable
set, and their final DEF digests were not recorded, so the match rests on
these figures.

Fix
---

The partition's layout stages and timing sessions now set ``SDC_VIEWS``
empty, whatever target asks for them and whatever the caller's environment
holds (``79a7e8b``). Both rebuilds were repeated through the paths that had
failed, with ``SDC_VIEWS=1`` also in the caller's environment:

.. list-table::
   :header-rows: 1

   * - command
     - before the fix
     - after the fix
   * - ``SDC_VIEWS=1 make VARIANT=sp views-part`` after placement
     - ``cts.odb`` f8986a37…
     - ``cts.odb`` 8f4060e1…, final DEF 88788f14…
   * - ``SDC_VIEWS=1 make views-part`` from an empty 1.0 partition
     - design area 1,207,491 um2 (stages run by hand)
     - place DEF 8eb7bee9…, final DEF 4598e636…

A base that make rebuilds on a machine of this kind therefore matches its
released digests in any order of targets, and a check of a rebuilt base
against those digests can rely on it.

Every layout stage log, whole sign-off run and CI run now begins with a line
that names the processor (``1b3fff6``), for example::

   machine: AMD EPYC, family 25 model 1, fma avx2, 15 processors

What was not run
----------------

No processor other than this one was tried, and the earlier machine's
processor is not recorded, so an effect of the instruction set on other
machines is not excluded, only not needed to explain these results. The tops
were not rebuilt, so their final DEFs (af24b0a5… and 854559bb…) were not
checked here, and no sign-off ran.
