Port buffers and the first whole sign-off
=========================================

The first whole sign-off run of ``trk_group`` read the routed layout of the
two-corner flow (slow and fast). Timing, clocks, routing, DRC, LVS, the power
grid and the IR drop passed. The layout's own failure was in the electrical
check, which wants a buffer or pad between every switching port and the
logic:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 54 ports meet logic with no buffer or pad between:
            cfg_addr[5], cfg_addr[6], cfg_addr[7], cfg_gen[0], cfg_gen[1] and 49 more

Cause and fix
-------------

The timing-driven placement repaired the ports' nets but put no cell at the
ports themselves, so an input could reach several gates and an output could be
driven straight from logic. The placement stage now puts a buffer on every
input and output (95 and 41 ``sg13g2_buf_1``) ahead of the electrical repair.
A second run of the electrical and slack checks left one port: the buffering
skips inputs under case analysis, and ``scan_en`` is held at 0 in functional
mode. The stage therefore inserts a buffer of its own behind ``scan_en``
beside its pin, and the scan enable tree is built from that buffer.

================================== ============ ============ ============
figure                             no buffers   port buffers with scan_en
================================== ============ ============ ============
ports without a buffer             54           1            0
setup slack, sign-off (ns)         +0.292       +0.790       +0.519
hold slack, sign-off (ns)          +0.036       +0.003       +0.050
cell area without fill (um2)       466,669      468,115      467,718
================================== ============ ============ ============

The smallest hold slack with the port buffers alone was a removal check from
``rst_n`` in shift mode at the fast corner, which the flow does not repair
because it times the functional mode alone. With the buffer on ``scan_en`` as
well, the worst hold slack is 0.050 ns at the fast corner in both modes.

Gate-level simulation
---------------------

The same run failed the gate-level simulation. Three of the four starting
states (random seeds 2 and 3, and all ones) fail at 4 ns on both netlists,
with ``cmd_ready`` or ``meas_valid`` high in reset. These ports come from the
top's RTL, and the testbench judges them before the reset has acted. With the
first seed the synthesized netlist passed every test, and the routed one failed
``workload`` at 57.07 us and ``reassign`` at 132.0 us with an overrun flag set
in a result. That failure repeated for seeds 4 to 11 whenever the reset check
let the run go on, and equivalence of the routed netlist with the synthesized
one passed, so the logic is the same. Netlists of the same layout taken after
placement and after the clock tree passed the seed 1 runs. The routed netlist
of the layout with port buffers passed them too, so the failure could not be
traced further. It is not understood.
