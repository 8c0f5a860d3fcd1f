Proof of the metal-only ECO stage
=================================

The stage was proved on a change that keeps the function: a spare
``sg13g2_buf_4`` put on a long net of each level of release 1.2. This
demonstrates the stage and its sign-off; the layouts it writes are not a
release. The change lists are ``eco/proof_part_sp.txt`` and
``eco/proof_top_sp.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - net
     - change
   * - ``prach_part_sp``
     - ``u_ingress.in_valid``, from the register at (1145, 101) um to four
       gates about 530 um north, and a scan neighbour beside it
     - cluster ``c15``'s buffer at (1092, 219) um takes the four far loads; the
       scan neighbour stays on the register
   * - ``prach_top_sp``
     - ``_00304_``, 930 um from ``u_part3``'s ``smp_dropped`` pin to
       ``u_core_regs.dropped[3]``
     - cluster ``c25``'s buffer at (1569, 1379) um drives the register; a
       partition pin then reaches a spare gate, so the stage connects
       ``spare_c25_antennanp_0`` to the partition's net

The stage's own lines from the run on the base of ``cdfd800``:

.. code-block:: text

   DIGEST pass build/prach_part_sp/final.def: 1b3c07dd8a80d1e8, released 1b3c07dd8a80d1e8
   DIGEST pass build/prach_part_sp/final.gds: d0824608f50291f8, released d0824608f50291f8
   metal-only ECO: 12 changes, 3 nets rerouted, 0 spare diodes connected, no instance added, removed, moved or resized
   router: 0 violations after detailed routing
   DIGEST pass build/prach_top_sp/final.def: df32d949c6448791, released df32d949c6448791
   DIGEST pass build/prach_top_sp/final.gds: 4b3a9b5499da4571, released 4b3a9b5499da4571
   diode: spare_c25_antennanp_0 on _00304_ (a partition pin reaches spare_c25_buf_4)
   metal-only ECO: 6 changes, 3 nets rerouted, 1 spare diodes connected, no instance added, removed, moved or resized
   router: 0 violations after detailed routing

Three nets were rerouted at each level: the changed net, the new net and the
spare buffer's old tie net. No rerouted net broke the antenna rule, so the
stage's step that connects a diode to a flagged net did not act in this
proof; only the diode beside the top's spare gate was connected.

Sign-off
--------

``make VARIANT=sp signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` in the
checkout of the whole run of ``cdfd800`` ran the stage on that run's base and
then the sign-off of ``signoff/prach_part_sp_eco.toml`` and
``signoff/prach_top_sp_eco.toml``, the top with the partition's ECO views and
layout. The run took 30 minutes on 14 cores of the machine named in
``runs/table.rst`` (AMD EPYC, family 25 model 1, 15 processors):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 146 s
   SIGNOFF PASS prach_part_sp_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   PASS  frozen       5 of 5 items passed, 171 s
   SIGNOFF PASS prach_top_sp_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition, base
     - partition, ECO
     - top, base
     - top, ECO
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 3
     - 
     - 3
   * - base layers, placement, pins, pin order, outline
     - 
     - unchanged
     - 
     - unchanged
   * - setup slack, slow
     - +0.183 ns
     - +0.183 ns
     - +0.369 ns
     - +0.369 ns
   * - hold slack, fast
     - +0.093 ns
     - +0.093 ns
     - +0.073 ns
     - +0.073 ns
   * - antenna, DRC, LVS
     - no fault
     - no fault
     - no fault
     - no fault; LVS compared 57,325 instances
   * - power at the workload
     - 48.83 mW
     - 48.83 mW
     - 235.68 mW
     - 235.68 mW

The ECO's figures were recorded in ``runs/signoff.csv`` under the names of
the ECO configurations.

Stops
-----

With one byte of the partition's base DEF changed by hand, the stage
stopped before it read the database:

.. code-block:: text

   DIGEST MISS build/prach_part_sp/final.def: db3e743a1d37d338, released 1b3c07dd8a80d1e8
   DIGEST pass build/prach_part_sp/final.gds: d0824608f50291f8, released d0824608f50291f8
   check_digests: 1 files are not the released base; the ECO stage stops

``make metal-eco-selftest``, in CI, shows the same on a small file, and
shows a change list with a ``resize`` line and one with a short ``connect``
line refused before any database is read.

The buffer changes no slack that the sign-off reports at either level: the
nets it took had more than 3 ns of setup slack before the change, and the
worst paths lie elsewhere.
