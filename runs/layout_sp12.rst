Layout of release 1.2
=====================

Release 1.2 places and routes both SP levels again on SP's frozen outline,
pins and taps, with spare-cell clusters, the top's Metal5 pattern cleared
from the centre channel (``runs/grid_channel_model.rst``) and the
partition's estimates on the global routes matched to the extraction
(``runs/estimate.rst``). Every run below was made on the machine named in
``runs/table.rst`` (AMD EPYC, family 25 model 1, 15 processors) at the
flow's thread counts.

Spare clusters
--------------

The first grid was centred on the rows at a pitch of 150 um, with half a step
left over at the edges. Its farthest logic cell in the partition was 234.5 um
from a cluster, at the south-east corner. The grid now spans the rows in the
fewest steps of at most the pitch, half a step in from each edge, which
brought the partition to 143.6 um with 54 clusters. The spine's grid left a
cell 175.5 um from a cluster beside an SRAM whose grid point found no place.
Clusters are now added where a row point is more than 145 um from one, and
the spine's pitch is 152 um so that its 456 um take three columns:

.. code-block:: text

   spares: 54 sites on a 8 by 8 grid, 0 more for gaps, farthest row point 141.5 um away
   spares: 40 sites on a 3 by 16 grid, 10 more for gaps, farthest row point 144.4 um away
   SPARES PASS: 54 clusters (at least 54), reach 143.6 um (at most 150)
   SPARES PASS: 50 clusters (at least 50), reach 149.3 um (at most 150)

The top's setup repair after the tree once put an inverter pair between
``scan_in[7]`` and its kept port buffer, which the final stage's port check
stopped on. The SP top now holds the nets from the ports to their buffers
from timing repair and releases them for antenna repair; with them held
through routing, 41 port nets were left over the antenna ratio.

Whole run of ``c507cf4``
------------------------

Both levels gave SIGNOFF PASS (``make signoff VARIANT=sp
SIGNOFF_FLAGS=--record``, 38 minutes). An earlier run of ``3fb8355``, stopped
after its partition's SIGNOFF PASS once the estimate change came in, and this
one each gave the final DEFs of the working build of their commit byte for
byte. Three of the project's checks failed:

.. code-block:: text

   flat func  fast_1p32V_m40C  setup WNS   1.881 ns  hold WNS  -0.004 ns
   CLOCK FAIL at slow_1p08V_125C: u_part3/u_symbol_writer.g_beam[2].u_ring.u_macro early by 0.345 ns
   tap currents: signoff/prach_top_sp.toml gives no sources for VDD

The hold miss ran from ``scan_in[16]`` into the first register of its chain.
The top alone read +0.07 ns there, and flat timing puts the ports' clock
reference earlier. The SRAM miss came from an 8x clock buffer whose branch
spans 500 um and clocks ring 2's read registers 0.35 ns after the ring. The
flat-grid check read the top's taps from a configuration that now includes
them from a shared file. The GDS files of two runs also differed by 506
bytes of dates while the DEFs were the same, which the ECO stage's digest
check cannot allow.

Fixes in ``cdfd800`` and ``562462d``:

* The GDS merge writes no timestamps.
* In SP's partition, every 8x clock buffer whose branch spans more than
  380 um takes the 16x size after the tree is built (14 buffers). At 250 um
  (31 buffers) the worst SRAM lead fell to 0.22 ns, but the flat skew rose to
  0.832 ns at the slow corner.
* The SP top pads paths from its input ports to 0.12 ns of hold where their
  setup has 1 ns of room.
* With the partition's tree changed, a sample ready output of the top read
  +0.25 ns alone and -0.08 ns flat, so the SP top repairs setup to 0.45 ns
  after the tree and 0.4 ns on the extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - ``c507cf4``
     - ``cdfd800``
   * - flat setup, slow
     - +0.051 ns
     - +0.183 ns
   * - flat hold, fast
     - -0.004 ns
     - +0.008 ns
   * - clock skew from ``clk``, slow
     - 0.730 ns
     - 0.783 ns
   * - worst SRAM lead, slow
     - 0.345 ns
     - 0.102 ns
   * - partition setup and hold (flow)
     - +0.112 and +0.101 ns
     - +0.183 and +0.093 ns
   * - top setup and hold (flow)
     - +0.292 and +0.074 ns
     - +0.369 and +0.073 ns

The flat hold margin of 8 ps and the clock skew of 0.783 ns are the thinnest
figures of the release.
