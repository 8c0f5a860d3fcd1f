Integration notes
=================

Foremast-PRACH is delivered as one hardened block, ``prach_top``, that contains
four placed copies of the partition ``prach_part``. These notes list what the
chip around it must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - notes
   * - ``clk``
     - 6.51 ns (153.6 MHz)
     - five times the 30.72 Msps carrier clock
     - insertion delay at most 5.1 ns from the pin, skew at most 0.8 ns,
       to balance with the channelizer and the scheduler
   * - ``hclk``
     - 10 ns
     - AHB-Lite fabric
     - asynchronous to ``clk``
   * - ``tck``
     - 100 ns
     - chip TAP
     - asynchronous to both

In scan shift every scanned register shifts at 25 MHz from its own clock pin
(``clk`` or ``hclk``), so no chain mixes clocks.

Resets
------

``rst_n``, ``hresetn`` and ``trst_n`` are active low and may be asserted
asynchronously. Each is released inside the block on the second rising edge of
its own clock. They are independent: the outcome of each reset alone is
specified in the interface page.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - time outside the block
   * - samples (``smpK_*``)
     - west
     - 2.6 ns in both directions, the channelizer abuts
   * - reports (``rpt_*``)
     - east
     - 3.5 ns in both directions, the scheduler is across the die
   * - AHB-Lite and ``irq``
     - north
     - 5.0 ns
   * - TAP
     - south
     - 40 ns
   * - scan
     - south
     - 40% of the shift period

Every port is timed against a ``sg13g2_buf_4`` driver and a 20 fF load.

Power
-----

The chip's TopMetal2 trunks reach the block at five taps per rail: two on the
north edge over the middle of the north-west and north-east partitions, two on
the south edge at the same x, and one over the spine at the die centre. Each tap
is a 30 um TopMetal1 landing per rail, with the two rails 40 um apart. TopMetal2
belongs to the chip, so the block draws no TopMetal2 shapes.

Test
----

The chip's IEEE 1149.1 TAP pins (``tck``, ``tms``, ``tdi``, ``tdo``,
``trst_n``) reach the block's own TAP. Memory BIST of all 28 SRAMs is started
through the IJTAG instruction and the SIB of the IEEE 1687 network. The 20 scan
chains are listed in the interface page, with ``scan_en`` and ``test_mode`` low
in functional operation.

Hand-off views
--------------

``make handoff`` builds the partition's GDS, LEF, Liberty for each corner,
routed netlist, SPEF and SDC, and the top's GDS, routed netlist and SPEF. The
top's own LEF and Liberty are not written yet. The built files are not
committed.
