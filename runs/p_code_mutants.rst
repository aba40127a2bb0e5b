Tests of the P code on release 2.0's RTL
========================================

Release 2.0 builds the RTL that main merged from release 1.2's patches
(commit c2acab2), with the ECO's machinery gone (commit 2c368eb). The broken
copies of the P-code patch that release 1.2's tests were seen to fail on
(record "Functional ECO of release 1.2", Tests of the change) are now plain
patches on that RTL in ``tests/cases/mutants/``. Every run below is on commit
2c368eb.

Broken copies
-------------

``make check-p-code-mutants`` (Own checks, Broken copies of the P code) ran
as

::

    make -f Makefile -f checks/p_code.mk check-p-code-mutants

before the Makefile included ``checks/p_code.mk``, which it now does. It took 14 min
41 s, most of it in the seven builds of the testbench (about two minutes
each), and passed with ``p_code: 7 copies, 0 verdicts failed``. The working
RTL passed all twelve runs.

====================== ============================= ===========================================
test                   broken copy                   how it failed
====================== ============================= ===========================================
model's own test       the model of f33d6f6          X1A start value (292 for 584), the first
                       (release 1.1's)               P chips of PRN 1 to 10, both epoch
                                                     lengths, the halt before the last cycle
``p_code``             ``no_halts``                  at 156.7 us, channel 0 result 0 matches no
                                                     candidate; PRN 7's RE below the floor of
                                                     589,824 from result 1 (125 mismatches)
``p_code``             ``position_stops_36``         at 194.8 us, channel 9 result 6 (90
                                                     mismatches)
``p_code``             ``write_back_skips_epoch``    at 194.8 us, channel 9 result 6 (66
                                                     mismatches)
``p_code``             ``epoch_write_not_marked``    at 668.3 us, channel 9 result 4 (12
                                                     mismatches)
none, listed           ``value_gate_header``         passed every run
none, listed           ``held_value_no_reset``       passed every run
====================== ============================= ===========================================

The times and first messages are those of release 1.2's tests, where the
parts of ``p_code`` were named: ``p_epochs`` caught the first three copies and
``p_epoch_writes`` the fourth. The eleven runs of the design file passed on
every copy, so ``p_code`` alone catches them. Neither listed copy fails a run
now, so both stay on the list.

At commit 2c368eb the design files of both levels did not list
``+test=p_code``: release 1.2's ECO design files listed it and left main with
that commit, so sign-off's bench, coverage and mutants ran no test of the P
code there (the function sign-off below). Commit 4099113 put the run back in
both design files. The check and the port comparison add the run themselves
only where a design file lacks it.

Failing on a bad input
----------------------

The check itself was run once more with an empty patch beside the six
broken copies, in a folder of its own::

    make -f Makefile -f checks/p_code.mk check-p-code-mutants P_CODE=build/checks/p_code_bad_input \
        P_CODE_PATCHES="$(ls tests/cases/mutants/*.patch) build/checks/p_code/bad_input/empty.patch"

The empty patch applies and leaves the RTL as it is, so every run passes on
that copy. The target failed on it alone (16 min 30 s), and every other copy
failed as in the table above::

    empty                       0 of 12   -
    FAIL p_code empty: no run fails, so nothing catches this copy
    p_code: 8 copies, 1 verdicts failed
    make: *** [checks/p_code.mk:22: check-p-code-mutants] Error 1

``make -f Makefile -f checks/p_code.mk check-bad-p-code-mutants`` keeps this
case as a target. It passed (274 s), with the check's own lines::

    FAIL p_code empty: no run fails, so nothing catches this copy
    p_code: 1 copies, 1 verdicts failed

Port comparison with release 1.2
--------------------------------

The reference of ``make check-ports-release`` is now release 1.2's RTL, as
its ECO built it: the RTL of f33d6f6 with that commit's ``eco/rtl.patch``
applied. That copy is byte for byte the working RTL.

============================== ================================= =============== =======
target                         runs                              cycles a copy   time
============================== ================================= =============== =======
``check-ports-release``        36 of 36 equal                    919,125         280 s
``check-bad-ports-release``    18 of 36 differ, so it fails as   328,104 in the  313 s
                               required                          equal runs
============================== ================================= =============== =======

The 36 runs are the twelve runs from three start states. The good comparison
found no difference even in the first reset, since both copies are the same
source. The broken copy differed in ``workload``,
``reassign``, ``single_channel``, ``coincident``, ``rst_midtraffic`` and
``p_code`` from all three start states, first in the configuration port
(``cfg_addr``, ``cfg_data``, ``cfg_gen_check``).

Function sign-off
-----------------

Both levels ran as ``make ci-function`` runs them, with 6 jobs instead of 8
and each into its own folder::

    signoff run signoff/harebell_trk.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/harebell_trk_function
    signoff run signoff/trk_group.toml --only lock,design,coverage,mutants -j 6 --out build/ci/trk_group_function

The lock was N/A in both, because this checkout has no locked copy to
compare with. The figures are those of ``report.json``.

=========================== =============================== ==============================
figure                      ``harebell_trk``                ``trk_group``
=========================== =============================== ==============================
verdict                     SIGNOFF FAIL (mutants)          SIGNOFF PARTIAL
bench                       16 of 16 items passed           not run at this level
lines covered               97.9 % (1,628 of 1,663)         97.4 % (868 of 891)
branches covered            96.5 % (832 of 862)             95.1 % (465 of 489)
mutants caught, all         26 of 30 (86.7 %, bar 85 %)     28 of 30 (93.3 %)
mutants caught, control     13 of 20 (65 %, bar 70 %),      18 of 20 (90 %)
                            **missed**
time                        13 min 32 s                     4 min 50 s
=========================== =============================== ==============================

Release 1.2's release run caught 28 of 30 (16 of 20) at the top and 29 of 30
(18 of 20) at the partition, with ``p_code`` in the bench. The uncovered
lines now include the epoch halts of ``grp_p_gen`` and the word 19 write of
``grp_chan_sets``, which only ``p_code`` reaches.

Survivors
---------

Survivors already described stand in the records "Surviving mutants of the
top" and "Surviving mutants of the partition" and in the README (Known
limits), under other numbers where the draw has moved.

================ ============================================================== ======================
survivor         change                                                         known as
================ ============================================================== ======================
top 12           ``u_loop_filter.held_value_q`` never reset                     top 12 (release 1.1)
top 19           ``~enable_next`` stuck at 0 in ``u_clock_gate3.enable``        top 19
top 27           bit 15 of ``turn_written`` inverted on a write in the turnover top 27
top 90           ``old_chan == config_chan_q`` stuck at 1 in ``old_written``    top 90
top 92           ``entry_valid[0]`` stuck at 0 in the squarer's ``idle``        top 91
top 97           ``wave`` stuck at 0 in ``pipeline_busy``                       top 95
top 107          ``in_tag_q[0]`` stuck at 0 in ``even_word_q``                  top 103
partition 90     ``derive_request_run`` started for any word                    partition 90
partition 104    ``u_p_gen.step_q`` never reset                                 partition 105
================ ============================================================== ======================

Six survivors are new. Each was applied to a copy of the working RTL as the
smallest source change that gives the mutant, acting only in the instance
that sign-off named (the copy compares its own ``%m`` with that path and
prints it). ``make check-ports-patch PORTS_PATCH=...`` then compared the ports
and the partition boundary with release 1.2 over the twelve runs in three
start states.

================ ===================================================== ===========================================
survivor         change                                                probe
================ ===================================================== ===========================================
top 15           in ``u_group3``, a write of word 11 to the waiting    design file's runs: ports equal, bench
                 running set also loads word 15 (``config_word``       passes. ``p_code`` fails (one mismatch, at
                 bit 2 stuck at 1 in ``g_state[15].run_config``)       837.1 us, channel 24 result 31), ports
                                                                       differ from cycle 100,403
top 104          in ``u_group1``, word 19 of the running set is        design file's runs equal. ``p_code`` fails
                 loaded from the last configuration write whenever     at 194.8 us (channel 9 result 6), ports
                 that write's channel and word match, with no write    differ from cycle 23,340
                 executing and in any state of the set
top 106          in ``u_group2``, the read address of word 19 is set   design file's runs equal. ``p_code`` fails
                 in every cycle without a read and held in the cycle   at 157.8 us (channel 18 result 0, 26
                 of word 19's own read, which so takes the address of  mismatches), ports differ from cycle 18,904
                 word 18, read the cycle before
top 108          in ``u_group1``, a write of word 19 loads the         design file's runs equal. ``p_code`` fails
                 running set only while it is not clean                at 667.5 us (channel 8 result 4), ports
                                                                       differ from cycle 79,330
partition 3      bit 19 of ``turn_written`` inverted on a write in     ports and boundary equal in all 36 runs,
                 the turnover (``u_group0``)                           ``p_code`` included. A counting
                                                                       copy saw 224 writes land in a turnover
                                                                       (25 in ``u_group0``), none before turn
                                                                       step 15
partition 20     a write of word 19 never loads the waiting running    design file's runs equal. ``p_code`` fails
                 set (``u_group0``)                                    at 668.1 us (channel 0 result 4), ports
                                                                       differ from cycle 79,405
================ ===================================================== ===========================================

Five of the six new survivors are caught by ``p_code`` and survive only
because the design files leave that run out. The sixth, partition 3, is the
word 19 twin of top 27. The marks of a turnover are read only by the
write-backs at turn steps 1 to 12 (word 19 at step 12). The configuration
port stays closed until step 12, so a write lands in the turnover later than
that (record "Surviving mutants of the top", survivor 27), and the next
turnover loads the marks again from ``old_written``.

With the P-code run
-------------------

To see what the missing run costs, both levels ran again on scratch copies
of their design files with ``+test=p_code`` added as the twelfth run, and
configurations under ``build/`` that differ from ``signoff/*.toml`` only in
the design file they name (``--only design,bench,coverage,mutants`` at the
top, ``--only design,coverage,mutants`` at the partition, ``-j 6``).

=========================== ========================= =========================
figure                      ``harebell_trk``          ``trk_group``
=========================== ========================= =========================
bench                       17 of 17 items passed
lines covered               98.7 % (1,642 of 1,663)   98.3 % (876 of 891)
branches covered            98.4 % (848 of 862)       97.8 % (478 of 489)
mutants caught, all         28 of 30 (93.3 %)         29 of 30 (96.7 %)
mutants caught, control     16 of 20 (80 %)           18 of 20 (90 %)
survivors                   12, 27, 90, 92, 97, 107   3, 90, 104
time                        13 min 59 s               6 min 1 s
=========================== ========================= =========================

These are release 1.2's figures at both levels. ``p_code`` caught the five
new survivors that the probes showed it catches, and also top 19, the
regional gate enable of ``u_group3`` stuck open. The ``loop_cut`` part writes
to the empty partition 3, and each write holds the configuration port until
the partition has woken, which forces a result overrun. With partition 3
clocked in every cycle the writes did not wait, and no overrun came
(``MISMATCH no result overrun while the configuration port was held`` at
147.0 us). Every survivor left is one
that the records above describe. With ``+test=p_code`` in the design files
(commit 4099113), sign-off of the routed layouts gave the same figures: top
28 of 30 and 16 of 20, coverage 98.7 % and 98.4 % (run 35); partition 29 of
30 and 18 of 20, coverage 98.3 % and 97.8 % (run 31).

Not checked
-----------

The lock was not compared in this checkout. The probes ran in Verilator
from the testbench's seed 1 at four samples a cycle in functional mode, and
compared the ports at each rising edge of cclk. The probe copies are under
``build/`` and not part of the repository.
