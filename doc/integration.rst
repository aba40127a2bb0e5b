Harebell-TRK integration notes
==============================

Harebell-TRK is delivered as one hard block, ``harebell_trk``, of
2,641.92 x 2,237.76 um, with the four ``trk_group`` partitions and the ten
SRAMs inside it. ``make handoff`` collects its views in ``build/handoff/``:
the GDS, the abstract LEF, Liberty at the slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C) corners, the routed netlist, SPEF for
each corner and the SDC, for the block and for the partition, and the trunk
latencies at the regional gates. Each Liberty view was written in a session
with that corner alone loaded, from the SDC without its driving cells.

Pins and edges
--------------

The samples (``smp_data``, ``smp_valid``) and ``sclk`` are on the west edge,
at the third channel between partitions, the one beside the ring, on
Metal3. The command and measurement streams, ``cclk``, ``rst_n``, ``tclk``,
``test_mode``, ``scan_en`` and the scan chains are on the south edge under
the top's logic, on Metal2. The port timing that the block was closed
against is given in Harebell-TRK plan, Timing budgets: samples 11.0 ns
maximum and 1.0 ns minimum at the pins against the forwarded ``sclk``,
command inputs 3.8 ns and measurement outputs 4.2 ns from the mean cclk
arrival, scan ports 10 ns on ``tclk``, each driven by a ``sg13g2_buf_4`` and
loaded with 20 fF.

Keep-out
--------

The north-east corner holds a 250 x 250 um keep-out through TopMetal1 for the
chip's process and temperature monitor. The block places no cell and routes
no wire there, and its TopMetal2 straps stop at its edge.

Power
-----

The block's grid is on TopMetal1 and TopMetal2. Its TopMetal2 straps reach
the west and east edges of the die, and the chip's grid is expected to join
them there. The static drop inside the block was held to 1.0 % of the supply
in the top, with feed points at those strap ends, and to 2.0 % inside each
partition, fed where the top's straps cross its TopMetal1 pins.

Clocks and resets
-----------------

``cclk`` enters at the south edge and is buffered by the block's own trunk
to the four regional gates, so the chip adds only its wire to the pin. The
insertion delay from the pin is given in the README and in Harebell-TRK plan,
Clock budget. ``sclk`` is forwarded by the RF front end with the samples and
is asynchronous to ``cclk``. ``rst_n`` is asserted asynchronously and
released inside the block through a synchronizer in each domain.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``, each through one
partition chain and then through the top's flops, with lockup latches where
a chain leaves a partition or the sclk domain. With ``test_mode`` = 1 the
root muxes pass ``tclk`` to both clock trees and resets are held inactive.
``scan_en`` = 1 opens every clock gate. The chain lengths are 2,053 to 2,055
flops.

SRAMs
-----

The SRAMs are the kit's RM_IHPSG13 macros. Their BIST ports are tied off and
their delay pins are tied to 1, so no memory test reaches them from the
block's ports.
