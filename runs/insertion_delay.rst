Clock insertion delay of release 1.3
====================================

Release 1.3's mean insertion delay at the slow corner rose to 2.283 ns from release 1.2.1's 2.026 ns (project clock
skew check), while its skew stayed at 0.206 ns. We traced the clock trees of the tree stage's databases of run
``release_1_3`` and of the 8-slot build of run ``releases_rebuilt`` (release 1.2, whose tree release 1.2.1 keeps) in
sessions of the place-and-route tool, with the placement's wire estimate as the stage itself balances.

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
