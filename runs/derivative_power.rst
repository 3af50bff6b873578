Power of Syenite-BRX-16
=======================

Run ``release_1_3`` gave the derivative 19.256 mW in its workload (all 16 slots tracking and the strong carrier)
against the budget of 18.0 mW. The plan's subsection Slot-state access power prices the levers and names their order:
the slot-state accesses, the clock tree above the gates, and the registers clocked in a running slot's window. Each
attempt below was laid out at both levels and judged by the sign-off power group, with the SRAM access power made
again from that attempt's own run (``make sram-power`` with ``POWER_RUN`` set to the run). All runs used 7 threads.

Attempt 1: slot-state words by how often they change
----------------------------------------------------

The lane reads words 0 and 1 in every sample, word 2 only when the slot's half flag is set and word 3 only when the
bit ends, and writes back only the words that it read (interface specification, Slot state). Layout ``A`` is commit
8f732dc, with the tree stage of release 1.3. Layout ``B`` is commit b387e78, the same RTL with the tree stage's fix
for the insertion delay (run record Clock insertion delay of release 1.3).

In the derivative's workload the slot-state memory was read 91,660 times and written 91,724 times, against 144,832
and 144,896 before, which is exactly the count the specification's rule gives (2 reads in 18,096 first-half samples,
3 in 16,980 second-half samples, 4 at 1,132 bit ends, and 4 writes for each of 16 claims). The SRAMs' reads and
writes came to 5.815 mW at their Liberty energies against 7.54 mW in ``release_1_3``::

    PASS sram access power: 5.8150 mW by the Liberty energies against 2.0771 mW in the engine, 3.7380 mW added

The added power hardly fell (3.780 to 3.738 mW), because the power engine weighs the macro's clock energy by its
enable duties and now counts 1.62 mW less for the SRAMs. The saving therefore shows in the engine's SRAM figure.

======================  ============  ============  ============  ============  ============  ==========
Run                     Clock tree    Registers     Logic         SRAMs         Total (mW)    Insertion
======================  ============  ============  ============  ============  ============  ==========
release_1_3             4.534         4.405         2.424         7.893         19.256        2.52 ns
so-A (attempt 1)        4.941         4.413         2.618         6.225         18.197        2.77 ns
so-B (attempt 1, tree)  4.892         4.411         2.612         6.225         18.141        2.61 ns
======================  ============  ============  ============  ============  ============  ==========

The SRAM column includes the added access power. The total of ``so-A`` is its power engine's 14.459 mW with the
access power made from that run (the run itself was made with release 1.3's file and read 18.243 mW). ``so-B`` was
made with the file from ``so-A``, and pricing ``so-B`` again gave the same 3.7380 mW. Attempt 1 saved 1.12 mW against
the 1.73 mW that the plan priced: the memory saved what was priced, but the clock tree of layout ``A`` came out
0.41 mW above release 1.3's, and the tree stage's fix took back only 0.05 mW of it. The figure stayed over 18.0 mW.

The power breakdown of ``so-A`` (``make power-breakdown``) named the next cause::

    6.     u_brx.g_lane[0].u_lane.u_work_gate.u_cell: enable high in 73.6% of cycles, 116 registers      0.809
    8.     u_brx.g_lane[1].u_lane.u_work_gate.u_cell: enable high in 72.6% of cycles, 116 registers      0.769

Attempt 2: registers clocked in a running slot's window
-------------------------------------------------------

Each lane's work gate clocked 116 registers in every tick of a window in which the head or the tail slot works,
although most of them load on one to three ticks. Those registers now take gates of their own on ``clk``, each open
only on its ticks: the sine table and the early bit end on ticks 3 to 5, ``zQ`` on tick 9, the slot flags on the
tail's tick 11 and the bin report on the tail's tick 0. Every new gate sits on a tap, none below another gate, and
26 registers stay on the work gate (the division, the multiplier's factor selects, the events and the lock flag).
Layout ``C`` is commit e8a5aa2, which also keeps 0.8 ns of setup margin in the derivative's routed repair.

======================  ============  ============  ============  ============  ============  ==========
Run                     Clock tree    Registers     Logic         SRAMs         Total (mW)    Insertion
======================  ============  ============  ============  ============  ============  ==========
so-C (attempt 2)        4.353         3.938         2.543         6.225         17.059        2.38 ns
======================  ============  ============  ============  ============  ============  ==========

The attempt took 1.08 mW off attempt 1: 0.54 mW of clock tree and 0.47 mW of registers, as the work gates' share
fell. The figure is 0.94 mW under the budget, more than the 0.75 mW by which two layouts of the same RTL have
differed. The 8-slot block went from 9.795 mW (``release_1_3``) to 9.460 mW in ``so-B`` and 9.426 mW in ``so-C``.

The release run ``release_1_4`` built the same layout again from a clean checkout at the same thread count and gave
17.059 mW, 4.35 mW of it clock tree, with the power goal passing (run record Release 1.4 and Syenite-BRX-16 1.1).

The clock tree above the gates, the second lever, was not changed for power on its own. The tree stage's fix for the
insertion delay applies to both levels, and the derivative's insertion delay fell from 2.52 ns to 2.38 ns with it.

Not checked
-----------

- Glitch power: the activity comes from a run without cell delays, as the sign-off note says.
- The figures are at the typical corner with typical SRAM energies, as the configuration sets them.
