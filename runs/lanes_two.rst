Two lanes at RTL and synthesis
==============================

Syenite-BRX-16 is ``syenite_brx`` at ``LANES`` = 2, which had been built at two lanes only for the first synthesis
(run record Lane count from the first synthesis) and never checked there against a specification. In this run we
compared the RTL at two lanes with the reference model at two lanes, and synthesized both lane counts at the slow
corner to find the paths that the second lane adds. Two of them were long, and each got a pipeline register. The run
made no layout.

Function against the model
--------------------------

We ran the 8-slot testbench, with ``syenite_brx16`` in place of ``syenite_brx``, on eight cases made by the model at
two lanes with the case generator's own stimulus helpers. The harness and the cases stayed in the build folder, since
the derivative's own testbench and cases are written separately from the specification. The beacons run at 32
samples per bit with carriers 32 bins apart, so that each one turns by whole cycles over another's half bit and the
lock sums of one slot do not see its neighbours.

=================  ==================================================================  =======  ======
Case               What it loads                                                       Reports  Result
=================  ==================================================================  =======  ======
``fill16``         16 beacons claim slots 0 to 15 in one pass, and slots ``l`` and     16       pass
                   ``l + 8`` end on one sample
``same_end``       16 beacons, all ending on one sample on both lanes                  16       pass
``stall16``        the same while the link stalls for 12,000 cycles, so that all 16    16       pass
                   fits wait in the queue
``over16``         17 carriers, the seventeenth unlisted and counted in two passes,    16       pass
                   15 messages ending on one sample
``enable_hi``      slot enables 0xFF05, so that four of six claims go to lane 1        6        pass
``lane1_reuse``    lane 1 ends first, its slots are claimed again with slot 9          20       pass
                   disabled, and one lane 1 carrier drifts
``reset16``        core reset with all 16 slots running, then six new beacons          6        pass
``strong_sync16``  two strong carriers on both trackers beside 13 beacons, with        14       pass
                   sidelobes masked or unlisted, and a time-sync mismatch
=================  ==================================================================  =======  ======

Every case passed on the RTL as it stood, and again after each change below, so no difference between the RTL and
the model was found and neither had its function changed. The harness was seen to fail when the parity register of
the decoded-bits memory loaded the wrong phase. A probe in the harness confirmed the schedule that the plan now gives:
lane 0's first tick is window phase 16 and lane 1's is phase 17, and both lanes reach the slot-state memory on even
ticks only. In ``same_end`` the last of the 16 reports was committed 3,458 cycles after the 16 messages ended, well
inside the block after it, when the slots are freed.

Paths that two lanes add
------------------------

Both lane counts were synthesized with the project's synthesis script at three threads, with the top ``syenite_brx``
and the 8-slot constraints, whose register names are those of ``syenite_brx16`` without ``u_brx``. The slacks below
come from the synthesized netlist's endpoint report (ideal clocks, wires estimated from area), grouped by the units
at the two ends of each path.

=========================================  =========  ================  ===============
Path (slack in ns)                         LANES = 1  LANES = 2 before  LANES = 2 after
=========================================  =========  ================  ===============
Lane select to the decoded-bits memory     6.83       2.88              5.58
Lane select to the Doppler memory          6.85       4.05              5.39
Lane select to the slot-state memory       7.44       4.75              5.87
Lane select to the report's read grant     (none)     2.80              5.67
Doppler queue to the report's fetch        0.66       0.43              3.55
Allocator guard over 16 slots              1.81       1.58              1.58
Allocator choice to the slot table         3.98       3.73              3.73
Lane 0 message end to the Doppler queue    5.62       3.89              3.89
Lane 1 to the allocator table              (none)     5.51              5.51
Allocator claim to lane 1's claim gates    (none)     6.81              6.81
Slot-state memory to a lane's capture      2.62       2.60              2.60
=========================================  =========  ================  ===============

At one lane the lane select of a set is constant and each memory pin is driven by a lane register. At two lanes the
select was bit 0 of the window counter, a register of the input unit in the front region, which drove about 150
select inputs of the three per-slot memories and the read grants of the fit and the report, half the strip away::

    Endpoint g_set[0].u_bits_mem/u_macro/A_MEN, slack 2.8793, from u_stream_in/phase_q[0]$_DFF_PP0_/CLK
    Endpoint g_set[0].u_bits_mem/u_macro/A_WEN, slack 5.5831, from g_set[0].g_parity.bits_odd_q$_DFF_PP0_/CLK

Each memory of a shared set now has a parity register of its own beside the macro, which loads the inverse of the
window counter's bit 0 and so equals it in every cycle. The registers are generated only where a set has two lanes,
and the one-lane netlist came out byte for byte the same as before.

The Doppler unit offered its head through the order queue and the record file, so a path ran from the queue's read
pointer through a 16-way select of slot numbers and a 16-way select of 65-bit end records into the report's bit count
and fetch control::

    Endpoint u_report/fetch_word_q[3]$_DFFE_PP0P_/D, slack 0.4304, from u_doppler/read_pointer[1]$_DFFE_PP0P_/CLK

The fit now copies the head slot and its record into registers in a new first state, behind a gate of their own, and
the fit and the report use the copy. A slot has at most one message waiting, so the copy stays valid until the
report's commit pops it, and each fit starts one cycle later. This path is shorter at one lane as well (0.66 to
3.35 ns), so the change was made at both lane counts.

===================================  =========  =========  ================  ===============
Synthesized                          LANES = 1  LANES = 1  LANES = 2 before  LANES = 2 after
                                     before     after
===================================  =========  =========  ================  ===============
Cells                                27,073     27,065     35,383            35,323
Registers                            5,729      5,797      7,431             7,503
Area with macros (um2)               946,638    950,082    1,092,256         1,095,158
``brx_doppler`` cells                2,834      3,370      3,644             4,665
``brx_report`` cells                 1,133      736        1,580             752
===================================  =========  =========  ================  ===============

The selects of the end record moved from the report into the Doppler unit. At one lane the copy adds 68 registers
and 3,444 um2, about 0.7% of the cell area of the frozen 8-slot outline.

Checks and what was not run
---------------------------

After each RTL change the 8-slot sign-off groups lock, design and bench passed (bench 16 of 16, transform figure 10,295
cycles, 44 to 49 s for the runs in all against 47 s before the changes), as did the unit benches and the model tests.
The model tests gained a file for two lanes, each of whose tests was seen to fail on a model with the wrong report order
or enable mask. The 8-slot mutant group, run once on the final RTL (692 s), caught 25 of 30 of the all draw with the
same five survivors as the run record Mutant check gives, and its control draw passed with survivors 97 and 110, also as
recorded there.

Not run: any layout of either lane count, the equivalence check, gate-level and four-state simulation, coverage,
the mutant draw at two lanes, power, and the derivative's own testbench and sign-off configuration. The two-lane
cases hold no link reset. The remaining lane-related paths are left to the layout, where three of them need care:

- every read bit of the slot-state memory now drives a capture register in each lane, and all 128 must stand in the
  memory's band, with lane 1's logic reading its register across the band,
- the lane selects still stand between the lane registers and the memory pins, and the hold buffers of those pins
  will add to their delay. A register after the select would have moved every lane read by a cycle, which the lane
  pipeline does not allow,
- the Doppler fit's own adders (-0.44 to -0.90 ns at synthesis) and the FIFO crossings are negative at both lane
  counts before layout, as they were in the released block.
