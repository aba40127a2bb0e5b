Functional ECO of release 1.2
=============================

Release 1.2 corrects the P code (start values and the X1 and X2 epoch halts)
as an ECO on release 1.1's routed databases, which ``make`` rebuilds byte for
byte from the frozen files (both routed DEFs compared with the release 1.1
run's). The partition's patch and repair are scripted stages
(``flow/eco/apply.tcl``, ``flow/eco/repair.tcl``); the top runs the repair
alone with the new partition views. This record follows the trials that
decided the method and gives the extraction correlation that replaced the
top's blanket setup margin.

Extraction against sign-off
---------------------------

Release 1.1's repair on the routed database extracted with the kit's rules
but with the cut resistances that the database carried, a tenth of the
technology LEF's (2 ohm for Via1 to Via4 where the LEF gives 20). Sign-off
extracts with the LEF's values. Compared net by net on release 1.1's routed
partition (26,553 nets, typical corner, sign-off's SPEF over the stage's):

=========================== ================= ================
ratio, sign-off over stage  before            after
=========================== ================= ================
resistance, sum             4.29              1.004
resistance, median of nets  5.55              1.004
capacitance, sum            0.979             0.979
capacitance, median of nets 0.953             0.953
=========================== ================= ================

"After" is the ECO's extraction, with every cut set to the technology LEF's
resistance before extracting. Capacitance stays 2 % above sign-off's, which
errs on the safe side. The resistance that the old stage left out is what
made the top's regional enable path read 0.16 ns early at release 1.1, and
the 0.35 ns margin of that stage. The ECO repairs to zero slack on the
corrected extraction, with 0.1 ns more in its second functional round only,
where its own reroute moved the partition's worst slack by -0.07 to +0.03 ns
in the trials below.

On the ECO's own layouts the repair's last reading and sign-off's agree
within 0.08 ns and on the safe side (runs 26 and 27):

============================ ============== ============== ======================
level, slow corner           repair reads   sign-off reads at release 1.1
============================ ============== ============== ======================
partition setup              +0.097 ns      +0.171 ns
top setup                    +0.264 ns      +0.314 ns      0.16 ns early, so a
                                                           0.35 ns margin
============================ ============== ============== ======================

The top's repair needed no setup repair at all on the new views; it added one
hold buffer in shift mode, against the 298 cells of release 1.1's margin.

Choosing the cones
------------------

The registers whose next state or enable differs are found by comparing the
frozen and the patched RTL, both elaborated without optimization, register by
register down to other registers and ports. With the RTL patch written so
that word 19 has its own read issue, write-back issue and configuration paths
beside those of words 0 to 18, the comparison names 357 register bits of the
running and shadow sets, the P generator's taps and the state SRAM's ports,
and 65 added bits.

=== ===================================================== ========= ======= ===========
try method                                                copied    swept   utilization
=== ===================================================== ========= ======= ===========
1   whole cones of the changed registers                  2,586     1,486   54.2 %
2   nets of the start database taken where 131,072        1,154     665     53.7 %
    random patterns agree
3   as 2, word 19 written back beside the old write-back  1,167     731     53.2 %
    data and the start cells kept out of the repair
4   as 3, the halts as write enables of the held bits     1,207     630     53.4 %
5   as 4, nets that an added flop feeds never taken,      2,002     1,149   53.9 %
    biased patterns, proof failures copied whole
=== ===================================================== ========= ======= ===========

Tries 2 to 4 failed the equivalence proof of sign-off (258, then 164, then 77
registers): a net whose value differs only under a rare count (the X1 or X2
halt needs a 12-bit cycle count at 3,749) looked equal under even random
patterns, and a bug took the added flops' fan-in as empty, so nets fed by
them were taken too. Try 5 excludes every net that an added flop feeds,
draws half of its 262,144 patterns mostly zero or mostly one, and copies the
cones of the eight registers whose proof still failed whole
(``eco/exact_cones.txt``). Its netlist passes the proof.

Clock connection of the new gates
---------------------------------

The partition's tree has 200 leaves; 94 drive the fanout limit of 8, and the
61 nets above them have 18 free loads between them. Sign-off's clock checks
(slew 150 ps at the typical corner, each port register within 0.5 ns of the
mean arrival) and the own skew check (0.6 ns in a partition) decided the
connection:

=== =============================================== ==========================================
try connection                                      result
=== =============================================== ==========================================
1   the leaf net of the nearest gate                leaves at fanouts up to 18
2   new leaves of eight sinks in order along the    own skew 0.68 ns at the slow corner
    partition, driven from the level above
3   new leaves of four sinks within 60 um           port skew 0.89 ns: the free nets above lie
                                                    far away
4   sinks on the nearest leaf with room             slew 213 ps at a flop of that leaf
5   a buffer beside the nearest leaf with room,     every clock check passes
    gates of at most four added flops placed as
    clusters, gates split where their start flops
    lie more than 30 um apart
=== =============================================== ==========================================

The first layouts also failed sign-off's parasitics check on 198 nets: the
added flops were named with plain brackets where the database keeps a flop's
brackets escaped, so the extraction named their pins one way and the timing
session another. They are now created under the escaped name.

Utilization
-----------

The own band is 50.9 to 53.1 %. The added flops take the partition from
51.9 % to 52.3 %; the copies of logic that the start database holds in
another form, and their repair, take it above the band in every try. The
target stays open with its best correct figure (try 5) in
``signoff/pending`` and the README.

Tests of the change
-------------------

The ECO's bench adds one run, ``p_code``, which runs ``loop_cut``,
``p_epochs``, ``x2_final_enables``, ``halt_block_ends`` and
``p_epoch_writes`` in turn, since the bench takes twelve runs at most. On the
final RTL patch every run of the ECO's bench passes (17 items, 145 s in the
release run). Each test was run on a broken copy (``eco/mutants/``, applied
on top of the final ``eco/rtl.patch``), the whole bench each time:

====================== ============================= ===========================================
test                   broken copy                   how it failed
====================== ============================= ===========================================
model's own test       the frozen model              X1A start value, all ten octal chip checks,
                                                     both epoch lengths
``p_epochs``           ``no_halts``                  at 156.7 us, channel 0 result 0 matches no
                                                     candidate; PRN 7's RE below the floor of
                                                     589,824 (half the ideal)
``p_epochs``           ``position_stops_36``         at 194.8 us, channel 9 result 6
``p_epochs``           ``write_back_skips_epoch``    at 194.8 us, channel 9 result 6
``p_epoch_writes``     ``epoch_write_not_marked``    at 668.3 us, channel 9 result 4
``loop_cut``           ``value_gate_header``         passed: no run reaches the cut (README,
                                                     Known limits)
held-value probe       ``held_value_no_reset``       ports equal in 36 of 36 runs (12 runs, three
                                                     start states); only the loop write data
                                                     differs, never while it is valid
====================== ============================= ===========================================

``x2_final_enables`` and ``halt_block_ends`` failed on ``position_stops_36``
and ``write_back_skips_epoch`` with the RTL patch of the first pass (channels
24 to 28, blocks 2 and 3); on the final patch ``p_epochs`` catches both
first. Two mutants of the top that survived the first ECO bench (a write of
P_FRAC landing in P_COUNT1 of the waiting channel, and a write of word 19
that skips the waiting running set) are caught since ``p_epoch_writes``
writes every engine word to the first channel of each partition while it
waits. The release run caught 29 of 30 mutants (18 of 20 in control logic)
at the partition and 28 of 30 (16 of 20) at the top.

Skew and flat hold
------------------

With sign-off's clock checks passing, the own checks still read the cclk
skew at the slow corner at 0.776 ns in a partition (limit 0.6) and 0.907 ns
across the block (limit 0.8), at the added flops behind the buffer beside
their leaf, and flat timing reads hold at the output ``meas_data[61]`` at
-0.013 ns, where release 1.1 read +0.033 ns and the top's views read +0.189
ns. Both stand in ``signoff/pending``; neither was repaired.

Not run
-------

The copy chooses nets by simulation and relies on the proof to reject a
wrong choice; the list in ``eco/exact_cones.txt`` comes from the proof of a
previous run and is not derived anew by the flow.
