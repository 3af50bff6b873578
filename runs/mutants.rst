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
Second review's fixes, cases rebuilt      23            17
``bins`` fills the candidate list         24            17
========================================  ============  ============

Keeping each FIFO row in its own register let the prover model the design at all, since the 33-bit memory with 32
write clocks had stopped it. The ``release`` case caught five survivors: a tracker that is never released, a tracker
entry that guards the wrong bin, a slot freed at the wrong block end, a threshold-pass job that never ends, and bin 0
judged without its threshold test. The stalled link in ``slots_full`` caught an end record overwritten after its
message ended and counters sampled live instead of at the report header.

Survivors after the second review's fixes
-----------------------------------------

The fixes moved part of the draw. Two earlier survivors left it (the decoded-word store's ``bit_end`` and the
Doppler interval's reset) and two new ones came in: the release level's reset and the clock gate of entry 13 of the
allocator's candidate list. No case filled the list, so that gate could load on the wrong cycles unseen. ``bins`` now
ends with a comb of weak tones whose 18 candidates fill the list, so that a beacon on the last candidate bin is
ignored until the comb stops; with the mutant, entry 13 holds the last candidate instead of the 14th, and the beacon
claims a slot one block early, which the run catches (start tag 0x780 instead of 0x800). The control draw passes at
17 of 20. The six survivors of the all draw are below, so the all draw stays at 24 and the check is listed in
``signoff/pending``.

======  =========================================================  ==================================================
#       Mutant                                                     Why no run catches it
======  =========================================================  ==================================================
9       ``release_level`` not reset                                 no tracker runs before a thresholds packet, which
                                                                   also loads the release level
10      ``u_link_rst_core.stage2_q`` not reset                      moves the core's view of a link reset by one
                                                                   cycle, inside the window that the specification
                                                                   leaves to timing
11      Doppler memory read enable high during writes               the fit captures its read data before a later
                                                                   write can change the memory output
18      ``u_request_sync.stage1_q`` not reset                       only shortens the restart handshake by one link
                                                                   cycle when both resets overlap
21      ``tag_first_q`` not reset                                   stale tags only write a register that is
                                                                   rewritten before use
22      frame bit 7 stuck at 1                                      shows only when a beacon confirms across frame
                                                                   128, which takes a 19 s run
======  =========================================================  ==================================================

The verdicts for 10, 11, 18, 21 and 22 are those of the earlier draw below, where the same mutants were numbered 9,
10, 18, 21 and 22. The verdict for 9 rests on reading the RTL: the detection threshold resets to all ones, so no bin
is over it and no tracker is claimed until a thresholds packet, which writes the release level in the same cycle.

Survivors at one lane, before the second review's fixes
--------------------------------------------------------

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
