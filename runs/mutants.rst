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
Release 1.1 clock gates                   25            18
Release 1.2.1 unlisted candidates         25            18
Strongest-16 list, before its case        23            19
``bins`` with graded tones                26            19
========================================  ============  ============

Keeping each FIFO row in its own register let the prover model the design at all, since the 33-bit memory with 32
write clocks had stopped it. The ``release`` case caught five survivors: a tracker that is never released, a tracker
entry that guards the wrong bin, a slot freed at the wrong block end, a threshold-pass job that never ends, and bin 0
judged without its threshold test. The stalled link in ``slots_full`` caught an end record overwritten after its
message ended and counters sampled live instead of at the report header.

Strongest-16 candidate list
---------------------------

The list that keeps the 16 strongest candidates of a pass brought three survivors into the all draw of the merged RTL
(23 of 30, control 19 of 20):

- 13: the clock gate of place 12 (``g_place[12].u_place_gate``) passes every edge, so the entry at place 12 becomes
  a copy of place 11 whenever the list holds.
- 22: bit 222 of the flattened ``list_entry`` array, which is level bit 5 of place 3, held at 1 where the first search
  step picks place 3 over place 2.
- 26: the group step of places 8 to 11 always keeps the pair of places 8 and 9.

The only full list of the cases was the comb of ``bins``, whose candidates all lie next to busy slots and are ignored,
so no choice of the list reached a port. ``bins`` now ends with 21 tones on levels 148 to 159 that become candidates
in one pass once every slot is free. Their weakest entries leave from places 15, 12, 10 and 3, the last tied with
place 13, and a tone on the tied level is refused (Testbench cases, section Cases). The first eight listed tones claim
the eight slots, so each wrong choice changes a claim and most of them the dropped-detections count too.

=================  ==========  ==========  ==============  ======
Draw               all         control     all survivors   time s
=================  ==========  ==========  ==============  ======
syenite_brx        26 of 30    19 of 20    0, 9, 10, 11    296
syenite_brx16      28 of 30    15 of 20    19, 23          362
=================  ==========  ==========  ==============  ======

The three mutants fail ``bins`` in the first report of the graded pass, 22 and 26 with a count of 17 dropped
detections where 16 are expected. The survivors are the pass gate (0), the link reset synchronizer (9), the release
level (10) and the Doppler read enable (11), with the verdicts given for release 1.1 below, so the row of
``signoff/pending`` is gone. The derivative's draw holds no mutant of the list. ``bins`` grew from 0.29 to 0.39 million
cycles, and the twelve runs took 24.9 s together (``rtl_simulation_s``).

The graded pass still leaves some of the list unreached. With eight free slots an entry that leaves from places 0 to
7 shows at no port, and a tie shows only as the last replacement on its level, so the compare steps of places 0 to 7
and the ties within a pair or a group are not tested.

Release 1.2.1
-------------

Release 1.2.1 lets the dropped-detections counter also count a candidate that finds the list of sixteen full, and its
cases changed with it: ``bins`` now expects its three unlisted candidates in the count, and ``rate400`` drives the
counter to saturation. The sign-off group ``mutants`` on commit 6e6c843 (run ``mut121``, ``signoff run ... --only
mutants -j 6``) drew the same 52 mutants as ``release_1_2``, six of them two lines lower in ``brx_cluster.sv``, with
the same verdicts: 25 of 30 over all modules, with survivors 0, 9, 10, 11 and 18, and 18 of 20 in control logic, with
survivors 97 and 110. The changed line of ``brx_cluster.sv`` carries no drawn mutant, so no survivor is new and the
verdicts below stand. The release run ``release_1_2_1`` gave the same counts and survivors. In the run
``releases_rebuilt`` the change's configuration draws them from the patched copy in ``build/overflow_count/source``,
and the frozen design's from ``rtl/``. Both gave the same counts and survivors again.

The reset commit sweep (run record Report committed before a core reset) fails on control survivor 110 with 611
errors, since that change sends reports committed down to 20 ns before a core reset. The sweep is a unit bench, and
the sign-off command counts only the testbench at a release, so the survivor stays.

Release 1.1 clock gates
-----------------------

The clock gates that release 1.1 adds to most units moved the draw, whose mutation points follow the RTL. On commit
4f3e121 the sign-off group ``mutants`` (integration run ``so-mut``) catches 25 of 30 over all modules, one short of the
26 needed, and 18 of 20 in control logic (14 needed), with control mutant 102 proved equivalent. Release 1.0's survivor
21 (``tag_first_q`` not reset) and mutant 22 (frame bit 7, for which ``rate400`` runs past frame 128) are no longer
drawn. Survivors 9, 10, 11, 18 and 97 keep their numbers, and two numbers are new:

- Survivor 0 holds ``u_cluster.pass_open_q`` at 1 in its hold path. The register is new in release 1.1 and serves only
  the allocator's pass gate.
- Control survivor 110 (``u_out_fifo.u_core_rst_link.stage2_q`` never reset) is the same change as release 1.0's control
  survivor 106. The other control mutants moved, so it was drawn under another number, and its verdict below is checked
  again on the 1.1 RTL.

======  ===================================================  ============  ==========================================
#       Mutant                                               Verdict       Cause
======  ===================================================  ============  ==========================================
0       ``pass_open_q`` stuck at 1 at the pass start         no output     the pass gate stays open between passes,
                                                                           where every pass register holds or loads
                                                                           only what no reader takes
9       ``release_level`` not reset                          no output     as in release 1.0
10      ``u_link_rst_core.stage2_q`` not reset               free          as in release 1.0
11      Doppler memory read enable high during writes        no output     as in release 1.0
18      ``u_request_sync.stage1_q`` not reset                free          as in release 1.0
97      settle test of the report inverted (control)         free          as in release 1.0, and reports that
                                                                           queue go out earlier
110     ``u_core_rst_link.stage2_q`` not reset (control)     free          release 1.0's 106, the mirror of 10
======  ===================================================  ============  ==========================================

We checked every survivor with a patched copy of the RTL, kept outside the repository, in which the change is made as
the draw's netlist makes it. A lost reset holds the register's reset pin inactive, and an inverted test is inverted for
every use. A lockstep probe of our own runs the locked testbench on the design while the patched copy takes the same
inputs, and compares the output ports of both at every edge of either clock. For the reset survivors a second probe adds
a reset to a pair of copies at a chosen time, with ``m_axis_tready`` high, while a clean copy serves the bench. The
probe was seen to fail on the caught control mutant 108 (``pass_open_q`` stuck at 0), whose reports differ in
``time_sync``.

0
  ``pass_open_q`` drives nothing but the enable of the allocator's pass gate ``u_pass_gate``. With the mutant the
  register is set on every edge of the pass clock except that of the pass end, and since ``closing_q`` keeps the gate
  open after the pass end, the gate stays open in every cycle from the first pass start on. The mutant therefore only
  adds edges in cycles in which the design stops the pass clock. In such a cycle nothing of a pass is in flight, because
  the pass closes only once the wrap step, the jobs, the updates, the peak tags and the candidate have settled and the
  masking, the guard and the claims are over, and the transform sends no bin or pass end outside a pass. Every pass
  register then either keeps its value under its own logic, or loads on every edge a value that is read only together
  with a valid bit loaded on the same edge. Those are the result tags' bins and strong flags, the candidate,
  ``guarded_q``, and the claim numbers and bin, which the canceller and the lanes take only with their claim valid. The
  next pass start reaches both designs alike, so every value that is used is the same.

  The mutant changes power and not function. A clock gate must never change function, so no test at the ports can catch
  a gate that only opens more often, and the testbench is locked for this release. It stays a survivor with this cause.
  The patched copy passes the bench group (``signoff run signoff/syenite_brx.toml --only lock,design,bench -j 4``, 16 of
  16 items). In the lockstep probe no port differs in any of the twelve cases, from zero and from random starts, and at
  the allocator's outputs only the claim numbers differ, in cycles without a valid claim (18,234 cycles of
  ``workload``).

  ==========  ===============================  =======
  Copy        Pass gate open in ``workload``   Share
  ==========  ===============================  =======
  design      14,603 of 252,266 cycles         5.8%
  mutant      226,102 of 252,266 cycles        89.6%
  ==========  ===============================  =======

  The power breakdown of the integration's sign-off run ``so-trial`` (RTL of commit 4f3e121, 7.24 mW) gives the pass
  gate's tree and registers 0.118 mW at an enable duty of 0.058. At the mutant's duty that is about 1.8 mW, or 1.7 mW
  more. No power run was made with the mutant, and only a power figure could show it.

9
  ``brx_config`` and the packet rules have not changed. The thresholds gate opens only at the last beat of a whole
  thresholds packet, and a cut or long packet ends without it. The allocator's strong test is still a 32-bit compare
  with ``strong_threshold``, so with its reset value of all ones no candidate is strong and no tracker is claimed. The
  canceller, now on gated clocks, reads the release level only in the release test. A tracker is released at a block end
  only once its age has passed three, and the updates of the sample that ends the block rewrite its small flags first,
  so the level it uses is always the packet's. In the lockstep probe the mutant's release level differs for the first
  553 core cycles of ``workload``, and no port differs in any case from zero or from random starts.

10
  The FIFO's write pointers now take a gated clock that opens for an accepted word or in reset (``u_write_gate``), with
  the same asynchronous reset as before, so the mutant still moves the core side's view of a link reset one ``core_clk``
  edge later. We moved a 40-cycle link reset in 1 ns steps from 30 ns before to 60 ns after the write of a report's last
  word in ``link_reset``. The ports differ only for resets that begin 9 to 17 ns after that write, where the design
  writes the 6-word report again and the mutant lets it go with the committed reports. The window is the same around the
  second and the fifth report (494,316 ns and 1,016,932 ns), and the verdict of release 1.0 stands.

11
  The fit now requests no read after the last entry, and its read request, address and capture registers moved to the
  fit's gate, which is open from the clear step to the end of the division. A read is still granted only in a cycle
  without a lane write. The capture register takes the memory output on every edge of the fit clock, but the entry is
  read only in the load step, two cycles after the grant, from the value captured at the end of the cycle after the
  grant. A lane write in that cycle changes the memory output only after the capture, as in release 1.0. The mutant
  raises the read enable in 22 core cycles of ``workload``, and no port differs in any case from zero or from random
  starts.

18
  The request synchronizer and the restart handshake have not changed. A 10-cycle core reset at 700,000 ns in
  ``link_reset`` with a 3-cycle link reset moved in 1 ns steps from 40 ns before to 200 ns after its start gave no
  difference at the ports. The handshake ended 17 to 26 ns earlier with the mutant for link resets that begin 14 to 152
  ns after the core reset, as in release 1.0. With resets this short the first report after the core reset comes long
  after the handshake, and a report that waits for a longer handshake is only written one cycle earlier, with the same
  words (section Report order).

97
  The draw inverts the settle test for all its uses, so a report settles in one cycle instead of four. A link reset that
  begins 1 to 17 ns after the write of a report's last word loses that report with the mutant, where the design writes
  it again (probe sweep on ``link_reset``). The lockstep runs show one more effect, which the release 1.0 record does
  not give. Where reports queue behind each other, in ``slots_full`` and ``link_reset``, the mutant's reports leave up
  to 100 ns earlier, with the same words in the same order. The specification does not fix when a report is written
  (section Report order), so the verdict stays free.

110
  Survivor 10 delays the core side's view of a link reset, and this one delays the link side's view of a core reset by
  one ``link_clk`` edge, so the link side follows the committed-report count one cycle longer. We moved a 10-cycle core
  reset in 1 ns steps from 20 ns before to 140 ns after the write of the second report's last word in ``link_reset``.
  The ports differ only for resets that begin 37 to 56 ns after that write, where the design loses the report and the
  mutant still sends it (release 1.0 gave 35 to 54 ns). The specification counts a report committed less than three
  ``link_clk`` cycles before a core reset as lost (section Resets, Core reset alone), and the mutant sends some of
  those. The design itself still sends a report committed 57 to 59 ns before the reset, so even its own edge is not
  exactly three cycles but moves with the phase of the two clocks. The commit follows the message end by a time that no
  port fixes (section Report order), so a checker at the ports cannot place a report inside those three cycles, and it
  must take either outcome for a report whose message ended near the reset. As for 10 and 18, the mutant only changes an
  outcome that the specification leaves free at the ports.

Of the five survivors of the all draw, three cannot change an output at the ports (0, 9 and 11) and two change one only
where the interface specification leaves the outcome free (10 and 18). The reason given in ``signoff/pending`` therefore
still holds, and the row stays as it is. The prover settled none of the seven survivors within its limit of 20 s of CPU
a survivor, and the probes cover the twelve cases and the sweeps above, so each "no output" verdict rests on reading the
RTL.

The mutant group took 657 s, against 1,552 s in ``release_1_0``. In the sign-off group ``bench`` the twelve runs took 45
to 55 s in all in this round (integration runs ``so-fn`` and ``so-bench``, 45 and 50 s, and our run of the group on
commit 4f3e121, 55 s), over the 40 s above which the command notes that gate simulation and the mutant check become
slow. ``rate400`` took 28.5 s of CPU of it in our run.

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
