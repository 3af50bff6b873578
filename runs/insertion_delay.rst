Clock insertion delay of release 1.3
====================================

Release 1.3's mean insertion delay at the slow corner rose to 2.283 ns from release 1.2.1's 2.026 ns (project clock
skew check), while its skew stayed at 0.206 ns. We traced the clock trees of the tree stage's databases of run
``release_1_3`` and of the 8-slot build of run ``releases_rebuilt`` (release 1.2, whose tree release 1.2.1 keeps) in
sessions of the place-and-route tool, with the placement's wire estimate as the stage itself balances. The fix was
then tried in run ``insertion_delay``: ``make THREADS=8 clock-skew`` and ``make DESIGN=syenite_brx16 THREADS=8
clock-skew`` on commit a5ef29f, whose RTL, constraints and settings are those of release 1.3. Its layouts were taken
to the final stage and the project's clock skew check, without the sign-off command.

Cause
-----

The balance of the clock tree stage brings every tap up to its latest group, and every gate up to the latest gated
group of its quarter. The insertion delay of the whole clock is therefore that of the single slowest gated tree. In
release 1.3 this is the tree of ``u_stream_in.u_decoder_gate`` (119 registers), which the stage's balance report gives
as the target of its quarter with no balance cell of its own::

    u_stream_in.u_decoder_gate.u_cell/GCLK                   2.782     2.782        0
    clock_trunk_gates1_1_out                                 2.766     2.750        0
    clock_trunk_registers0_1_out                             2.766     2.737       12

In release 1.2 the same gate's group came to 2.480 ns and the taps were aimed at 2.507 ns. Above the gates both
layouts have the same trunk: four ``sg13g2_buf_16`` from the port to the branch (687 to 738 um apart, 1.07 ns), then
the tap, the tree builder's leaf buffer and, on a tap with more than eight loads, a split buffer. Below the decoder
gate the tree builder reported a path depth of 5 and 0.99 ns of latency in release 1.3, against a depth of 4 and
0.80 ns in release 1.2 (``CTS-0102`` and ``CTS-0901`` in the stage's log).

The extra level is a single buffer between the gate's root buffer and the first branch of its tree. Each gate stands
at the mean of its registers, while the tree builder puts the first branch near the middle of the box around them.
Sixteen of the decoder gate's registers, ``dropped_samples_q`` and ``dropped_packets_q``, are read by the report
unit's ``counters_q`` and are placed beside it, 600 to 900 um east of the other 103. In release 1.2 they lay together
at about x = 1,840 um. In release 1.3 the Doppler unit's new head copy (65 registers at x = 1,963 to 2,113 um) took
their place, the report's counters moved north, and the two counters followed them to x = 1,717 and 1,996 um. The box
grew to 1,136 x 344 um, its middle moved 300 um from the gate, and the tree builder put a buffer on that leg
(``clkbuf_1_0_0`` 352 um from the root buffer). This was already so after global placement, before the spare cells
were placed. The floorplan, the macro places and the tree settings are the same in both layouts.

The same leg sets the latest trees in every layout that we traced. In release 1.3 exactly three gates have it: the
decoder gate (0.97 ns from the gate to its registers), ``u_cluster.u_pass_gate`` (0.83 ns) and ``u_fft.u_block_gate``
(0.76 ns), which are the three slowest gated trees. Every other gated tree takes at most 0.66 ns. In release 1.2 only
``u_cluster.u_list_gate`` has it, and it was the slowest there as well.

Above the gates the later target costs buffers that switch on every edge. Every register tap took 12 balance buffers
(the limit of the stage) against 9 in release 1.2, and the gate taps of the other quarters took 7, 3 and 5 against 1,
0 and 2. The gate tap of the decoder's quarter also got two split buffers, because 20 gates now stand in that quarter
against 15, and gates on both sides of its east edge moved across it.

Fix
---

The clock tree stage has two changes, both in ``flow/cts.tcl``:

- After the tree builder, a gate whose tree starts with a run of more than one single buffer keeps only the last of
  them, the one that drives the first branch, and moves next to it. The distance then lies in the gate's input wire,
  where the tap's leaf buffer drives it, and the gated group loses a level. In release 1.3's placement this takes the
  runs of the decoder, pass and block gates, and in the derivative those of its decoder, pass and table gates.
- Where a tap has more than eight loads, the split still puts one buffer over every eight, but the loads whose
  registers the clock reaches last stay on the tap. The latest gated group of the quarter then sits no split buffer
  deeper than the others, and the groups under the split take less delay after their gates.

A first form built the trees again with the gates at their first branches. That also moved the roots of gates that
had no run, and the derivative's taps rose by 0.06 ns, so the run is now taken out in place.

At the tree stage the 8-slot block's quarters are aimed at 2.077 to 2.499 ns at the gates (2.077 to 2.782 ns in
release 1.3) and the taps at 2.477 ns, so each register tap takes 9 balance buffers::

    u_stream_in.u_decoder_gate.u_cell/GCLK                   2.499     2.499        0
    clock_trunk_gates1_1_out                                 2.477     2.461        0
    clock_trunk_registers0_1_out                             2.477     2.435        9

Before and after
----------------

Insertion delay and skew are the project's clock skew check on the final layout at the slow corner. The tree stage
figures use the placement's wire estimate. Buffers above the gates are every cell on the way from the port to a clock
gate, and the free-running tree is every buffer that no gate shuts off. Gate taps are listed from west to east.

========================================  ==============  ==============  ==============  ==============
Figure                                    8-slot, 1.3     8-slot, fix     BRX-16, 1.3     BRX-16, fix
========================================  ==============  ==============  ==============  ==============
Mean insertion delay, registers (ns)      2.283           2.015           2.470           2.480
Latest and earliest register (ns)         2.535, 2.188    2.264, 1.912    2.750, 2.364    2.739, 2.390
Skew, registers (ns)                      0.206           0.221           0.231           0.196
Tree stage, taps' target (ns)             2.766           2.477           2.908           2.908
Tree stage, gates' targets (ns)           2.077-2.782     2.077-2.499     2.455-2.934     2.386-2.934
Balance buffers, register taps            4 x 12          4 x 9           4 x 12          4 x 12
Balance buffers, gate taps                7, 0, 3, 5      4, 0, 2, 3      5, 1, 0, 5      5, 4, 0, 6
Buffers above the gates (cells, um2)      63, 1,339       57, 1,198       85, 1,575       89, 1,669
Free-running tree (cells, um2)            163, 3,594      145, 3,170      189, 3,906      193, 4,001
Setup and hold after the tree stage (ns)  +1.023, +0.050  +1.063, +0.040  +0.700, +0.042  +0.578, +0.042
Setup and hold, final stage (ns)          +1.026, +0.085  +0.855, +0.089  +0.836, +0.075  +0.795, +0.082
========================================  ==============  ==============  ==============  ==============

The slacks are the flow's own worst ``core_clk`` setup at the slow corner and hold at the fast corner. The release
1.3 columns are the same on the current sources: a build of each level from them gave the same balance report and
clock figures. The 8-slot block is back under release 1.0's 2.11 ns, and its skew is 1 ps over release 1.0's
0.220 ns. After routing, the gated groups of the east quarter come out about 0.04 ns earlier against the estimate than
those of the other quarters, as they did in release 1.3, and the output FIFO's row gates and
``u_doppler.u_accumulator_icg`` now hold the earliest registers (1.91 ns). The worst setup path at the final stage
runs in the transform from ``u_fft.capture0[1]`` to ``u_fft.pipe_round_b_i[15]`` (+0.855 ns), where release 1.3's ran
from ``u_fft.select_capture1`` to ``u_fft.pipe_product_i_high[22]`` (+1.026 ns).

The derivative gains nothing in insertion delay, because its target is set elsewhere. Its gate quarter 2.820 ns fell
to 2.542 ns, but the quarter of the lanes and Doppler records stays at 2.934 ns, set by ``u_report.u_sync_icg``. That
quarter's gate tap feeds 64 gates, and the tree builder gave it two levels of ``sg13g2_buf_2`` and ``sg13g2_buf_4``,
0.46 ns from the tap to the gate. The quarter whose target fell now takes three more balance buffers at its tap, which
switch on every edge, so the derivative's tree above the gates grew by four cells.

Latency for integration
-----------------------

The 8-slot block on commit a5ef29f, from the clock skew check on the final layout (run ``insertion_delay``):

==========  ======  ============  ==========  ==========  ==========  =========
Clock       Corner  Sinks         Min (ns)    Mean (ns)   Max (ns)    Skew (ns)
==========  ======  ============  ==========  ==========  ==========  =========
core_clk    slow    5,727 flops   1.912       2.015       2.264       0.221
core_clk    typ     5,727 flops   1.191       1.252       1.410       0.134
core_clk    fast    5,727 flops   0.789       0.824       0.933       0.086
core_clk    slow    7 SRAM pins   1.913       1.922       2.044       0.020
link_clk    slow    70 flops      0.503       0.509       0.553       0.020
==========  ======  ============  ==========  ==========  ==========  =========

The derivative's figures at the slow corner are 2.390, 2.480 and 2.739 ns for its 7,433 registers (skew 0.196 ns),
1.539 ns mean at the typical corner and 1.016 ns at the fast one. The RTL will change before the next layout, so
these figures will be measured again on it.

Not checked
-----------

- The sign-off command did not run on these layouts, so the port budgets, the sign-off clocks check and the power
  group were not judged. The setup and hold figures are the flow's own.
- The derivative's power above the gates was not priced. Its target is set by the tap tree of the lanes' quarter,
  which this change leaves as it was.
- Moving a gate lengthens its enable and test enable wires, by up to 510 um for the decoder gate. The slack into
  each gate's enable was not compared, only the worst path of each group.
- The balance still works on the placement's wire estimate, and nothing balances again after routing.

In the release
--------------

The release run ``release_1_4`` carries the fix together with the new lane RTL. The project's clock check at the slow
corner gives the 8-slot block 1.940 ns of mean insertion delay and 0.291 ns of skew, and the derivative 2.325 ns and
0.212 ns (2.470 ns and 0.231 ns in release 1.3). The 8-slot insertion delay is under the project's 2.11 ns again, but
its skew is over release 1.0's 0.220 ns: after routing the output FIFO's gated groups arrive about 0.13 ns before the
registers' mean and the transform's about 0.15 ns after it, and that spread was not traced further.
