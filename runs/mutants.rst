Mutant check
============

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and
14 of them. We ran the check (``signoff run signoff/syenite_brx.toml --only mutants``) after each change of the cases.

========================================  ============  ============
State of the cases                        all (of 30)   control (of 20)
========================================  ============  ============
First passing bench, two lanes            18            not counted
FIFO rows as registers, patience 2        19            17
``release`` added, two lanes              22            19
One lane, cases rebuilt                   23            16
``slots_full`` with a stalled link        23            18
========================================  ============  ============

Keeping each FIFO row in its own register let the prover model the design at all, since the 33-bit memory with 32
write clocks had stopped it. The ``release`` case caught five survivors: a tracker that is never released, a tracker
entry that guards the wrong bin, a slot freed at the wrong block end, a threshold-pass job that never ends, and bin 0
judged without its threshold test. The stalled link in ``slots_full`` caught an end record overwritten after its
message ended and counters sampled live instead of at the report header.

Survivors at one lane
---------------------

The control draw passes. The seven survivors of the all draw are below. Six cannot change any output at the ports,
and one needs a run longer than the bench's budget of 40 s for twelve runs, so the all draw stays at 23 and the check
is listed in ``signoff/pending``.

======  =========================================================  ==================================================
#       Mutant                                                     Why no run catches it
======  =========================================================  ==================================================
5       lane ``bit_end`` stuck at 1 in the decoded-word store       every extra write goes to the word that the slot
                                                                   writes next, which is rewritten before the end
9       ``u_link_rst_core.stage2_q`` not reset                      moves the core's view of a link reset by one
                                                                   cycle, inside the window that the specification
                                                                   leaves to timing
10      Doppler memory read enable high during writes               the fit captures its read data before a later
                                                                   write can change the memory output
11      ``doppler_interval`` not reset                              no slot runs before a thresholds packet, which
                                                                   also loads the interval
18      ``u_request_sync.stage1_q`` not reset                       only shortens the restart handshake by one link
                                                                   cycle when both resets overlap
21      ``tag_first_q`` not reset                                   stale tags only write a register that is
                                                                   rewritten before use
22      frame bit 7 stuck at 1                                      shows only when a beacon confirms across frame
                                                                   128, which takes a 19 s run
======  =========================================================  ==================================================

Each verdict of "cannot change any output" rests on reading the RTL, and for 9, 10, 15, 18 and 21 of the earlier draw
also on patched copies of the RTL that passed every case, from zero and from all-ones starts. The prover did not
settle any of them within its limit of 20 s of CPU a survivor, which the configuration's patience does not raise.
