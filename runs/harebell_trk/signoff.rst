Whole sign-off of the top
=========================

The routed ``harebell_trk`` was signed off whole, with the partition read as
its routed views and GDS from the same layout of ``trk_group`` that the
partition's latest whole run judged. The top passed every check of its own.
The run failed only on ``levels``, because that partition run says FAIL::

    PASS  slack        42 of 42 items passed, 448 s
    PASS  bench        15 of 15 items passed, 450 s
    PASS  power        4 of 4 items passed, 581 s
    PASS  ir           2 of 2 items passed, 1057 s
    PASS  gatesim      20 of 20 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1731 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail trk_group: build/signoff/trk_group_full3/report.json says FAIL
    SIGNOFF FAIL harebell_trk (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The partition's run failed on its bench, coverage, mutants, power and IR
drop, which ran while the RTL and the testbench that both levels share were
being changed. The top's own bench, coverage and mutants passed on the RTL as
it stood when this run started. The row ``harebell_trk:levels`` stands in
``signoff/pending`` until the partition passes.

The worst paths of the timing checks, and the flow's own report by unit on
the extracted wires at nominal RC::

    setup/func/slow_1p08V_125C: 0.67824 ns (at least 0), cmd_valid to u_cmd.loop_gains_q[30]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C: 0.060275 ns (at least 0), u_loop_filter.record_data[61]$_DFFE_PP0P_/Q to u_dump_buffer.u_macro/A_DIN[61]

    unit                           wns (ns)  failing  worst endpoint
    u_loop_filter                     0.635        0  u_loop_filter.d1_q[31]$_DFFE_PP0P_/D
    u_ring_reader                     0.686        0  u_ring_reader.group_sbus_data[5]$_DFFE_PP0P_/RESET_B
    u_dump                            0.696        0  u_dump.buffer_word_q[48]$_DFF_PP0_/D
    u_gate_enable3                    0.699        0  u_gate_enable3.u_flop/D

Figures
-------

============================================ ==============
figure                                       value
============================================ ==============
setup slack, worst mode and corner (ns)      +0.678
hold slack, worst mode and corner (ns)       +0.060
hold slack, shift mode, fast corner (ns)     +0.060
port skew, cclk, slow corner (ns)            0.047
cells placed, without fill                   12,198
cell area (um2)                              218,176
wire length (um)                             1,026,785
router violations, DRC and LVS markers       0
power, the top's own cells and SRAMs (mW)    17.7
static IR drop, VDD (%)                      0.083
busy share of cclk, sustained workload (%)   68.1
longest swap gap (cycles)                    4
============================================ ==============

The static drop counts the top's own cells and SRAMs alone, because the
partition's run gave no power. The block is fed at both ends of each
TopMetal2 strap, where the chip's grid joins it, which is 58 points on each
net. A second run of the power and IR checks, with each partition counted at
13.59 mW (its own run's figure for its first routed layout), gave 72.1 mW and
0.107 % on VDD and 0.087 % on VSS, against the top's share of 1.0 %. That
figure is an estimate.

The sign-off figure ``clock_skew_ns`` (1.35 ns) spans all registers on tclk
in shift mode, where the sclk tree is reached over the long tclk wire. The
targets of the clock plan are measured by the flow for cclk and sclk in
functional mode (run record "Clock trunk of the top").

Checks of the project's own
---------------------------

``make checks`` read the routed top with the four copies of the partition's
routed netlist and parasitics linked in, at the slow and fast corners. Every
figure of the top passed:

================================ ================== ================== ===========
figure                           slow               fast               limit
================================ ================== ================== ===========
cclk insertion (ns)              3.154              1.261              5.1
cclk skew across the block (ns)  0.319              0.128              0.8
trunk spread at the gates (ps)   23                 8                  150
sclk insertion (ns)              1.331              0.529              2.7
sclk skew (ns)                   0.211              0.085              0.5
regional enable setup (ns)       5.631              7.093              above 0
regional enable hold (ns)        1.900              0.742              above 0
flat setup WNS, func (ns)        0.255              2.772              0
flat hold WNS, func (ns)         0.205              0.055              0
flat hold WNS, shift (ns)        0.198              0.055              0
================================ ================== ================== ===========

The scan bench shifted 64 bits through each of the eight chains of the block,
which arrived after exactly 2,053 or 2,054 shifts, with all 16,428 scan flops
on chains. 87.6 % of all flops sit behind a clock gate. The one failing line of
the suite is the partition's utilization (48.6 % against 50.9 to 53.1 %),
which belongs to the partition.

``make DESIGN=harebell_trk check-chains`` traces the same eight chains in the
top's routed database: 254 top flops in each, one lockup latch after each
partition and a second one after the 111 sclk flops of chain 5, and no chain
ending on, and no lockup latch after, a synchronizer's first stage.
``check-chains-bad-case`` plants a chain that skips its lockup latch, and the
trace then fails.

The kit's antenna deck, made stricter as the tool notes advise so that a
driver joined only on a higher metal does not count, found no marker in the
top's GDS with its partitions. It is no check of the flow.
