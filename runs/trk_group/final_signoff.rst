Whole sign-off of the final flow
================================

This run judged the layout of the flow as it now stands: port buffers, a
buffer behind ``scan_en``, repair at the slow and fast corners with
``scan_en`` timed, tree buffers 250 um apart and two repair rounds on the
global routes. The RTL had changed since run 4 (22,895 cells after synthesis
against 22,875). The commands were ``make DESIGN=trk_group layout`` and
``signoff run signoff/trk_group.toml --out build/signoff/trk_group_full3 -j 4 --record``.

Every check of the layout passed. The failures all come from the testbench
on the RTL, whose ``workload`` run now misses its own replay check, so
``bench``, ``coverage``, ``mutants``, ``power`` and ``ir`` fail with it:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  bench        11 of 13 items passed
            fail run/test=workload: BENCH FAIL, after: 99445000 MISMATCH block 9
            replayed 176 cycles after it was complete, block 5 after -729: the
            replay falls behind the capture
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    OPEN  gatesim      0 of 20 items passed
    SIGNOFF FAIL trk_group (not signed off): 22 passed; failed: bench, coverage,
    mutants, power, ir; open: gatesim

Figures
-------

================================================ ============== ==============
figure                                           run 4          run 8
================================================ ============== ==============
core (um)                                        2,200.80 x     2,201.76 x
                                                 525.42         525.42
placed cells, fill aside                         28,251         28,685
cell area, fill aside (um2)                      467,718        468,649
setup slack, func, slow corner (ns)              +0.519         +0.309
hold slack, fast corner, both modes (ns)         +0.050         +0.080
mean clock arrival at the registers, slow (ns)   1.865          1.361
mean clock arrival at the registers, fast (ns)   0.790          0.623
clock skew, sign-off (ns)                        0.158          0.183
register clock slew, typical (ps)                53             47
wire length (um)                                 1,693,221      1,616,837
router violations, DRC markers                   0, 0           0, 0
power, typical corner (mW)                       14.3           11.2
static IR drop                                   0.044 %        0.031 %
================================================ ============== ==============

The flow's own figures at each stage of this layout, with nominal RC after
routing, were:

=================== ============ ============ ========================
stage               setup (ns)   hold (ns)    other
=================== ============ ============ ========================
timed placement     +0.876       -0.666       ideal clocks
clock tree          +0.976       +0.094       2,254 tree cells
global route        +1.040       +0.096       no overflow
detailed route                                0 router violations
extracted           +0.594       +0.076       48.6 % utilization
=================== ============ ============ ========================

Two later runs of the functional checks alone on the same layout
(``--only bench,power,ir,coverage`` and ``--only bench,mutants,gatesim,coverage``),
after further changes of the top's RTL and testbench, found the workload
passing again. Power was then 11.2 mW and the static drop 0.37 mV (0.031 %)
against the specification's 2.0 %, which the table gives for run 8. The
testbench, coverage and mutants passed in the second of them. The gate-level
simulation still fails from three of its four starting states at 4 ns into
reset, on the synthesized netlist as on the routed one, and from the first
seed both netlists pass all ten tests. That item stands in
``signoff/pending``.

Not checked here: the density rules and the inside of the kit's SRAM.
