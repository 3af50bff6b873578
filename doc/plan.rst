Syenite-BRX plan
================

Syenite-BRX is the multi-slot beacon receiver of the satellite's data-collection payload. It is hardened as one flat
block, ``syenite_brx``, on IHP SG13G2 with a core clock of 117.5 MHz (8.51 ns), and it holds about 32,000 placed cells
and six SRAM macros in a 4:1 strip. Samples and configuration enter on the south long edge from the RF front end's
decimator, and reports leave on the north long edge to the payload controller on that controller's 50 MHz clock. What
is seen at the ports is specified in the Syenite-BRX interface. This note gives the units, the memories,
the clocks, the floorplan and the budgets behind them.

Products
--------

One set of sources makes two products. They differ only in the number of demodulator lanes, which the parameter
``LANES`` of ``syenite_brx`` sets.

================  ===================  =======  =====  =================================
Product           Top                  LANES    Slots  Sign-off configuration
================  ===================  =======  =====  =================================
Syenite-BRX       ``syenite_brx``      1        8      ``signoff/syenite_brx.toml``
Syenite-BRX-16    ``syenite_brx16``    2        16     ``signoff/syenite_brx16.toml``
================  ===================  =======  =====  =================================

``syenite_brx16`` holds ``syenite_brx`` with ``LANES`` = 2 (instance ``u_brx``) and nothing else, and has the same
ports. ``LANES`` is 1 by default, so every bench, check and netlist of the 8-slot block stays at one lane. A change
that two lanes need in a shared unit must keep the function at one lane, and both products freeze their RTL together
and are laid out from the same sources.

Ports, clocks, resets, packets, arithmetic, report formats and the link are the same in both. The rules below differ.

=============================  =================================  ===============================================
Rule                           Syenite-BRX                        Syenite-BRX-16
=============================  =================================  ===============================================
Slots and lanes                slots 0 to 7 on lane 0             slots 0 to 7 on lane 0, slots 8 to 15 on lane 1
Slot-enable register           8 bits, payload bits 7:0           16 bits, payload bits 15:0
Allocator                      lowest free enabled of 8 slots     lowest free enabled of 16 slots
Slot-state memory              even cycles (lane 0)               every cycle, lane 0 even and lane 1 odd
Decoded-bits and Doppler       lower half (slots 0 to 7),         whole memory, lane 0 writes on even cycles and
memories                       lane 0 writes on even cycles       lane 1 on odd cycles
Messages ending on one sample  in slot order                      slots 0, 8, 1, 9 ... 7, 15
Outline and floorplan          frozen at 2,659.68 x 661.50 um     frozen at 2,854.56 x 710.64 um, lanes region
                                                                  0.440 to 0.740 of the strip
Limits                         ``syenite_brx.limits.toml``        ``syenite_brx16.limits.toml`` (88,000 cells), and
                                                                  a die-area goal of the configuration
Power workload                 two beacons and a strong carrier   all 16 slots tracking and a strong carrier
=============================  =================================  ===============================================

Data flow
---------

Words enter ``brx_stream_in``, which decodes sample words and configuration packets. Configuration goes to
``brx_config`` and ``brx_time``. A free-running 7-bit counter cuts time into windows of 128 cycles, and one buffered
sample is processed per window.

- ``brx_canceller`` subtracts up to two tracked strong carriers and passes a 16-bit sample on.
- ``brx_fft`` writes each sample into the collect memory at its bit-reversed address. At every block boundary the two
  transform memories swap roles and the previous block is transformed in place, then read bin by bin in the threshold
  pass.
- ``brx_cluster`` turns each bin over the threshold into three hit-map updates, which ``brx_hitmap`` performs with
  forwarding, and allocates confirmed local maxima to a tracker or a slot.
- Each ``brx_lane`` serves eight slots per sample, with slot state in the shared slot-state memory, and writes decoded
  words and Doppler entries to the shared per-slot memories.
- At a message end ``brx_doppler`` fits frequency and drift, and ``brx_report`` writes the report into
  ``brx_out_fifo``, whose link side is the AXI4-Stream master on ``link_clk``.

Units
-----

The planned cell counts come from the architecture, for two lanes. The synthesized counts are those of the first
synthesis at the slow corner (run record Lane count from the first synthesis), which set ``LANES``.

==================================================  ==============  ==============  ==============
Unit                                                Planned cells   LANES = 1       LANES = 2
==================================================  ==============  ==============  ==============
``brx_stream_in``, ``brx_config``, ``brx_time``     1,500           1,882           1,889
``brx_canceller``                                   4,000           3,351           3,376
``brx_fft``                                         7,000           5,782           5,796
``brx_hitmap``, ``brx_cluster``                     1,500           2,055           2,692
``brx_lane`` (each)                                 5,000           5,347           5,293
``brx_doppler``                                     3,000           2,822           3,599
``brx_report``, ``brx_out_fifo``                    3,500           3,758           4,178
wrappers and top                                    500             546             1,108
Total synthesized                                   31,000          25,543          33,218
Placed after placement repair                                       29,223          38,209
==================================================  ==============  ==============  ==============

The specification sets ``LANES`` to come nearest 32,000 placed cells. One lane places 29,223 cells (2,777 under) and
two lanes 38,209 (6,209 over), and three lanes synthesize to 41,238 before any repair buffer, so ``LANES`` is 1. The
allocator and the Doppler unit shrink with the lane count because their tables and end-event queue hold one entry per
slot. The hit map and cluster and the Doppler unit are over their planned counts at two lanes, because the plan did not
count the allocator's guard compares for every slot and the Doppler unit's end-event queue of 65-bit records.

Memories
--------

=========================  ===============================  =============  =====================================
Memory                     Kit macro                        Size (um)      Ports and sharing
=========================  ===============================  =============  =====================================
Transform memory 0 and 1   RM_IHPSG13_1P_512x32_c2_bm_bist  416.6 x 191.3  collect or work role, swapped per block
Hit map                    RM_IHPSG13_2P_512x16_c2_bm_bist  402.6 x 219.8  port A reads, port B writes
Slot state                 RM_IHPSG13_1P_256x64_c2_bm_bist  784.5 x 118.8  lane 0 even cycles, lane 1 odd cycles
Decoded bits               RM_IHPSG13_1P_512x16_c2_bm_bist  236.8 x 191.3  lane writes, report reads
Doppler history            RM_IHPSG13_1P_512x32_c2_bm_bist  416.6 x 191.3  lane writes, fit reads
=========================  ===============================  =============  =====================================

The per-slot memories (slot state, decoded bits, Doppler history) each serve 16 slots, so there are ``ceil(LANES / 2)``
sets of them. At one or two lanes there are six macros with 466,077 um2 of area. At one lane the set serves slots 0 to
7 only, and the odd cycles of the slot-state memory are unused. Every macro sits behind a ``brx_sram_*``
wrapper with its BIST port tied off, ``A_DLY`` (and ``B_DLY``) tied to 1 and the byte masks tied to all ones.

Slot-state schedule
~~~~~~~~~~~~~~~~~~~

A lane serves its eight slots in 16-cycle slot windows, so a sample takes 8 x 16 = 128 cycles, which is exactly one
sample window. The lanes of a set share the slot-state memory by cycle parity: lane ``2j`` uses even cycles and lane
``2j + 1`` odd cycles. Each lane therefore has 8 memory cycles per slot window, which carry the four reads of the slot's
state and the four write-backs. At one lane the odd cycles are unused, and at two lanes the memory is accessed in every
cycle.

The canceller hands a sample to the lanes in window phase 15 (phase 0 being the cycle in which the sample leaves the
buffer). Tick 0 of lane 0's first window is phase 16, and lane ``L`` runs ``L`` cycles behind it, with tick 0 at phase
``16 + L``. Tick ``t`` of local slot ``l``'s window thus falls on phase ``16 + 16 l + t + L`` (modulo 128), and the even
ticks of lane ``L`` fall on the parity of ``L``. A slot's window reads its words 0, 2, 1 and 3 on ticks 0, 2, 4 and 6.
In the same window the slot before it writes back words 3, 1, 0 and 2 on ticks 8, 10, 12 and 14, and local slot 7
writes back in the window that follows it, which overlaps local slot 0 of the next sample. Every access is on an even
tick, so on the lane's own parity. Words 2 and 3 are read and written only in the samples that the interface
specification (Slot state) gives, and their ticks are otherwise idle. A slot that is not running makes no access and
its window's pipeline gates stay closed.

Each slot has a 16-word area of the memory, of which it uses words 0 to 3.

===========================  =================================  =============================
Memory                       Address of slot ``s``              Slots 0 to 7, slots 8 to 15
===========================  =================================  =============================
Slot state (256 x 64)        ``16 s + word``, word 0 to 3       0 to 127, 128 to 255
Decoded bits (512 x 16)      ``32 s + word``, word 0 to 31      0 to 255, 256 to 511
Doppler history (512 x 32)   ``32 s + entry``, entry 0 to 31    0 to 255, 256 to 511
===========================  =================================  =============================

Slot ``s`` is local slot ``s % 8`` of lane ``s / 8``, so the top address bit of each memory is the lane's parity, and
lane 1's slots take the upper half. A claim is written by its lane in that slot's own window, so it never meets a
write-back of the same slot. A claim that arrives in the cycle in which its lane starts the first sample of a block
waits for the next block. Lane ``L`` starts each sample ``L`` cycles after lane 0.

The decoded-bits and Doppler memories use the same parity rule for lane writes. A slot stores its decoded word and its
Doppler entry on tick 2 of the window after its own, so each lane writes on its own parity, and two lanes never write
one memory in the same cycle. A slot writes one decoded word every 16 bits and one Doppler entry every Doppler interval,
so each lane needs at most two of its 64 own cycles per sample. The report and fit reads have no cycle of their own.
They take any cycle in which no lane writes that memory, and a read that meets a lane write waits for the next free
cycle, at most two cycles when lane 0 and lane 1 store in turn. Both of a slot's stores are made on tick 2 and its
message end is signalled on tick 3, so the fit and the report never read a slot whose last entry or word is still to be
written.

Messages that end on one sample end in slot-window order. Local slot ``l`` of lane ``L`` ends ``L`` cycles after
local slot ``l`` of lane 0, and so at least 14 cycles before local slot ``l + 1`` of lane 0. The end events never meet
in one cycle, and the Doppler unit queues them in the order they arrive. Fits, and the reports after them, keep that
order, so the reports of one sample go out for slots 0, 8, 1, 9 and so on to 7, 15 at two lanes, and for slots 0, 8,
16, 1, 9, 17 and so on to 7, 15, 23 at three.

Slot-state access power
~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty gives the slot-state macro 49.63 pJ for a read and 63.44 pJ for a write at the typical corner, so
one access in each sample costs 46 uW (read) or 58 uW (write) for each running slot at 917,968.75 samples/s. The
derivative's workload of run ``release_1_3`` read the memory 144,832 times and wrote it 144,896 times in 3,480 us,
which is 4.71 mW at those energies, with 11.3 slots running on average.

With four reads and four writes in every sample, a running slot costs 452 pJ a sample. The grouping of the interface
specification (Slot state) reads and writes words 0 and 1 in every sample, word 2 in the second half of each bit and
word 3 at bit ends only:

==============================  ===============  ===============  ==================  =================
Bit length                      Reads a sample   Writes a sample  Energy a sample     Power a slot
==============================  ===============  ===============  ==================  =================
any (all words every sample)    4                4                452 pJ              0.415 mW
2,294.7 samples (400 b/s)       2.500            2.500            283 pJ              0.260 mW
32 samples (derivative load)    2.531            2.531            286 pJ              0.263 mW
==============================  ===============  ===============  ==================  =================

A claim adds four writes once a message. In the derivative's workload the memory then takes 2.98 mW instead of 4.71
mW, a saving of 1.73 mW. By part, run ``release_1_3`` gave 4.53 mW of clock tree (2.31 mW of it above the gates),
4.41 mW of registers, 2.42 mW of logic, 4.11 mW of SRAMs in the power engine and 3.78 mW of SRAM access added, 19.26 mW
in all. The grouping alone would leave about 17.5 mW, which is less than 0.75 mW under the budget of 18.0 mW, while
two layouts of the same RTL have differed by 0.75 mW in the clock tree. We therefore aim at about 2.0 mW. The other
levers, in order, are the clock tree above the gates (with the insertion delay, see Clocks and resets) and the
registers clocked in a running slot's window. A new gate goes on a tap, never below another gate, because a gate
below the work gate made the tree stage pad every other gate before (1.6 mW more and 0.617 ns less slack). Each
attempt is judged by the sign-off power figure of a layout, with the SRAM access power made again from its own run.

Allocator at two lanes
~~~~~~~~~~~~~~~~~~~~~~

The allocator's table has a busy flag and a bin for each of the 16 slots and both trackers. A detection is compared with
all 18 entries at once (the guard of 4 bins), and a slot claim takes the lowest-numbered slot that is free and enabled,
with slots 8 to 15 only after slots 0 to 7. The claim goes to lane ``s / 8`` as its local slot ``s % 8``. Each lane
sends its slots' bins once per sample and its message ends as they happen, on cycles of its own. The block end is taken
from lane 0 on tick 6 of the window in which its local slot 7 writes back. The other lanes have sent the bin and any
end of their slot 7 by then, on ticks 1 and 3 of their own windows, one or two cycles behind lane 0. A claim is made in
the cycle after the guard, from the table as it stands, so an end, a bin report or a commit of another slot in the same
cycle changes nothing in the claim. The slot being claimed is free, so no end or commit can concern it.

Timing budgets
--------------

=============================  ==================================================================================
Path                           Budget at the slow corner (1.08 V, 125 C)
=============================  ==================================================================================
SRAM read to capture register  clock to output is 6.42 to 6.50 ns for the 512-word macros at a realistic clock slew
                               and load, and 5.2 ns for the 256x64 macro. Of 8.51 ns, 0.26 ns of uncertainty, 5% of
                               derate (0.33 ns) and about 0.2 ns of setup leave about 1.2 ns (512 words), so the
                               capture register stands within 50 um of its pin with no logic in between
SRAM inputs                    address and data setup is negative, but the enables need 0.31 to 0.97 ns. Hold is up
                               to 0.91 ns (512 words) and 1.05 ns (256x64) at the slow corner, so every memory input
                               is driven from a register and receives hold buffering in the layout
Multipliers                    a 16x16 or 12x14 product takes two pipeline stages, and rounding has its own stage
Twiddle and sine tables        address and data registered
Hit-map forwarding             one cycle from the update register through the compare, select and saturating add
                               back to the update register
Long buses                     a bus that crosses more than 0.3 of the strip has a register at each end
Lane selects of a shared set   at two lanes each per-slot memory selects its lane by a parity register of its
                               own beside the macro, which loads the next parity of the window counter
Doppler queue to report        the head slot and its end record are copied into registers when a fit is taken,
                               so no path runs from the queue through the record file into the report
``s_axis`` inputs              3.4 ns input delay (40% of the period), first flop at the south pins
``m_axis`` link                9.0 ns input and output delay on 20 ns (45%), flops at the north pins
=============================  ==================================================================================

Transform cycle budget
~~~~~~~~~~~~~~~~~~~~~~

A butterfly takes two reads and two writes on the single port, so 4 cycles, and a pass of 256 butterflies takes 1,024
cycles. Read to write-back takes at most 8 cycles, and a pass starts only after the previous pass's last write-back, so
nine passes take 9 x (1,024 + 8) = 9,288 cycles. The threshold pass reads and clears each bin in two cycles, 1,024
cycles in all. A bin over the threshold sends three hit-map updates at one per cycle, so each such bin stalls the pass
by one cycle, at most 512 cycles. The worst case is therefore about 10,824 cycles plus a few cycles of pipeline fill,
against the 16,384 cycles of a block (66%). The workload run measures the figure.

Clocks and resets
-----------------

``core_clk`` enters at the west end and runs the length of the strip. Its tree is built as a trunk along the strip's
centre line with buffered taps, and the tree builder works below the taps. The trunk runs from the west pin to the
middle of the strip and splits there towards a quarter and three quarters of the width, where each branch feeds tap
points at 0.125, 0.375, 0.625 and 0.875 of the width, all at the same wire length from the middle. Each quarter has
two taps, one for its clock gates and one for every other sink, because gated registers sit a gate and a tree deeper
than the others. Before the trunk is built, each clock gate moves to the centre of the registers that it clocks, so
that its tree starts among them. The tree builder clusters leaves of up to 8 sinks within 150 um, from buf_2 to buf_8.
Where it reaches a gate's first branch through a run of single buffers, the run is taken out but for its last buffer
and the gate moves beside that buffer, and a tap with more than eight loads keeps its latest loads and puts the rest
under split buffers (run record Clock insertion delay of release 1.3).
After it, the branches are brought within 0.025 ns of each other: a gated group that arrives early gets delay cells
and small buffers after its gate, where they switch only while the gate is open, rather than buffers ahead of it,
which switched on every edge; the taps get buffers ahead of them; and each SRAM's clock is aimed 0.15 ns ahead of
its own capture registers, for its read path. The stage can only add delay ahead of a macro, and in the release 1.1
layout no SRAM took any: at the tree stage each leads its capture registers by only 0.04 to 0.08 ns, and after
routing none leads its worst capture register in the timing check (-0.065 to -0.122 ns with the derates). Every read
path still keeps at least 1.07 ns, so the read budget below holds without the lead (run record Known risks on the
final layout, Clock of each SRAM). The first routed layout had 0.17 ns of skew and 2.1 ns of
insertion delay at the slow corner with buffers ahead of the gates (run records Clock tree with balanced gated
branches and Routed layout and sign-off run); the balance after the gates and what it saves are in the run record
Release 1.1 sign-off run. ``scan_en`` has a trunk of the same shape with one
tap a quarter, and placement repair buffers below its taps.

``link_clk`` enters on the north edge near the output FIFO and clocks only the FIFO's read side and the AXI4-Stream
master, through a small tree of its own at the east end. The two clocks are asynchronous.

The crossings are the FIFO's committed-report count and read pointer and the two levels of its restart handshake, each
through ``brx_sync``, and the FIFO storage that the link side reads. Both counts are in Gray code and step by one, so a
synchronizer that samples a change sees the old or the new value and never a third. The core side therefore sends a
count of committed reports rather than its write pointer, which would jump by a whole report at each commit. The link
side sends words while it has sent fewer reports than were committed, and counts a report sent at the word with
``m_axis_tlast``. That read is qualified by the synchronized report count, because a report is written before the count
that exposes it moves, and its words are held until the read pointer frees them. The counts jump only in the restart
after a reset, while the other side ignores them (see FIFO resets). Every crossing is bounded by a maximum delay of one
core period without clock latency and has no hold check. The port ``link_rst_n`` also reaches the core domain's copy of
its reset synchronizer, and that path is bounded by the port's own input budget plus one core period. No clock groups
and no blanket false paths are used.

Each reset is asserted asynchronously and released through ``brx_rst_sync``. In ``scan_mode`` the synchronizers are
bypassed, so the reset ports control the registers directly.

FIFO resets
~~~~~~~~~~~

Neither reset acts on a register of the other domain except through a level resampled on that domain's clock. The core
side sees the link reset as ``link_up``, resampled from the core domain's copy of the link reset synchronizer. The link
side sees the core reset as the fall of ``follow_q``, which the core reset clears. The FIFO restarts after either reset
by a handshake of two levels:

=================  ======  ========================================================================================
Register           Domain  High while
=================  ======  ========================================================================================
``follow_q``       core    the core side's pointers are valid and the link side may follow the count. Cleared by the
                           core reset and while ``link_up`` is low, set when the acknowledge is seen
``acknowledge_q``  link    the link side has stopped following, sent what it had seen and cleared its pointers. Set
                           by the link reset, cleared when the link side follows again
=================  ======  ========================================================================================

==================  ================================  ==================================================================
State               Registers                         Leaves when
==================  ================================  ==================================================================
link, following     ``tracking_q`` 1, ack 0           ``follow_q`` is seen low. No count is taken from that edge on
link, draining      ``tracking_q`` 0, ack 0           every report of its view is sent. The pointers clear and the
                                                      acknowledge rises
link, acknowledged  ``tracking_q`` 0, ack 1           ``follow_q`` and its delayed copy are high and the delayed count
                                                      is zero
core, waiting       ``follow_q`` 0, ``running_q`` 0   the acknowledge is seen. The pointers and count clear and
                                                      ``follow_q`` rises
core, resuming      ``follow_q`` 1, ``running_q`` 0   the acknowledge is seen low. Writing starts
core, running       ``follow_q`` 1, ``running_q`` 1   ``link_up`` falls or the acknowledge rises, back to waiting, with
                                                      a restart pulse to the report unit if a word was written while
                                                      running
==================  ================================  ==================================================================

The core reset leaves the pointers and the count alone, so the count never jumps while the link side follows it. The
count and ``follow_q`` pass two more stages on the link side. A commit then reaches the link side's view on the fifth
rising edge of ``link_clk`` after it, and the core reset stops the view from the third edge on, which keeps the loss
bounds of 40 and 60 ns of the Interface specification (Resets). Both are delayed alike, so a high delayed
``follow_q`` comes with a count sampled on the same edge and never with the zeros that the link reset leaves in the
stages. The unit bench ``reset_commit_tb`` measures the bounds.

We checked the handshake against every order of the two resets and the handshake's states:

- The count changes by more than one step only in the core side's clear, which follows a sampled acknowledge. The
  acknowledge rises only after the link side has stopped following, and the link side follows again only on a high
  ``follow_q``. If it follows on a ``follow_q`` sampled just before a core reset, the count that it follows was cleared
  on the edge that raised ``follow_q`` and nothing has been written since, so the next clear leaves it at zero.
- The link side follows again only on a zero count, and the core side writes nothing until it sees the acknowledge
  fall, which happens only then. A count that reads zero after a mixture of the old count and zero is zero in every
  bit and stays zero.
- A core reset at any moment holds ``follow_q`` low until the core side sees an acknowledge. The link side reaches the
  acknowledged state from every state (a draining link side needs ``m_axis_tready`` to send its view), and the core
  side then clears, raises ``follow_q`` and runs once the link side follows.
- A link reset at any moment puts the link side in the acknowledged state with cleared pointers. The core side sees
  ``link_up`` fall, because the level stays low until two ``core_clk`` edges after the reset ends, and proceeds from
  waiting when ``link_up`` returns.
- Both resets, in any order or overlap, leave each side in its own reset state or in one of the cases above, and the
  handshake completes after the later reset ends. A link reset just after the link side follows again, before the
  core side has seen the acknowledge fall, is one of these: the link side is back in the acknowledged state, and the
  core side returns to waiting from resuming on ``link_up`` or from running on the acknowledge.
- A core reset that begins just after the core side raised ``follow_q`` can let the link side follow on samples taken
  before that reset and then drain again, so the core side may run while the link side acknowledges once more. The
  acknowledge while running sends the core side back to waiting. Nothing has been written in that time, since the
  sweep holds the input for 512 cycles, so no restart pulse is given and the reports-lost flag stays clear.

The only timing assumption is that a two-flop synchronizer samples a level that is held for two edges of its clock.
Each reset level is held that long by its reset synchronizer, and each handshake level is held until the other side
answers.

Clock gates
~~~~~~~~~~~

In the workload a register that takes every edge draws 4 to 5 uW, and one behind a gate that is mostly closed under
0.1 uW (run ``release_1_0``). A group of at least about eight registers that hold their value in most cycles therefore
has a ``brx_icg`` of its own. The gate opens only in the cycles in which its group changes, and the group's code keeps
only the conditions that tell those cycles apart. The enable is sampled at the gate, about 1 ns earlier in the tree than
the registers see their edge, so it comes from registers or shallow logic. A gate whose group holds registers with an
asynchronous reset is also open while the reset is asserted, because in two-state simulation a reset held low from time
zero acts only on a clock edge.

Every gate takes ``core_clk`` directly. A gate behind another gate puts its registers a gate and a tree later than the
other groups, and the balance then delays every other group and tap of that quarter up to them. Without enable flops a
write select costs a hold multiplexer for every bit, so a register file that is written an entry at a time keeps a gate
per entry (the lane's claims and the allocator's candidate list).

The gates of the input, time, hit-map, report, FIFO and Doppler units are these:

================================  ==========================================  ========================================
Gate                              Open when                                   Registers
================================  ==========================================  ========================================
``u_stream_in.u_beat_gate``       a beat is taken                             the beat's data and last flag
``u_stream_in.u_decoder_gate``    the taken beat is in the input register     decoder state, payload, drop counters
``u_stream_in.u_entry0_gate``     a sample leaves the buffer or is stored in  the buffer's oldest entry
                                  entry 0
``u_stream_in.u_entry1_gate``     a sample is stored in entry 1               the buffer's second entry
``u_stream_in.u_sample_gate``     a sample leaves the buffer                  the sample output
``u_config`` (four gates)         a packet of the gate's type ends            that packet's registers
``u_time.u_time_gate``            a sample, a time load or a time sync        the on-board time plus one
``u_time.u_sync_gate``            a time sync that does not match             the expected and received times
``u_hitmap.u_pipeline_gate``      an update is at the input or in a stage,    the whole update pipeline
                                  or a write is pending
``u_report.u_word_gate``          a report word is formed                     the word and its last flag
``u_report.u_fetch_gate``         the report is a message                     the decoded-bits reader and its capture
``u_report`` (two gates)          a sync report starts, a report header is    the sync values and the counters
                                  formed
``u_out_fifo.u_write_gate``       a word is accepted, or the restart clears   the write pointer and the commit count
``u_out_fifo`` (32 gates)         a word is accepted into the row             that row
``u_doppler.u_queue_gate``        a message ends or the head is taken         the order queue, its pointers and count
``u_doppler`` (8 gates)           a message of the record's slot ends         that slot's end record
``u_doppler.u_head_icg``          a fit is taken from the queue               the copy of the head slot and its record
``u_doppler.u_fit_icg``           a fit runs                                  the fit's control
``u_doppler`` (6 gates)           the fit is in the group's states            the fit's sums, terms, first entry and
                                                                              results
================================  ==========================================  ========================================

The memories of these units are enabled only for an access. The hit map's addresses and write data come from
pipeline registers that change only with an update, and the read addresses of the decoded-bits and Doppler memories
are registers that change only ahead of a read. The lanes' write data to those two memories changes with the slot in
turn, about twenty times as often as a write. At under 0.1 pJ a transition of an idle data pin that costs below
0.3 uW for the Doppler memory (run ``release_1_0``), so it is not isolated.

The gates of the canceller, transform, allocator and lane are these:

===================  ===========================  ===========================================================  =========
Unit                 Gate                         Open in                                                      Registers
===================  ===========================  ===========================================================  =========
``brx_canceller``    ``u_tracker_icg``            a claim, and each sample step while a tracker is busy        130
                     ``u_state_gate``             a claim, a block start, the four amplitude updates and the   132
                                                  last step of a sample
                     ``u_datapath_icg``           a sample and its steps                                       26
                     ``u_output_gate``            the two output steps of a sample                             87
``brx_fft``          ``u_engine_gate``            the sweep, the transform, the threshold pass, a block end    137
                                                  and a pass end
                     ``u_product_gate``           butterfly phases 3 and 0, and the threshold pass             96
                     ``u_round_gate``             butterfly phases 1 and 2                                     48
                     ``u_queue_gate``             a push or a pop of the bin queue                             136
                     ``u_block_gate``             a block end or a pass end                                    29
                     ``g_mem[m].u_input_gate``    an access of memory ``m``                                    41 each
                     ``u_capture0_gate``,         a transform cycle in which memory 0 (1) is the work memory,  32 each
                     ``u_capture1_gate``          except after phase 3
``brx_cluster``      ``u_pass_gate``              from the pass start until the last claim of the pass         226
                     ``u_table_gate``             a guard result, a release, a bin report, a message end, a    124
                                                  commit or a block end
                     ``u_list_gate``              an append to the candidate list or a replacement in it       18
                                                  (place 0)
                     ``g_place[e].u_place_gate``  an append, or a replacement that moves place ``e``           18 each
                     ``u_search_gate``            the two steps of the search for the weakest entry            63
                     four more                    the job and peak levels, the candidate under test and the    55
                                                  compared entry, each on its own step
``brx_lane``         ``u_sample_icg``             a sample start                                               124
                     ``u_schedule_gate``          a window boundary, a claim and a message end that frees a    32
                                                  slot
                     ``u_work_gate``              a window in which the head or the tail slot works            26
                     ``u_table_icg``              ticks 3 to 5 of a working head (sine table, early bit end)   38
                     ``u_zq_icg``                 tick 9 of a working head                                     16
                     ``u_flag_icg``               tick 11 of a working tail (half flags, timing controls)      24
                     ``u_bin_icg``                tick 0 of a working tail (bin report)                        12
                     ``g_claim[s].u_claim_icg``   a claim for slot ``s``                                       9 each
                     fourteen more                the tick of the head's or the tail's window that loads the   721
                                                  group (state words, products, loop and result registers,
                                                  write-back data, read capture), and for words 2 and 3 and
                                                  the timing sum only in a sample that reads them
===================  ===========================  ===========================================================  =========

The transform memories and the slot-state memory are enabled only for an access. Their address and data registers
load only then, and their write enable is low between accesses, so the macros' inputs stay still while they are idle.

Test
----

Every register of the design is a scan flop, and the spare flops are on no chain. There are eight chains, stitched by location: chains 0 to 6 hold ``core_clk`` registers
and chain 7 the ``link_clk`` registers, so no chain crosses a clock, and no chain ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind ``brx_icg``, with ``scan_en`` on the test enable. The modes are ``func``
(``scan_en`` = 0, ``scan_mode`` = 0) and ``shift`` (both 1, with both clocks at 40 ns).

Floorplan
---------

Outline
~~~~~~~

The core area is (cell area after synthesis + 466,131 um2 of macros) / 0.54 at a 4:1 aspect ratio. The plan's 32,000
cells at about 17 um2 each gave about 1,870,000 um2, or 2,735 x 684 um of core. The first synthesis at one lane gives
447,759 um2 of cells, so the core is 1,692,000 um2, or 2,603 x 650 um, which the floorplan stage computes from the
synthesized netlist. The outline is frozen at RTL freeze, and the floorplan stage then takes it from the flow
settings instead of from the netlist. It was first frozen at 2,602.56 x 650.16 um with the first routed layout. The
fixes of the second design review (R10 to R13) added 36,100 um2 of cells, which would have put that outline at 56.2%, so
the RTL was frozen again after them and the outline with it: 483,995 um2 of cells give 2,659.68 x 661.50 um of core at
54.0%.

Syenite-BRX-16 outline
~~~~~~~~~~~~~~~~~~~~~~

The derivative's core is computed the same way from its own synthesis. The plan's estimate was about 620,000 um2 of
cells after synthesis, 42,500 placed cells and 900 spares, for a core of about 2,840 x 710 um. The first synthesis at
two lanes gave 626,296 um2 and 35,383 cells, and 41,133 placed after repair with 704 spares (run record First
placement of Syenite-BRX-16), so the total is within a tenth of the estimate. The units are not: the two lanes take
191,520 um2 against the 300,000 um2 planned and the Doppler fit 93,893 um2 against 51,000 um2, and the spares are
fewer because no grid tile over the lanes qualifies (see Spare cells). The frozen RTL at two lanes gives 629,203 um2,
so the outline is frozen at 2,854.56 x 710.64 um of core (54.0%), in a die of 2,874.72 x 733.32 um. Its layout in the
run ``release_1_3`` holds 45,622 placed cells, 768 of them spares in 48 groups.

Macros
~~~~~~

Positions are shares of the core width from the west end. R0 puts a macro's pins on its lower edge and MX on its upper
edge, so every pin edge faces the cell area. Each macro sits flush with its core edge, and macros stand at least 40 um
apart. A band of at least 30 um in front of each pin edge holds only the memory's capture registers and hold buffers.
Each register that a read bit drives is fixed, before global placement, in the first three rows of the band, as near
its pin as those rows allow, and the band's partial blockage is laid around these registers.

======================  =====  ===============  ===========
Macro                   Edge   x share          Orientation
======================  =====  ===============  ===========
Transform memory 0      south  0.000 to 0.152   MX
Transform memory 1      north  0.000 to 0.152   R0
Hit map                 north  0.260 to 0.407   R0
Slot state              north  0.440 to 0.725   R0
Doppler history         south  0.620 to 0.772   MX
Decoded bits            north  0.760 to 0.846   R0
======================  =====  ===============  ===========

Regions
~~~~~~~

Cell regions follow the data flow from west to east. Where two regions share an x range, the north one takes the upper
half of the core height and the south one the lower half. The planned area of a region is the synthesized area of its
units, and it must stay under 60% of the region's free area (the core area less its macros). The figures below are
those of the placement in the run ``second_freeze``, measured by the region-density check.

===========  ===========================================  ==================================  ==========  =======  =======
Region       x share                                      Units                               Free (um2)  Planned  Density
===========  ===========================================  ==================================  ==========  =======  =======
Transform    0.000 to 0.190                               ``brx_fft``                         174,842     84,658   48.4%
Detection    0.190 to 0.440, north half                   ``brx_hitmap``, ``brx_cluster``     131,438     75,503   57.4%
Front        0.190 to 0.440, south half                   stream, config, time, canceller     219,922     99,202   45.1%
Lanes        0.440 to 0.620, and 0.620 to 0.725 north     ``brx_lane``                        318,981     108,458  34.0%
Doppler      0.620 to 0.880 south, 0.725 to 0.780 north   ``brx_doppler``                     184,086     76,415   41.5%
Report       0.780 to 1.000 north, 0.880 to 1.000 south   ``brx_report``, ``brx_out_fifo``    263,978     107,422  40.7%
===========  ===========================================  ==================================  ==========  =======  =======

The first placement at two lanes put the allocator at 64% of the detection region and the Doppler unit at 96% of its
region, which then ended at 0.42 and 0.78. The detection region now reaches the slot-state memory at 0.44 and the
Doppler region takes the south half to 0.88 from the report region, which has room to spare. The candidate list of
the second review's fixes nearly doubled the allocator, which put the detection region at 86%, so the detection and
front regions now start at 0.19, where the transform region had room to give.

The derivative keeps the edges, pin shares, macro orientations and capture bands, and changes the east half. The
lanes region runs from 0.440 to 0.740 of the strip with only the slot-state memory over it: lane 0's mixer slices
take the west 0.55 of the memory's width and lane 1's the rest and the 63 um east of it, so each lane has about the
same free area. The Doppler memory (south) and the decoded-bits memory (north) start at 0.740, and the Doppler region
takes the east end up to 0.58 of the core height above its memory, the report region the rest. At 0.32 of the strip
for the lanes, the Doppler and report units would need about 375,000 um2 of free area east of them to stay under 60%,
where 360,000 um2 are left, so the lanes region is 0.30 wide. It holds the lanes at 42% of its free area as planned
and 59% as placed. The Doppler region first ended at 0.54 of the height, and the head registers of the freeze RTL took
the Doppler unit to 62% of it, so it now reaches 0.58, where the Doppler unit is at 56% and the report units at 59%
on the placement of the run ``release_1_3`` (run records First placement of Syenite-BRX-16 and Release 1.3 and
Syenite-BRX-16 first sign-off).

Pins
~~~~

The ``s_axis`` pins are on the south edge from 0.28 to 0.36 of the width, next to the front region. The ``m_axis`` pins,
``link_clk`` and ``link_rst_n`` are on the north edge from 0.86 to 0.96, next to the output FIFO. ``core_clk``,
``core_rst_n`` and the scan pins are on the west edge.

Bit slices
~~~~~~~~~~

A slice is one bit position of a datapath, placed as a band of rows in bit order. Slice ``i`` of the butterfly holds
bit ``i`` of I and of Q of every butterfly pipeline register, and the slices fill the band between the transform
memories. Slice ``i`` of a lane's mixer holds bit ``i`` of its sample, sine and cosine, product and NCO phase
registers, under that lane's half of the slot-state memory. A placement script places these registers before global
placement, and the tools place the logic around them. After routing every sliced register must lie within two rows of
its slice.

Power grid
~~~~~~~~~~

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps form the grid. The Metal5 straps cross the macros'
Metal4 supply pins, and the TopMetal1 straps are the block's supply pins, 4.0 um wide at a 75 um pitch for each net.
Signals stay on Metal1 to Metal5, and nothing is drawn on TopMetal2.

TopMetal2 belongs to the chip, and the block assumes the following chip grid over it:

==============  =========================================================================================
Item            Assumption
==============  =========================================================================================
Direction       horizontal, across the TopMetal1 straps
Width           10 um
Pitch           100 um for each net, with VDD and VSS alternating every 50 um
Position        VDD at y = 50, 150 ... 650 um and VSS at y = 100, 200 ... 600 um above the die's south edge
Connection      a TopVia2 array (2 x 5 cuts) wherever a strap crosses a TopMetal1 strap of its own net
==============  =========================================================================================

TopMetal2 is the kit's thickest metal and carries the chip's supplies in from the pad ring, so a chip team draws it
much wider than the block's 4 um straps. A 10 um strap every 50 um takes 20% of the layer, which leaves room for the
chip's own wiring and fill, and it still feeds each TopMetal1 strap at least every 100 um.

Static IR drop must stay within 3% of the supply on each net, at the power of the workload run, with the net fed only
where the chip grid reaches it. A script reads the x of each TopMetal1 strap of a net from the routed DEF's special
nets, takes the y of the net's TopMetal2 straps from the table, and writes every crossing that lies on a strap into
the sign-off configuration as a feed point of that net (``make chip-feeds``). The feed points must therefore be
generated again whenever the TopMetal1 straps move. The drop in the TopVia2 cuts and in the chip's TopMetal2 is left
to the chip's own budget, so every feed point is held at the supply. Where the block lands on the chip grid is not
known yet, and the table fixes one placement. Any other one shifts every crossing along its strap by at most 50 um.
If the drop is over the limit, the block's grid is changed and the assumption stays.

Every wire and via of the same run must also carry no more than the DC current limit of its layer in the kit's
technology LEF, in mA per um of width on a metal and in mA per cut on a via (``make current-density``). Widths and cut
counts are taken from the supply wires and vias of the routed DEF. A segment that lies on no such wire, such as a
cell's or a macro's own pin, is taken at the layer's minimum width, and a via that the DEF does not place is taken as
one cut, so the ratio can only be overstated. The LEF gives no temperature for these limits.

Spare cells
-----------

The block must take a logic fix after its base masks are made, by a change of the metal layers alone, so the base
layout carries groups of spare cells. The mix, the count and the places below follow from the logic's makeup. The
figures are those of the run ``spares`` (the build of this plan's flow in ``build/syenite_brx``): the cell kinds of the
synthesized netlist by unit, printed by ``scripts/cell_kinds.py``, and the standard-cell area of the spare stage's
report.

============  =====  ========  =======  ==============  ==============  ========  =====
Unit          Cells  Inverter  Nand or  And-or-invert   Exclusive-or    Flop      Buffer
                               nor, 2
============  =====  ========  =======  ==============  ==============  ========  =====
u_cluster     3,055  15.3%     13.1%    31.3%           3.9%            22.6%     4.0%
u_report      1,137  8.4%      13.5%    36.0%           0.9%            18.2%     7.3%
g_lane[0]     5,892  9.2%      26.2%    24.8%           9.7%            17.4%     2.4%
u_config      218    17.0%     0.5%     0.9%            0.0%            78.4%     0.0%
u_out_fifo    2,538  2.4%      4.8%     22.9%           1.0%            45.9%     12.3%
u_canceller   3,464  10.6%     24.9%    31.5%           7.6%            10.9%     4.3%
u_fft         5,838  10.1%     25.7%    32.3%           7.8%            10.2%     5.0%
u_doppler     2,818  8.1%      18.2%    16.9%           10.9%           32.9%     2.7%
============  =====  ========  =======  ==============  ==============  ========  =====

Synthesis maps no multiplexer cell. Its selects are built from and-or-invert cells.

Mix
~~~

Every group holds the same mix, chosen for fixes in general rather than for one unit:

- two ``sg13g2_inv_1``, because the commonest fix turns the sense of an enable or a condition, and inverters are 8 to
  17% of the control units' cells,
- two ``sg13g2_nand2_1`` and two ``sg13g2_nor2_1``, to qualify an enable or add one term to a condition,
- two ``sg13g2_a21oi_1``, because the next-state and select equations of the allocator, the report unit and the
  lanes are made of and-or-invert cells (23 to 36%), and a missing term of such an equation takes one,
- one ``sg13g2_xor2_1``, for a compare, a counter bit or a Gray-code step, which the lanes and the Doppler unit use
  most (about 10%),
- one ``sg13g2_mux2_1``, the one-cell fix for a register that must hold or take another source,
- one ``sg13g2_dfrbp_1``, for a missing pipeline stage, a delayed flag or a state bit. Every register of the design
  has an asynchronous reset, so the spare has one, and its two outputs give both senses without an inverter,
- one ``sg13g2_buf_2``, to drive a net that a fix makes longer or to add hold delay.

The 12 cells have 25 inputs, which go to four ``sg13g2_tielo`` of the group, six or seven to a tie, within the kit's
fanout limit of 8. A group is 181.4 um2. All inputs are tied low, so the spare flop holds 0 with its reset asserted
and its clock at rest.

Count and places
~~~~~~~~~~~~~~~~

The groups sit on a grid of 150 x 132.3 um tiles over the core (18 by 5 at one lane). A tile takes a group if at least
200 placed logic cells lie in it outside the keep-out areas, and the group goes to the free logic cell nearest the
tile centre. The spare stage counts the tiles on each layout's own placement, so the number of groups follows the
logic. Release 1.2 had 34 tiles. On the sources that carry release 1.2.1's change the 8-slot block has 31 and the
derivative 32 (run ``brx16_first_placement``). The keep-out areas
are the macros, the pin bands and the slices of the butterfly and the lane's mixer, each widened by 20 um, which is
half a group's width and room for legalization. At 8 um, legalization pushed seven spares of three groups into the
slices. The pin bands belong to the capture registers and the hold buffers, and a sliced register must stay within two
rows of its slice.

The control units have further groups at the centres of their cells. Their logic is where a specification question
most likely turns into a fix, and their flops and and-or-invert cells are the densest. A unit's cells are cut into
parts of equal count along x, and a group goes to the free cell of each part nearest the part's centroid.

============  ======  ==================================================================================
Unit          Groups  Reason
============  ======  ==================================================================================
u_cluster     3       allocator state, candidate list and table control, 3,055 cells over the detection
                      region
u_report      2       report sequencing and header fields
g_lane        2       slot scheduling and claims, the largest unit with 5,892 cells
u_config      1       packet fields, 78% flops, so a fix is most likely a register field
u_out_fifo    2       pointers and commit count, 46% flops
============  ======  ==================================================================================

The canceller, the transform and the Doppler unit get the grid's groups only, because their cells are mostly
datapath, where a fix rarely fits in a few gates. In run ``spares`` the 44 groups hold 704 cells and 7,983 um2,
1.38% of the 579,576 um2 of standard cells placed before them.

Keeping the spares
~~~~~~~~~~~~~~~~~~

The spare stage comes after global placement and scan stitching and before placement repair, whose detailed
placement legalizes the spares with the rest. Each spare is fixed where that leaves it, gates and ties are
dont_touch, and every stage from placement repair on checks each group's cells, ties, fanout and open outputs and
stops on any change. The spare flops are not dont_touch, because the tree builder stops on a dont_touch flop, so
their fixed places and that check keep them. Their clock is tied, so the tree does not balance them and they draw no
clock power, and they are added after stitching, so no scan chain holds them. The flow's constraint check would list
their clock pins as unclocked, and takes exactly those pins off its report.

RTL freeze
----------

The RTL of both products is frozen at the commit that carries this section, and both are laid out from it: the 8-slot
block as release 1.3 at its frozen outline, with its spares on its own placement, and Syenite-BRX-16 as its release
1.0 at its own frozen outline (2,854.56 x 710.64 um of core, die 2,874.72 x 733.32 um). A later change to a shared
unit needs a reason from a report, a review or a failing test, and is then either a change by metal alone on both
products or a new layout of both.

Release 1.4 and Syenite-BRX-16 1.1 are such a new layout of both. Their reasons are the derivative's crossings and
power reports of run ``release_1_3``: the reset synchronizers' bypass became a kept kit multiplexer, the lanes'
slot-state words were grouped by how often they change (interface specification, Slot state), and the lanes' window
registers took gates of their own (run records Reset synchronizer bypass and Power of Syenite-BRX-16).

Release 1.5 and Syenite-BRX-16 1.2 are the next new layout of both. Their reasons are six faults in the shared RTL,
each shown by a failing case first: the candidate list, the bit timing at 400 b/s, the Doppler fit near +-fs/2, the
output FIFO's restart after resets, reset edges reaching the other clock domain, and the lanes' start cycles at three
lanes (run record Six faults of the shared RTL). A change by metal alone could not serve, because the candidate list
and the FIFO gained registers. The outlines stay frozen, and release 1.5 is the base of later changes by metal alone.

Levels
------

The design is one flat level, so flat timing across a hierarchy does not apply: the sign-off timing of the block is
already flat.
