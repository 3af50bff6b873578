Design review
=============

The plan was reviewed before design work began by reviewers who had no part in it and saw only the requirements and
the plan. Each fault below was shown with a failing case and fixed in the plan. The last column names the test or run
that shows the fix. Runs of the testbench are named by their ``+test`` plusarg.

A second review of the plan, from the requirements and the plan alone, gave R10 to R13, which held, and two cases that
did not: a carrier between bins 511 and 0 (neighbours and the guard already work modulo 512, and bin 0 is judged after
bin 511) and a time reload in mid-message (Doppler entries are tagged with the bit count, not the on-board time). Both
now have model tests and parts of the bench runs ``bins`` and ``time_sync``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hit-map read to write-back spans three cycles. Bins 100 and 101 over the threshold give updates 99, 100, 101,
       100, 101, 102, so the second update of entry 100 read the old count and one increment was lost.
     - high
     - Every new update is compared with all updates in flight and takes the newest match in one cycle. No read relies
       on a same-cycle write through the other port.
     - Unit test of the hit map with updates to one entry 1, 2, 3 and 4 updates apart (``tests/unit``), and the
       ``hitmap`` run against the model. At the ports a lost forwarding cannot show, because a second update of an
       entry in one frame leaves it as it is, so only the unit test, which sends updates of different frames back to
       back, shows the forwarding itself.
   * - R2
     - A 128-sample block padded to 512 points has a main lobe of 4 bins on each side. A carrier 8 to 11 dB over the
       threshold confirmed bins k-2 and k+2, so one carrier claimed two slots with a 2-bin guard. Neighbour updates
       also let an entry gain three counts per frame.
     - high
     - A detection must be a local maximum (ties to the lower bin), the guard is 4 bins around every busy slot and
       tracker, a claim is marked at once, and an entry gains at most one count per frame.
     - Runs ``bins`` (a carrier on a bin and one between two bins, one claim each) and ``strong`` (one tracker, no slot).
   * - R3
     - The FIFO storage is written on ``core_clk`` and read into the ``link_clk`` output register, but only pointers
       and reset requests were listed as crossings. Core edge 47 (399.97 ns) and link edge 20 (400.00 ns) left 0.03 ns,
       so all 33 bits failed setup.
     - high
     - The storage read is a listed crossing, qualified by the synchronized write pointer, with a one-core-period
       maximum delay and no hold check.
     - Sign-off run ``first_route``: the crossings check passes with the storage read listed as data qualified by the
       synchronized commit pointer, and timing in mode ``func`` passes at every corner (setup +0.850 ns, hold
       +0.099 ns). The constraint is in ``constraints/``.
   * - R4
     - A core reset alone while the link was stalled on word 10 of a 21-word report emptied the FIFO, so words 11 to 20
       and their ``tlast`` were lost. A link reset alone left the report builder writing into cleared pointers.
     - high
     - Storage has no reset. On a core reset the link side sends every committed report, then both sides restart at
       zero by request and acknowledge. On a link reset the core side drops uncommitted words, restarts the report and
       flags the next one.
     - Runs ``core_reset`` and ``link_reset``, each with an access in the first cycle after the reset.
   * - R5
     - A core reset just after a thresholds header left payload beat 1 on ``s_axis``, which the idle decoder then read
       as a header.
     - medium
     - After a reset, an unknown type or a wrong length, the decoder discards beats up to and including the next
       ``tlast`` and counts the packet.
     - Run ``core_reset`` (a configuration packet cut by the reset changes no register).
   * - R6
     - The reset sweep cleared only the transform memories, so stale hit counts could confirm a detection at once. The
       12-bit frame number wraps every 0.571 s and let a stale count pass the age test.
     - medium
     - The sweep also clears every hit-map entry, and each threshold pass ages entry ``f % 512``.
     - Run ``core_reset`` (the same carrier needs the full confirm count again), the four-state reset simulation, and
       the unit test of ageing near the frame wrap (``tests/unit``).
   * - R7
     - A message that never locked ended with no Doppler entry, and the fit divided 0 by 0.
     - medium
     - With fewer than two entries the fit is skipped, and the report is flagged with zero drift and the last
       frequency.
     - Run ``short_fit``.
   * - R8
     - Two 64-bit state words per slot and sample cannot hold the NCO, bit clock, sums, pending bits and counts.
     - medium
     - A lane reads and writes up to four words per slot and sample, and the specification fixes every field.
     - Runs ``rate400`` (400 b/s over a few bits) and ``long_message`` (512 bits), against the model.
   * - R9
     - The band between the stacked transform memories is 416.6 x 247 um (about 103,000 um2) against about
       119,000 um2 of transform cells, over 90% full.
     - high
     - The transform region runs east of the memories to 0.24 of the width, the other macros move east, and each
       region has an area budget under 60%.
     - Trial placement (run records First placement of the full RTL and Placement at one lane): the region
       densities that ``scripts/check_floorplan.py`` writes, every region under 60%, and the placement picture.
       Global route (run record Global route capacity on Metal3): no gcell edge over the router's adjusted capacity
       in the last run, and the map of the route's use (``doc/images/congestion.png``) shows the transform band and
       the lanes as the busiest areas.
   * - R10
     - A slot is claimed at an arbitrary point in a bit and its bit clock only advances at the programmed rate. Half a
       bit off, bits 1, 1, 0 arrive as + - + - - +, are paired as (- +) and (- -), and decode as 0 and noise. A rate
       0.5% off also slips 2.5 bits in 512. The model had the same rule, so the bit-exact comparison passed.
     - high
     - Each lane corrects its bit clock by about 1/32 bit per bit from where the mid-bit pulse falls in a timing sum
       over the second half, and slips half a bit when the centre of the bits shows no such pulse too often. With the
       reset gains the carrier loop follows the modulation, so the transitions show as pulses in ``zQ``, and the loop
       is built for that. The state fits the spare bits of the slot words.
     - Model tests at 400 b/s with bit phases 0 to 7/8 bit and rate errors of -0.5% to +0.5% against the transmitted
       bits, which fail with the correction off; bench run ``strong`` (a beacon at 32 samples per bit that starts half
       a bit from where the loop settles and must slip) and ``rate400``.
   * - R11
     - The 128 samples are not windowed, so a carrier on bin 100, 20 dB over the threshold, has sidelobes at 90, 94,
       106 and 110 that are local maxima over it (4.5 and 1.6 times at 6 and 10 bins). Each confirms and claims a slot,
       90 and 94 before the carrier itself, and four such carriers fill every slot.
     - high
     - Local maxima become candidates, and after the pass a candidate under the envelope of a stronger one (a power
       ratio of about d**2 / 4 at distance d, compared in a logarithmic level) is masked. Only the rest claim.
     - Model tests (one claim for the carrier, four carriers leave slots free, a real carrier above the envelope still
       claims), which fail with the masking off, and a bench run with such a carrier.
   * - R12
     - The FIFO's core side crossed its write pointer at each commit, a jump of a whole report: 0 to 21 changes five
       Gray bits, and a synchronizer that catches it mid-change can give 31, after which the link sends ten words that
       were never written.
     - high
     - The core side crosses a count of committed reports, which steps by one, and the link side ends each report at
       ``tlast``. A core reset stops the link side from following the count at once, through the asynchronous
       assertion of its reset synchronizer, so the order in which the pointer and the reset arrive does not matter.
     - Unit bench ``out_fifo_tb`` with a synchronizer model whose bits settle at random (the previous FIFO sends 417
       wrong words in it), and assertions that both crossing counts change by one bit at a time.
   * - R13
     - After strong carriers at bins 100 and 300 end, the trackers' amplitudes decay only to within ``2**mu`` of zero
       because the correction is floored, so at ``mu`` of 7 or more they stay above the release level of 64 and keep
       their bins busy: a third strong carrier gets no tracker and beacons within 4 bins are never claimed.
     - medium
     - The correction rounds away from zero, so the amplitude decays to zero at any ``mu``, and the release level is
       programmed, so it can be set above what the input noise leaves in a tracker.
     - Model test with ``mu = 8`` (fails with floor rounding) and the ``release`` bench run: both trackers are released,
       a third strong carrier takes one and a beacon at bin 102 is decoded.

Review of Syenite-BRX-16
------------------------

The plan for release 1.3 and the derivative at two lanes was reviewed in the same way, from the requirements and the
plan alone, and gave D1 to D4. Each was fixed in the plan before the derivative's RTL and layout work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two lanes are about 18,000 cells (some 300,000 um2). Under the slot-state memory on a 2,840 x 710 um core,
       0.440 to 0.725 of the strip leaves about 392,000 um2 free once the memory, its band and the Doppler memory are
       out, so the lanes region would be 67 to 78% full.
     - high
     - The lanes region has no other macro over it, lane 1 continues east of the slot-state memory, and the Doppler
       memory with the Doppler and report regions moves east of the lanes.
     - The derivative's first placement (run record First placement of Syenite-BRX-16): every region under 60% in the
       region-density script, the lanes region at 42% planned and 59% placed, and the congestion map and placement
       picture at global route (``doc/images/brx16_congestion.png``, ``doc/images/brx16_placed.png``). The lanes
       region is 0.30 of the strip, not 0.32, so that the Doppler and report regions stay under 60% too.
   * - D2
     - With ``LANES`` = 2 by default, every 8-slot bench, coverage, mutant and four-state run would build 16 slots, the
       all-slots-busy run would see a ninth claim, and equivalence would compare an 8-slot netlist with 16-slot RTL.
     - high
     - ``LANES`` stays 1 by default, and ``syenite_brx16`` is the only place that sets 2.
     - CI at every landing: the 8-slot bench with ``slots_full`` and the unchanged 8-slot cases, its coverage and mutant
       draw, the model tests and unit benches, and the equivalence of the 8-slot placed netlist with the RTL at one
       lane, beside the derivative's own.
   * - D3
     - If release 1.3 were laid out first and the derivative then changed shared units, a rebuild of release 1.3 from
       the head would give another netlist, so a change by metal alone would act on a database that is not 1.3's masks.
     - medium
     - The counter change and the derivative's shared-unit changes went into the sources first, and both products
       froze their RTL together and are laid out from the same sources.
     - ``make signoff`` on a clean checkout of the freeze commit, which builds and signs both levels (run record Release
       1.3 and Syenite-BRX-16 first sign-off), and the base check of release 1.3 against the checksums recorded from
       that run.
   * - D4
     - At two lanes the slot-state memory can be accessed in every cycle, about 6.6 mW at the typical corner against
       3.3 mW at one lane, and a workload with two beacons cannot show the budget.
     - medium
     - The derivative's workload has all 16 slots tracking and the strong carrier, a power figure is carried from the
       first layout to the freeze, and an idle slot skips its state accesses and its lane work registers are gated in
       that slot's window.
     - The derivative's sign-off power figure on that workload with the SRAM access energy added. It is over the
       budget, at 19.26 mW against 18.0 before the freeze, although idle slots already skip their accesses and are
       gated, so the goal stays open in ``signoff/pending`` (run record Release 1.3 and Syenite-BRX-16 first sign-off).
       The unit bench ``lane_tb`` runs a lane of each parity against a reference of the slot steps and checks every
       slot-state access, tick by tick, against the rules of the interface specification (Slot state), with the
       words written, the decoded words, Doppler entries and end events.


Review of Syenite-BRX 1.4 and Syenite-BRX-16 1.1
-------------------------------------------------

The plan's subsection After the joint freeze was reviewed in the same way against the budgets, from the requirements,
the plan and the project as it stood after run ``release_1_3``, and gave P1 to P5. Each was fixed in the plan and the
specification before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every slot-state word held a field that changes in every sample (word 3's timing control feeds the bit-clock
       adder in every sample), so writing back only changed words would save 0.33 to 1.18 mW against the 1.26 mW
       needed. The memory's accesses are about 4.7 mW at their Liberty energies, not the 1.78 mW that the engine
       leaves out.
     - high
     - The fields are grouped by how often they change (interface specification, Slot state). Words 0 and 1 are read
       and written in every sample, word 2 in second halves and word 3 at bit ends. The timing control and a half
       flag stay in the lane, because words 0 and 1 have no free bit. The levers were priced per access first (plan,
       Slot-state access power).
     - The access counts of the derivative's workload, which match the rule exactly (91,660 reads against 144,832),
       and the derivative's sign-off power figure with the SRAM access power made from the same run, in the run
       record Power of Syenite-BRX-16 and in the release run.
   * - P2
     - A skipped read leaves another word or another slot's data in the lane's read register, so the bit clock would
       take its control from the centre sum's bits, and a slot claimed again after a 512-bit message without a
       half-bit step would keep its old count, tag and entries.
     - high
     - Skips are decided from registers (the half flag, and the bit end computed on tick 4 from the bit clock, the
       rate and the timing control). A claim writes every word. The registers of words 2 and 3 load only when their
       word was read or on a claim, and two flags carry the reads to the write-back. A skipped access leaves its tick
       idle.
     - Eight labelled assertions in the lane, which both locked benches evaluate, and the lane unit bench in CI: a
       claim in the sample after a 512-bit end, 53 slips taken in a first half and bit ends on the first sample of a
       second half, against a reference of the specification's slot steps. It failed on the lane that reads every
       word in every sample.
   * - P3
     - Two layouts of the same RTL differed by 0.75 mW in the clock tree, the SRAM access power was a fixed file, a
       gate below the work gate made the tree stage pad every other gate, and the insertion delay and the buffers
       above the gates come from the same balance targets.
     - medium
     - The plan aims at about 2.0 mW of saving. The access power is made again from each attempt's own run. New
       gates go on taps. The tree stage's fix for the insertion delay applies to both levels, which are both checked
       for skew and hold.
     - The run records Power of Syenite-BRX-16 (each attempt with its breakdown and access power) and Clock insertion
       delay of release 1.3, and the skew checks and hold figures of both levels in the release run.
   * - P4
     - A kit multiplexer instantiated in the reset synchronizer stops every simulation that compiles it without a
       model, nothing stopped synthesis from rebuilding it, and the trial ran only crossings and equivalence.
     - medium
     - The unit benches and traces compile a behavioural model of the cell, synthesis keeps the instance under
       dont_touch, and the reset nets after it are buffered by the layout as before.
     - CI's unit benches and reset sweep, the workload and access traces, and the sign-off of both levels (run record
       Reset synchronizer bypass and the release run).
   * - P5
     - Both benches hold twelve runs and the derivative's take about 37 s of 40 s, so a new case cannot become a run,
       and a mutant that turns a skipped access back on changes only power and would survive.
     - medium
     - The access rules are checked by assertions in the lane and by the lane unit bench in CI.
     - The derivative's mutant draw (three lane mutants drawn at both levels, all caught) and CI's lane unit bench.
