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
arrival, scan ports 10 ns on ``tclk`` (``scan_en`` among them in capture
mode), each driven by a ``sg13g2_buf_4`` and loaded with 20 fF.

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

Scan test
---------

The block is tested through eight scan chains on ``tclk``. A pattern is
shifted in, one capture cycle is applied and the result is shifted out, as
Harebell-TRK interface, Scan test specifies. With ``test_mode`` at 1 the root
muxes pass ``tclk`` to both clock trees and the resets are held inactive, so
``rst_n`` has no effect. Each mode is timed by constraints of its own, which
are handed off.

======= ============= =========== ==================== ===========================
mode    ``test_mode`` ``scan_en`` clocks               constraints
======= ============= =========== ==================== ===========================
func    0             0           ``cclk``, ``sclk``   ``<level>_func.sdc``
shift   1             1           ``tclk``, both trees ``<level>_shift.sdc``
capture 1             timed       ``tclk``, both trees ``<level>_capture.sdc``
======= ============= =========== ==================== ===========================

In shift mode ``scan_en`` is held at 1. In capture mode it is timed like
``scan_in``, 10 ns from the mean ``tclk`` arrival, to each scan enable and
clock gate test enable, the four regional gates included. The functional
ports keep their budgets on ``tclk`` in both test modes.

================= ===== ===================================================
port              dir   use
================= ===== ===================================================
``tclk``          in    test clock, 25 MHz
``test_mode``     in    1 throughout the test, changed only with the clocks
                        stopped (below)
``scan_en``       in    1 to shift, 0 in the capture cycle
``scan_in[7:0]``  in    chain inputs
``scan_out[7:0]`` out   chain outputs, each the AND of its chain's last
                        element with ``test_mode``, so 0 in functional mode
================= ===== ===================================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 2g and 2g+1 pass
through the two chains of partition ``u_group<g>`` and then through the
top's flops, with lockup latches where a chain leaves a partition or the
sclk domain.

=================== ========================= ==================
chain               count                     length (flops)
=================== ========================= ==================
block               8                         2,114 or 2,115
partition           2 in each ``trk_group``   1,855
=================== ========================= ==================

The last 23 flops of each partition chain and the last 5 of the top's part of
each block chain are spare flops (Spare cells), so a block chain holds 28. Each
chain of either level ends in an AND with ``test_mode`` ahead of its
``scan_out`` port, which reads 0 in functional mode.

While ``test_mode`` is 1 the SRAM wrappers hold the macros' enables low, so
the macros are idle in shift and capture, and each wrapper's read data come
from a bypass of its own input pins (Harebell-TRK interface, Scan test, SRAM
bypass). The registers beside the read ports therefore capture known values,
and no register is masked in the expected values. The capture simulation of
each level's routed netlist compares every flop with the RTL. At release
2.1 the macros were read and written at random in the test modes, and the
352 flops beside the read ports (64 in each partition) were masked.

The SRAMs keep their words through a scan test only when the test modes are
entered and left in the order that Harebell-TRK interface, Scan test gives.
To leave them, cclk, sclk and tclk are stopped low, ``rst_n`` is asserted,
``test_mode`` falls, the resets are left to reach every register with the
clocks stopped, the clocks are started and ``rst_n`` is released. Entry is
the same without the reset. In any other order the SRAMs' contents are
undefined. Without the reset, for one, the enable registers still hold
scan-loaded values at the first functional edge and write scan-loaded words,
because ``test_mode`` holds every reset inactive during the test. The
registers are in arbitrary states after a scan test, so functional use
begins with the reset of this order (Harebell-TRK interface, Resets).

Some logic at the macros is tested by no pattern. The bypass reads each
wrapper's input pins ahead of the enable gates and of any cell on a branch
that serves a macro pin alone, so these are not observed in the test modes:

- the outputs of the gates that hold the macros' enables low
- the branches that serve a macro pin alone (the hold cells on the dump
  buffer's ``A_DIN`` among them)
- the macro input of each read-data mux

The macros' BIST ports are unused and the block has no memory test, so a
fault there is found by no test of the block.

There is no launch-on-capture (at-speed) mode, because the specification
gives no clock for one. The capture cycle runs at the 25 MHz of ``tclk``, so
transition faults are not tested.

SRAMs
-----

The SRAMs are the kit's RM_IHPSG13 macros. Their BIST ports are tied off and
their delay pins are tied to 1, so no memory test reaches them from the
block's ports. In the scan test they are idle and keep their words when the
test modes are entered and left in the order given under Scan test.

Spare cells
-----------

Both levels carry spare cells for a later metal-only change, in clusters of
19 cells on a grid over the standard-cell rows: 23 clusters in each
partition and 20 at the top, none in the channels between partitions. No row
site lies more than 150 um from a cluster (138.0 um in the partition and
144.0 um at the top). ``<level>_spares.tsv`` in the hand-off lists every spare
cell with its place, orientation and cluster, and the run record "Release
2.3: spare cells" has a picture of each level with the clusters marked.

================================ ===== ==========================================
cells of a cluster               count inputs as delivered
================================ ===== ==========================================
``inv0``, ``inv1`` (inv_2)       2     tied low
``buf0`` (buf_4)                 1     tied low
``nand0``, ``nand1`` (nand2_2)   2     tied high
``nor0``, ``nor1`` (nor2_2)      2     tied low
``a21oi0`` (a21oi_1)             1     tied high
``o21ai0`` (o21ai_1)             1     tied high
``xor0`` (xor2_1)                1     tied low
``mux0`` (mux2_1)                1     data low, select high
``delay0`` (dlygate4sd3_1)       1     tied low, about 0.5 ns at the slow
                                       corner
``flop0``, ``flop1`` (sdfrbpq_1) 2     D low, RESET_B high, SCE on ``scan_en``,
                                       SCD and Q on a scan chain
``gate0`` (slgcp_1)              1     CLK on the cclk tree, GATE and SCE on
                                       ``scan_en``, GCLK to both flops
``tiehi0``, ``tiehi1``           2     drive the high inputs, at most 8 each
``tielo0``, ``tielo1``           2     drive the low inputs, at most 8 each
================================ ===== ==========================================

Instance names are ``spare_r<R>_c<C>_`` followed by the cell's name above, and
under ``u_group<g>`` for a partition copy's. The logic cells, the delay cell
and the ties are dont_touch in the databases. Every output except a flop's Q
is unconnected, and a flop's Q drives only the next element of its scan
chain.

A metal-only change uses a logic cell by disconnecting its inputs from the
tie nets (``spare_r<R>_c<C>_high0``, ``high1``, ``low0`` and ``low1``) and
connecting them and its output to the patch's nets. A spare flop stays on its
chain: its SCD and SCE and the net from Q to the next chain element are kept,
and the patch connects Q to the new logic as well. The change disconnects D
from ``low0`` and connects the new data, disconnects RESET_B from ``high0``
and connects a reset where the new register needs one, and disconnects the
gate's GATE from ``scan_en`` and connects the register's enable, or a
tie-high net for a register that loads every cycle. SCE stays on
``scan_en``, so the flop still shifts in shift mode and every pattern loads
and observes it. The flops are clocked from the cclk tree, behind the
regional gate inside a partition. A path from the sclk tree into a new
register needs hold padding in the test modes, where the sclk leaves lead by
0.8 to 1.15 ns, and the cluster's delay cell gives about 0.5 ns. Such a
change is made on the released routed databases, and the changed level's
netlists and views are then delivered again.

Hand-off views
--------------

Every view is made from the routed database of its level after the repair on
the extracted wires. From release 2.0 on, a release's hand-off is made by
``make handoff`` on the build of its release run, in which both levels come
from the RTL, and the run record "Release run" names the commit and the
layouts of each release's hand-off. ``build/handoff/MANIFEST`` lists each
file with its level, kind, corner and mode, the commit of the checkout that
made it (marked ``+modified`` where the working tree differed) and its
SHA-256.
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
     - timing view, ``scan_en`` free
   * - ``<level>/<level>_typ.lib``
     - both
     - typical
     - func
     - timing view, ``scan_en`` free
   * - ``<level>/<level>_fast.lib``
     - both
     - fast
     - func
     - timing view, ``scan_en`` free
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
   * - ``<level>/<level>_capture.sdc``
     - both
     - slow
     - capture
     - constraints as the timer resolved them
   * - ``<level>/clock_latency.rst``
     - both
     - slow, typical, fast
     - func, shift, capture
     - clock latency from the pin to the leaves
   * - ``<level>/liberty_check.rst``
     - both
     - slow
     - func
     - the slow Liberty view against the level's flat timing
   * - ``<level>/<level>_spares.tsv``
     - both
     -
     -
     - every spare cell: instance, cell, lower-left place in um, orientation
       and cluster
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

The constraints are the level's own, one file for each of the three modes,
read into a session on the routed database at the slow corner and written back
by the timer, so they source no other file. The port delays count from the
clock arrival at one leaf of the level (``-reference_pin``), the one nearest
the mean arrival. They therefore apply to the level's netlist and not to its
Liberty view. They keep the ``sg13g2_buf_4`` drivers and 20 fF loads of the
port budgets. Read back on the layout, each gives the same worst setup and
hold slack as the constraints it came from.

The Liberty views are of functional mode with ``scan_en`` free. Each was
written in a session with its corner alone loaded, from the functional
constraints without their driving cells and without the case analysis on
``scan_en``. A view therefore carries a setup and a hold arc of ``scan_en``
against ``cclk``, two arcs more than at release 2.0, and its other arcs are
those of functional mode. The case analysis on ``test_mode`` stays, at 0, in
the block's views. The partition's views are written with ``test_mode`` free
as well, so that they keep the arcs from ``cclk`` to ``scan_out`` through the
AND at the end of each chain, and they carry a setup and a hold arc of
``test_mode``, which the top holds constant in every mode. The top times
``scan_en`` into the partitions
through these arcs in capture mode, where ``tclk`` reaches the partitions'
``cclk`` pins. The setup and hold arcs hold the block's 5 % derates, while the
clock to output arcs take the chip's. A chip that derates cell and net delays
by 5 %, as the block's constraints do, therefore times the ports as the
block's flat timing does. ``liberty_check.rst`` gives the difference for each
port (at most 6 ps at the slow corner at release 1.0, run record "Hand-off
views"). A derate on timing checks would count the block's twice. The block's
view is written with the partitions' views of the same corner loaded, so that
its arcs count the clock and the paths inside them (run record "Hand-off
views"). Shift and capture modes have no Liberty view of their own and are
timed with a netlist, the parasitics and the mode's constraints.

``clock_latency.rst`` gives, for each clock, mode and corner, the shortest,
longest and mean latency from the level's clock pin to its flop and SRAM clock
pins, at the rising edge, without derates and with an ``sg13g2_buf_4``
driving the pin. The block's figures are flat and count the partitions'
leaves. In shift and capture modes ``tclk`` enters the block at its own pin
and reaches both trees through the root muxes, and it enters the partition
at ``cclk``.

``build/handoff/logs`` holds the sessions' logs and figures, which are not
handed off.
