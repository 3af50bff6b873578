Clock gating of the input, report and Doppler units
===================================================

Release 1.0 drew 22.58 mW in the workload run (``release_1_0``). In the input stream, time, hit-map, report, FIFO and
Doppler units, 765 ``core_clk`` registers took every clock edge and drew 3.6 mW, although all of them but the
sample window counter changed in under 1% of the edges. Each such register costs about 4 to 5 uW in the sign-off
power table, against under 0.1 uW behind a gate that is mostly closed, and it also keeps its leaf clock buffers
toggling. The Doppler memory drew 1.20 mW with ``A_MEN`` high 53% of the time.

Cause and fix
-------------

- The input stream takes a beat about once in 130 cycles, and the hit map works only in the threshold pass
  (``update_valid`` high 0.08% of the time). A report is formed a few times a second. None of these units had a
  gate on its datapath, so every hold was a feedback multiplexer on a free-running clock.
- The Doppler fit raised its read request once more after the last entry, and no grant ever cleared it, so the
  memory read every cycle that had no lane write until the next fit.

We put each group behind a gate whose enable is the condition under which the group changes (Syenite-BRX plan,
Clock gating), and the fit now requests a read only when another entry follows. The time counter holds the time plus
one, so that the sync gate's enable compares the received time with a register. The runs below are ``make finish``
and the sign-off power group (``signoff run signoff/syenite_brx.toml --only power``) on each commit.

The first layout also hung the FIFO's row gates, the Doppler record gates and the fit's group gates below a gate of
their common condition, and gated the stream word on ``link_clk``. The clock tree stage balances every gate of a
quarter to the latest registers behind any of them, so the registers two gates deep set that target, and the stage
padded every other gate and tap:

::

    clock pin or tap                                        target     after  buffers
    u_doppler.u_term_icg.u_cell/CLK                          2.848     3.578        0
    u_out_fifo.u_load_gate.u_cell/CLK                        2.848     2.235       12
    clock_trunk_registers0_1_out                             3.565     2.941       12

The ``link_clk`` gate was aligned to the ``core_clk`` gates' target. Those structures saved about 0.15 mW in their
units and cost 1.6 mW of balance buffers, so they were taken out again. They should come back once the tree stage
balances a gate below a gate and keeps ``link_clk`` gates to their own clock.

Results
-------

Power is from the sign-off power group at the typical corner. Balance buffers are those ahead of gates and ahead of
taps. Skew is the setup skew that the flow's ``13_finish`` report gives for ``core_clk``, and WNS its worst setup
slack at the slow corner.

======================================  =======  ======  =========  =====  =====  =========  =========  ========
Run (commit)                            Total    Clock   Registers  Logic  SRAMs  Balance    Skew (ns)  WNS (ns)
======================================  =======  ======  =========  =====  =====  =========  =========  ========
``release_1_0`` (42a188a)               22.58    8.65    8.96       1.42   3.55   245 / 35   1.33       +0.683
gates below gates (3673a80)             18.74    9.33    5.60       1.46   2.35   455 / 71   1.80       +0.316
``core_clk`` gates only (a41a637)       17.98    8.49    5.68       1.46   2.35   286 / 37   1.43       +0.509
time plus one (800842c)                 17.18    7.74    5.67       1.43   2.35   252 / 39   1.44       +0.682
======================================  =======  ======  =========  =====  =====  =========  =========  ========

By unit, from ``power/instances.tsv`` of the last run against that of ``release_1_0`` (mW):

==============================  ==========  ==========  ================================================
Unit or part                    1.0         Last run    Registers behind a gate in the last run
==============================  ==========  ==========  ================================================
``u_stream_in``                 1.583       0.105       320 of 332, five gates
``u_time``                      0.471       0.012       96 of 97, two gates
``u_hitmap``                    0.616       0.005       135 of 135, one gate
``u_report``                    0.571       0.082       192 of 207, four gates
``u_out_fifo``                  0.381       0.321       1,070 of 1,165, 33 gates
``u_doppler``                   0.229       0.064       919 of 926, 15 gates
Doppler memory                  1.200       0.001
Clock trunk and tree            5.645       4.597
Balance buffers                 2.828       2.937
Other units and top             9.054       9.061
Total                           22.578      17.183
==============================  ==========  ==========  ================================================

Gated ``core_clk`` registers rose from 4,213 of 5,658 (98 gates) to 4,916 (110 gates), by ``scripts/clock_gates.py``
on the final netlist. In the workload the new gates are open at most 1.6% of the time
(``u_stream_in.u_entry0_gate``), and the Doppler memory's ``A_MEN`` is high 0.02% of the time. The last run's enables
have at least 1.51 ns of setup slack at the slow corner (``u_time.u_sync_gate``), and every other new gate's enable
has more than 2.2 ns.

The clock tree and its balance buffers vary from layout to layout: the last two runs differ only in ``u_time``, yet
they differ there by 0.75 mW. The units' own gain, 4.46 mW with the Doppler memory, is the same in both.

With the tree stage that balances after the gates
--------------------------------------------------

The tree stage of e753c23 on main puts a gated group's balance delay after its gate instead of ahead of it. We laid
out e753c23 as it is and merged with the commits of this record (800842c), and ran the power group on both. The only
conflict of that merge is the runs table, where both rows stay.

==============================  =======  ======  =========  =====  =====  ========  ========
Layout                          Total    Clock   Registers  Logic  SRAMs  WNS (ns)  Hold (ns)
==============================  =======  ======  =========  =====  =====  ========  ========
e753c23                         19.20    5.29    8.95       1.41   3.54   +0.949    +0.084
e753c23 with 800842c            13.69    4.24    5.66       1.44   2.35   +0.994    +0.090
==============================  =======  ======  =========  =====  =====  ========  ========

The gating saves 5.51 mW there: 4.46 mW in its units and the Doppler memory, and 1.07 mW in the clock tree, less
0.02 mW more in the other units. With the gates below gates and the ``link_clk`` gate put back, the same merge fails
setup by 0.617 ns (TNS -37.6 ns), because the gates two deep set a tap target of 4.77 ns, so that structure stays
out.

Function and checks
-------------------

On the last commit every run of the bench passes, and coverage is 99.548% of lines and 99.124% of branches, with the
same ten points uncovered as in ``release_1_0``. The placed netlist is equivalent to the RTL (``make equivalence``),
and the four-state reset run and the scan flush pass on it, each with its faults caught. The twelve runs took 55 s
in the sign-off group ``bench`` on a busy machine. Run back to back twice with the release's bench, they took 46.5
and 49.7 s of CPU with the release's RTL and 50.0 and 46.2 s with this one, so the twelve new gates cost no
simulation time that we could measure against the machine's noise.

The mutant check (``--only lock,design,bench,mutants``) catches 25 of the 30 in the draw over all modules, as in
``release_1_0``, with the same five survivors (9, 10, 11, 18 and 21 in run record Mutant check). The control draw
catches 17 of 20 against 18 before. Its new survivor clears ``read_low_q`` to 1 instead of 0 when the report's bits
reader is cleared as the report settles or restarts. It entered the draw because the text of that branch changed,
and it cannot change any output: the reader sets ``read_low_q`` to 0 whenever it starts a read, before any grant can
use it.

Not checked
-----------

Only the power group of the sign-off command was run on these layouts. Timing, skew and area are the flow's own
reports, and DRC, LVS, IR drop and the other layout checks were not run.
