First synthesis at full size
============================

Both levels were synthesized from the RTL of commit 50680ce at the slow corner
(1.08 V, 125 C) with registers kept and clock gates inferred. The partition
was synthesized at both sample widths that the ring allows, with
``make synth`` and ``make SAMPLES_PER_CYCLE=3 synth``. The top reads the
partition as a timing view. Figures are those printed by the synthesis step.

=================== ========= ========= =========================
figure              P = 4     P = 3     plan (est.)
=================== ========= ========= =========================
partition cells     22,877    22,111    15,000
partition registers 3,599     3,553     2,800
partition area      565,325   557,424   um2, with two SRAMs
top cells (own)     8,949               13,000
block cells         100,457   97,393    73,000
=================== ========= ========= =========================

P = 3 saves 766 cells (3.3 %) in each partition, because the correlator and
the NCO phase adders lose a lane while the double-buffered channel state,
which is most of the registers, stays. Neither width comes near the planned
15,000 cells, so the planned size is corrected to the measured one and P
stays at 4, which keeps 27 % of cclk free (busy share 68 % in the workload
run) against 4 % at P = 3. The testbench was also built at P = 3 in a scratch
copy. Its workload run failed on a bench assumption of 64 beats a slot, which
the bench now measures from BUSY_CYCLES instead. Its capture_reset run still
fails there, on an RTL limit at P = 3: with all eight slots in use a block
starts every 765 to 767 cycles, against 750.7 cycles between blocks of
samples, because the turnover from the last slot of one block to the first
of the next takes about 49 cycles where P = 3 leaves 35. The replay then
falls behind the capture by about 16 cycles a block and the first ring
overrun comes after about 325 blocks (2 ms). P = 4 keeps pace, which the
same run's pace check shows.

Timing after synthesis, before any repair, was -0.75 ns at the partition
and -1.61 ns at the top. Timing-driven
global placement with repair brought both to no negative setup slack with
ideal clocks: worst setup slack +0.757 ns at the partition and +0.328 ns at
the top. Hold at this stage is -0.66 ns into the SRAMs' mask pins, whose
library hold time is 0.91 ns, and is left for repair after the clock tree.
