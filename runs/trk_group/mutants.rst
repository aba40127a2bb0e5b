Surviving mutants of the partition
==================================

The mutants check of the partition, whose bench is the block's testbench with
the four partitions inside it, caught 28 of 30 mutants in the general draw and
16 of 20 in control logic on the frozen RTL. Six survived:

::

    survivor 26 (all): rtl/grp_slot_ctrl.sv:266: u_slot_ctrl.run_written[9] stuck at 0
    survivor 30 (all): rtl/grp_slot_ctrl.sv:664: '(in_valid && in_first) || gap == 3'd6' stuck at 1 as
        the condition of 'else if ((in_valid && in_first) || gap == 3'd6) quiet <= 1'b0;', in the logic of u_slot_ctrl.quiet
    survivor 90 (control): rtl/grp_slot_ctrl.sv:119: '(word == 5'd1) || (word == 5'd2)' stuck at 1, in the logic of
        u_slot_ctrl.derive_request_run
    survivor 94 (control): rtl/grp_chan_sets.sv:74: 'config_word == 5'(w)' stuck at 0, in the logic of
        u_sets.g_state[5].run_config
    survivor 96 (control): rtl/grp_slot_ctrl.sv:651: u_slot_ctrl.quiet stuck at 0
    survivor 105 (control): rtl/grp_p_gen.sv:71: u_p_gen.step_q is never reset

Four of them change what happens to a CHAN_WRITE at one point of its
channel's turn, and no run wrote at that point:

- A write of CA_STATE that reaches the partition while its channel's slot
  runs loses its written mark (26). The write-back at the end of the slot
  then overwrites the host's value in the state SRAM. The runs wrote CA_STATE
  at spread offsets, but none landed in the third of a slot in which the port
  is open and the channel runs.
- The configuration port closes 28 beats before the end of each slot and
  reopens when the next slot has begun. Both mutants of this flag (30 and 96)
  let a write that waits at the port at the end of a slot through in the gap
  between slots. It then lands in the running set of the channel that is
  about to start, and a word of the L2 carrier or code step starts a
  derivation that is still busy at the slot's first beat, so the channel
  misses the slot. No run held a write at the port across the end of the
  slot before the written channel's own.
- A write of L2_BASE to the channel that a partition holds ready for its next
  slot reaches only the SRAM (94), so that slot still runs on the old L2
  carrier step. The runs wrote L2_BASE to a waiting channel only shortly
  before a block, where the bench also accepts its use one block later.

The new run ``+test=write_phases`` enables one channel in each partition
(channels 1, 8, 17 and 24, in slots 0 and 1), so that the blocks leave a long
pause and partitions 0 and 2 wait through slot 0 with their channel loaded.
In each of six blocks it writes an engine word in the middle of each running
slot (CA_STATE first for channel 1), a word of the carrier or code steps late
in slot 0 to a channel of slot 1, which waits at the port until slot 1 has
begun, and one word of each channel after the last slot. These last writes
are accepted more than 400 cycles before the next block is complete, so the
bench requires that block to use them. The expected results come from the
bench's channel model, as in the other runs. The run takes 10 blocks and
12,355 cycles, and passes in the simulator and in the sign-off bench.

The check after the change, ``signoff run signoff/trk_group.toml --only
bench,mutants``, caught all four with the new run::

    26,all,caught,test=write_phases,"rtl/grp_slot_ctrl.sv:266: u_slot_ctrl.run_written[9] stuck at 0 ..."
    30,all,caught,test=write_phases,"rtl/grp_slot_ctrl.sv:664: '(in_valid && in_first) || gap == 3'd6' stuck at 1 ..."
    94,control,caught,test=write_phases,"rtl/grp_chan_sets.sv:74: 'config_word == 5'(w)' stuck at 0 ..."
    96,control,caught,test=write_phases,rtl/grp_slot_ctrl.sv:651: u_slot_ctrl.quiet stuck at 0
    all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

============================ ======================== ========================
item                         before                   after
============================ ======================== ========================
bench                        13 of 13 items passed    14 of 14 items passed
mutants, general draw        28 of 30 caught (93.3 %) 30 of 30 caught (100 %)
mutants, control logic       16 of 20 caught (80 %)   18 of 20 caught (90 %)
survivors                    26, 30, 90, 94, 96, 105  90, 105
============================ ======================== ========================

Mutant 90 starts a derivation of the L2 carrier and code steps for a write of
any word to a channel that waits in the running set, not only for the six
words that the steps are formed from. The inputs of that derivation have not
changed, so it writes the values the two steps already hold. Its only effect
is that ``grp_idle`` rises about 20 cycles later, and that the next block
starts later where one is already waiting. The port closes early enough in
each slot for a derivation to end before the next slot begins. A probe of the
eleven runs with this mutant applied counted every derivation that
wrote the running set. The added ones (14 in ``cfg_offsets``, three in
``write_phases``) all wrote the value already held, every run passed, and the
records at the block's ports were the same in ten runs. In ``cfg_offsets``
blocks started up to 14 cycles later, so a write of INT_STATE to channel 18
reached the partition before the channel's slot instead of during it and was
used one block earlier. Both are allowed by the Harebell-TRK interface
(Outcomes of requests that meet), which sets no bound on when the replay of a
block starts, so this mutant stays a survivor.

Mutant 105 removes the reset of a register that is loaded with each beat and
read only in the cycle after a beat, so it has no effect at the ports either.

With the new run the block's bench passed all 16 items and its coverage
reached 98.2 % of lines and 97.8 % of branches. The block's own mutants were
not run again.
