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
``release`` claims both trackers again    24            18
``rate400`` across frame 128              25            18
========================================  ============  ============

Keeping each FIFO row in its own register let the prover model the design at all, since the 33-bit memory with 32
write clocks had stopped it. The ``release`` case caught five survivors: a tracker that is never released, a tracker
entry that guards the wrong bin, a slot freed at the wrong block end, a threshold-pass job that never ends, and bin 0
judged without its threshold test. The stalled link in ``slots_full`` caught an end record overwritten after its
message ended and counters sampled live instead of at the report header.

A run across frame 128
----------------------

Survivor 22 holds bit 7 of the frame number of a threshold pass at 1 (``u_cluster.pass_frame_q[7]``). Frames 0 to 127
then read as 128 to 255, which the hit map's frame test cannot tell apart until a count runs across frame 128, where
frame 127 reads 255 and the step to 128 looks like a gap. Frame 128 begins 2.1 million ``core_clk`` cycles after the
core reset, and the twelve runs spanned only 2.8 million cycles in all.

The bench first had to get cheaper per cycle. It now drives its inputs on the falling edge, and every delay in it is a
constant, so a core cycle costs 0.58 of what it did (Syenite-BRX testbench, Run time). ``rate400`` then runs to 2.13 million
cycles with only slot 0 enabled: its beacon holds the slot while a second carrier is over the threshold in blocks 125
to 127, so that carrier confirms across frame 128 and its detection is dropped, and the beacon's report counts the
drop. With the mutant the count restarts at frame 128, the carrier never confirms, and the report's dropped-detection
count reads 0 instead of 1. A patched copy of the RTL fails ``rate400`` at word 4 of that report (``00010000`` against
``00010100``), and the draw on the final cases catches the mutant in ``rate400``. The all draw is 25 of 30, one short
of the bar, and its survivors are 9, 10, 11, 18 and 21, whose verdicts stand below.

The twelve runs now span 4.18 million cycles. The sign-off group ``bench`` gives their time in all as 46 s of CPU on
this machine (commit 5ffa910), against the 40 s that it allows before it notes that gate simulation and the mutant
check become slow. The same runs of the former bench took 56 s on this machine and 35.8 s on an idle one earlier, so
the machine was slower, but the figure that sign-off measures is over 40 s. ``rate400`` alone takes about half of it,
and cannot be shorter than frame 128.

Survivors against the specification
-----------------------------------

We took each survivor of the all draw that a case could reach (9, 10, 11, 18 and 21) back to the interface
specification and asked whether it fixes an outcome at the ports that the mutant changes. None of them does. Three
cannot change any output, and two change one only where the specification leaves the outcome open. Survivor 22 is
answered by the run across frame 128 above. The figures are from ``signoff run signoff/syenite_brx.toml
--only design,bench,coverage,mutants -j 4`` on this round's cases.

The control draw had three survivors, and one of them had a test to answer it. Survivor 100 holds bit 1 of tracker
0's age at zero in the age adder, so the age never reaches 4 and tracker 0 is never released. ``release`` released
both trackers but then claimed only one of them, with carrier C, which took whichever was free, so no output changed.
A fourth strong carrier (D, bin 486, amplitude 800) now comes on with C and needs the second tracker in the same
pass. With tracker 0 held, D is dropped in every later pass, and the dropped-detection counter of beacon W's report
and of the time-sync report no longer matches. The generator runs the model once more with tracker 0 held and checks
this. D lies 128 bins from W, so it turns twice in each of W's bits and leaves W's bits and end unchanged.
The case keeps its length of 150,413 ``core_clk`` cycles. A patched copy of the RTL with this mutant fails
``release`` in W's report, whose frequency and dropped-detection count differ, and every case passes without it, from
zero and from random starts.

======  ======================================  ============  ====================================================
#       Mutant                                  Verdict       Cause
======  ======================================  ============  ====================================================
9       ``release_level`` not reset             no output     no tracker can run with the reset thresholds, and the
                                                              packet that lowers them also writes the level
10      ``u_link_rst_core.stage2_q`` not reset  free          the core side takes a link reset one ``core_clk``
                                                              cycle later, which decides only whether a report
                                                              written just before it is written again
11      Doppler memory read enable high         no output     the extra read only passes the written word to the
        during writes                                         memory output, which no reader uses in that cycle
18      ``u_request_sync.stage1_q`` not reset   free          the restart handshake ends one ``link_clk`` cycle
                                                              earlier when a link reset ends inside it
21      ``tag_first_q`` not reset               no output     cleared on the first clock edge of every reset
97      settle test of the report inverted      free          as 10, for a report written up to two ``core_clk``
        (control)                                             cycles before a link reset
106     ``u_core_rst_link.stage2_q`` not reset  free          the link side stops taking commits one ``link_clk``
        (control)                                             cycle later after a core reset
======  ======================================  ============  ====================================================

9
  The detection threshold resets to all ones, and a bin's power is at most ``2**31``, so no bin is over the threshold
  and no tracker is claimed until a thresholds packet arrives (Syenite-BRX interface, sections Configuration registers
  and Detection transform). That packet carries the release level in its third payload beat and takes effect as a
  whole when its last beat is accepted, and a cut packet changes no register (section Sample words and packets). A
  core reset brings the thresholds back to all ones (section Resets), so the reset value of the release level is never
  used by any sequence of inputs. This rests on the specification, and the RTL follows it.

10
  The specification lets committed reports be lost in a link reset and has the core side restart the report it was
  building (section Resets, Link reset alone). The time at which a report is written is not fixed at the ports, since
  it follows the message end by a few sample windows or more (section Report order). With the mutant the core side
  sees the reset one cycle later, and the only change is to a report whose last word was written one to two
  ``core_clk`` cycles before the reset. The design writes that report again after the reset, and the mutant lets it go
  with the other committed reports. No port can tell these apart, since both look like a report made just before the
  reset. This rests on the RTL and on patched copies run in a probe bench of our own, which plays the ``link_reset``
  stimulus with ``m_axis_tready`` high and moves a 40-cycle link reset in 1 ns steps around the commit of the second
  report (at 938,998 ns). The word streams differ only for resets 9 to 16 ns after that commit, where the design sends
  21 words and the mutant 14. A second sweep on ``bins``, around a later report, gives the same window.

11
  The mutant raises the read enable of the Doppler memory during lane writes, so the written word also appears at the
  memory output. The fit's read is granted only in a cycle without a lane write. The memory output is captured at the
  end of the next cycle and used in the cycle after that, and a write in either cycle changes the output only after
  that capture. The specification sees none of this, because the memory is not at the ports, and its rule that lane
  writes take their cycle and a read waits still holds (section Where requests meet). This rests on the RTL, and a
  patched copy that changes only this memory passes every case from zero and from random starts.

18
  Stage 1 of the request synchronizer keeps sampling the request while the link reset is held, so when a link reset
  ends during the restart handshake that follows a core reset, the link side sees the request one ``link_clk`` cycle
  sooner. The specification fixes the handshake's order but not its length (section Resets, Core reset alone), and a
  report written one cycle earlier has the same words (section Report order). A probe run with a core reset of 10
  cycles and a 3-cycle link reset moved in 1 ns steps from 40 ns before to 200 ns after it gave identical words at
  identical times, and the handshake ended 17 to 26 ns earlier wherever the link reset covered it. No case can have
  both resets, because a run has one reset event.

21
  The mutated bit (``tag_first_q[0]``) is loaded every cycle from the pass registers, which are all in reset, so it is
  zero after the first ``core_clk`` edge of any reset. The core reset synchronizer holds the internal reset for at
  least two edges, so the design and the mutant are identical from then on. This rests on the RTL, and patched copies
  pass every case from zero and from random starts.

97 and 106
  Survivor 97 removes the four settling cycles after a report's last word, so a link reset that begins up to a cycle
  before that word, or up to two cycles after it, loses the report instead of writing it again (probe sweeps on
  ``link_reset`` and ``bins``). For a reset that begins just before the last word the specification has the report
  written again, but no port can tell that report from one committed just before the reset, which may be lost.
  Survivor 106 lets the link side take one more commit after a core reset, so a report committed 35 to 54 ns before
  the reset is still sent (probe sweep on ``link_reset``). That is inside the three ``link_clk`` cycles within which
  the specification counts such a report as lost, but the cycles are counted from the commit, which no port fixes, so
  no case can place a report there. Both change only which report near a reset is lost, as 10 does, and the control
  draw passes without them.

The all draw stays at 24 of 30 and the check stays in ``signoff/pending``. The control draw is 18 of 20, in both of
this round's runs. The twelve runs took 49 s and 60 s together in their bench checks, on a machine shared with other
jobs, against 35.8 s when idle. ``release`` kept its length and took 3.1 s in the first.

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
9       ``release_level`` not reset                                no tracker runs before a thresholds packet, which
                                                                   also loads the release level
10      ``u_link_rst_core.stage2_q`` not reset                     moves the core's view of a link reset by one
                                                                   cycle, inside the window that the specification
                                                                   leaves to timing
11      Doppler memory read enable high during writes              the fit captures its read data before a later
                                                                   write can change the memory output
18      ``u_request_sync.stage1_q`` not reset                      only shortens the restart handshake by one link
                                                                   cycle when both resets overlap
21      ``tag_first_q`` not reset                                  stale tags only write a register that is
                                                                   rewritten before use
22      frame bit 7 stuck at 1                                     shows only when a beacon confirms across frame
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
5       lane ``bit_end`` stuck at 1 in the decoded-word store      every extra write goes to the word that the slot
                                                                   writes next, which is rewritten before the end
9       ``u_link_rst_core.stage2_q`` not reset                     moves the core's view of a link reset by one
                                                                   cycle, inside the window that the specification
                                                                   leaves to timing
10      Doppler memory read enable high during writes              the fit captures its read data before a later
                                                                   write can change the memory output
11      ``doppler_interval`` not reset                             no slot runs before a thresholds packet, which
                                                                   also loads the interval
18      ``u_request_sync.stage1_q`` not reset                      only shortens the restart handshake by one link
                                                                   cycle when both resets overlap
21      ``tag_first_q`` not reset                                  stale tags only write a register that is
                                                                   rewritten before use
22      frame bit 7 stuck at 1                                     shows only when a beacon confirms across frame
                                                                   128, which takes a 19 s run
======  =========================================================  ==================================================

Each verdict of "cannot change any output" rests on reading the RTL, and for 9, 10, 15, 18 and 21 of the earlier draw
also on patched copies of the RTL that passed every case, from zero and from all-ones starts. The prover did not
settle any of them within its limit of 20 s of CPU a survivor, which the configuration's patience does not raise.
