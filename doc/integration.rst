Harebell-TRK integration notes
==============================

Harebell-TRK is delivered as one hard block, ``harebell_trk``, of
2,641.92 x 2,237.76 um, with the four ``trk_group`` partitions of
2,132.64 x 525.42 um and the ten SRAMs inside it. ``make handoff`` builds both
levels from the RTL, or brings them up to date, and collects their views in
``build/handoff/``, which are listed under Hand-off views below. ``make
handoff-views`` collects them from layouts that are already built and runs
no layout step.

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
latency from the pin to the leaves at each corner is handed off with the
views, and the budget is given in Harebell-TRK plan, Clock budget. ``sclk``
is forwarded by the RF front end with the samples and is asynchronous to
``cclk``. ``rst_n`` is asserted asynchronously and released inside the block
through a synchronizer in each domain.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``, each through one
partition chain and then through the top's flops, with lockup latches where
a chain leaves a partition or the sclk domain. With ``test_mode`` = 1 the
root muxes pass ``tclk`` to both clock trees and resets are held inactive.
``scan_en`` = 1 opens every clock gate. Each scan output is gated by
``test_mode`` and reads 0 in functional mode. The run record "Release run"
gives the chain lengths of each release.

SRAMs
-----

The SRAMs are the kit's RM_IHPSG13 macros. Their BIST ports are tied off and
their delay pins are tied to 1, so no memory test reaches them from the
block's ports.

Hand-off views
--------------

Every view is made from the routed database of its level after the repair on
the extracted wires. Release 2.0's hand-off is made by ``make handoff`` on
the build of its release run, in which both levels come from the RTL, and
the run record "Release run" names the commit and the layouts of each
release's hand-off. ``build/handoff/MANIFEST`` lists each file with its
level, kind, corner and mode, the commit of the checkout that made it
(marked ``+modified`` where the working tree differed) and its SHA-256.
In the file names below, ``<level>`` stands for ``trk_group`` and for
``harebell_trk``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 10 38

   * - file
     - level
     - corner
     - mode
     - contents
   * - ``<level>/<level>.gds``
     - both
     -
     -
     - layout with the cells and SRAMs, and for the block the partition's
   * - ``<level>/<level>.lef``
     - both
     -
     -
     - abstract, every layer in use closed over the outline
   * - ``<level>/<level>.v``
     - both
     -
     -
     - routed netlist without fill, decap, tap and antenna diodes
   * - ``<level>/<level>_physical.v``
     - both
     -
     -
     - routed netlist with every cell
   * - ``<level>/<level>_pg.v``
     - both
     -
     -
     - routed netlist with every cell and its supply pins
   * - ``<level>/<level>_slow.lib``
     - both
     - slow
     - func
     - timing view
   * - ``<level>/<level>_typ.lib``
     - both
     - typical
     - func
     - timing view
   * - ``<level>/<level>_fast.lib``
     - both
     - fast
     - func
     - timing view
   * - ``<level>/<level>_slow.spef``
     - both
     - slow
     -
     - parasitics
   * - ``<level>/<level>_typ.spef``
     - both
     - typical
     -
     - parasitics
   * - ``<level>/<level>_fast.spef``
     - both
     - fast
     -
     - parasitics
   * - ``<level>/<level>_func.sdc``
     - both
     - slow
     - func
     - constraints as the timer resolved them
   * - ``<level>/<level>_shift.sdc``
     - both
     - slow
     - shift
     - constraints as the timer resolved them
   * - ``<level>/clock_latency.rst``
     - both
     - slow, typical, fast
     - func, shift
     - clock latency from the pin to the leaves
   * - ``<level>/liberty_check.rst``
     - both
     - slow
     - func
     - the slow Liberty view against the level's flat timing
   * - ``harebell_trk/trunk_latency.rst``
     - ``harebell_trk``
     - slow, fast
     - func
     - cclk arrival at each regional gate's clock pin, and their spread
   * - ``MANIFEST``
     - both
     -
     -
     - the list of files

The slow corner is 1.08 V and 125 C, the typical one 1.2 V and 25 C, and the
fast one 1.32 V and -40 C, with the SRAMs at -55 C there as the kit gives
them. The parasitics of each corner come from one extraction with the
nominal rules, its capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one.

The netlist without physical-only cells is meant for simulation and
equivalence. It also leaves out the diode at every input of the partition and
the top's diodes at the partitions' pins. The parasitics name the diodes'
pins, so timing with them reads ``<level>_physical.v``, and
``<level>_pg.v`` adds the supply pins for LVS.

The constraints are the level's own, read into a session on the routed
database at the slow corner and written back by the timer, so they source no
other file. The port delays count from the clock arrival at one leaf of the
level (``-reference_pin``), the one nearest the mean arrival. They therefore
apply to the level's netlist and not to its Liberty view. They keep the
``sg13g2_buf_4`` drivers and 20 fF loads of the port budgets. Read back on the
layout, each gives the same worst setup and hold slack as the constraints it
came from.

The Liberty views are of functional mode. Each was written in a session with
its corner alone loaded, from the constraints without their driving cells.
Their setup and hold arcs hold the block's 5 % derates, while the clock to
output arcs take the chip's. A chip that derates cell and net delays by 5 %,
as the block's constraints do, therefore times the ports as the block's flat
timing does. ``liberty_check.rst`` gives the difference for each port (at most
6 ps at the slow corner at release 1.0, run record "Hand-off views"). A derate
on timing checks would count the block's twice. The block's view takes the
partitions as cells without timing, so its clock tree arcs end at the top's
own registers and lockup latches and leave out the partitions' flops. Shift
mode has no Liberty view and is timed with a netlist, the parasitics and the
shift constraints.

``clock_latency.rst`` gives, for each clock, mode and corner, the shortest,
longest and mean latency from the level's clock pin to its flop and SRAM clock
pins, at the rising edge, without derates and with an ``sg13g2_buf_4``
driving the pin. The block's figures are flat and count the partitions'
leaves. In shift mode ``tclk`` enters the block at its own pin and reaches
both trees through the root muxes, and it enters the partition at ``cclk``.

``build/handoff/logs`` holds the sessions' logs and figures, which are not
handed off.
