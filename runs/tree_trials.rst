Clock tree trials for release 1.1
=================================

The record *Where the power goes in release 1.0* puts 2.96 mW of the 8.66 mW clock tree into balance padding: 245
``sg13g2_buf_8`` ahead of the clock gates and 35 ahead of the taps. A gated register sits a gate and a tree deeper
than a free one, so the clock tree stage put buffers ahead of every early gate, where they switch on every edge
whether the gate is open or not, and 90 of the 98 gates open in under 1% of cycles. The leaves were clustered within
60 um, which gave 1,494 leaf buffers for 5,833 sinks, under four sinks a leaf against the fanout limit of eight.

The trials below keep release 1.0's RTL and its placement, and change the clock tree stage alone. Each ran the stage
scripts of ``flow/`` from the placement repair's database, with the settings named below changed in a copy of
``flow/settings.tcl``, and was judged by its power at the clock tree stage with the workload's activity before any was
routed. The chosen settings are the committed ones; the other trials' databases were not kept.

Changes tried
-------------

- **Balance after the gate.** A gated group that arrives early gets its delay between the gate's output and its
  tree, from ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` (the first
  that brings the group nearer its target), so that the delay switches only while the gate is open. Where the gate
  drives register clock pins straight, the cell next to them is a ``sg13g2_buf_4``, for their slew.
- **Gates at their sinks.** Each gate moves to the centre of the registers that it clocks before the trunk is built,
  so its tree starts among them; the gate's own input wire crosses the distance from the tap.
- **Wider leaf clusters** (``tree_cluster_diameter`` 100, 150 or 200 um, at most 8 sinks a leaf), and **smaller tree
  buffers** (``tree_cells`` buf_2 to buf_8 in place of buf_4 to buf_16).

Every trial has the first two changes.

Power at the clock tree stage
-----------------------------

The figures come from the project's power estimate (``scripts/power_estimate.tcl``, the script of
``make power-estimate``) on each trial's ``8_cts`` database, with the placement's wire estimate and the SAIF of
release 1.0's RTL bench on the ``workload`` case. The estimate reads logic about 2.7 times high (run record *Power
estimate at the clock tree*), and logic barely moves between trials, so the clock tree column is the one to read.

=========================  ================  ==========  =============  =============  ==========
Trial                      Leaf diameter     Tree cells  Clock tree mW  Registers mW   Total mW
=========================  ================  ==========  =============  =============  ==========
release 1.0 (``8_cts``)    60 um             buf_4-16    9.076          9.524          26.045
``d100``                   100 um            buf_4-16    6.016          9.512          22.982
``d150``                   150 um            buf_4-16    5.763          9.508          22.712
``b248``                   60 um             buf_2-8     5.870          9.515          22.832
``c150``                   150 um            buf_2-8     5.305          9.500          22.238
``c200``                   200 um            buf_2-8     5.341          9.498          22.277
``c150s``                  150 um            buf_2-16    5.668          9.506          22.607
=========================  ================  ==========  =============  =============  ==========

The balance after the gates takes the 245 gate balance buffers' 2.5 mW down to under 0.01 mW in every trial: the
cells after a gate that is shut draw nothing. Wider clusters take the leaf buffers from 1,494 to about 920 and the
tree from 1,929 buffers to about 1,160; buf_16 in the list only makes the tree's upper levels larger. ``c150`` is
the cheapest, and 200 um gains nothing over 150 um.

Routed
------

``c150`` was routed and given to the sign-off command's power, slack, clocks and electrical groups
(``signoff run ... --only power,slack,clocks,electrical``, run ``tree_c150``): 18.83 mW in the workload against
22.58 mW in release 1.0, with the clock tree at 4.92 mW against 8.65 mW; setup +0.900 ns, hold +0.103 ns, and all
four groups passed. The project's clock check (``make clock-skew``) then found the gates of ``u_cluster``'s
candidate list 0.43 ns early against the registers' mean. A gate was balanced against the gates of the quarter in
which it stood after its move, but hung on the tap of the quarter in which it had stood before, so its target was
another quarter's. The gates now move before the trunk is built and are balanced against the gates of their own tap.

With that fixed and the SRAM capture registers fixed in their pin bands (Plan, Macros), the routed skew of the
registers at the slow corner was 0.249 ns with a balance tolerance of 0.05 ns, against 0.220 ns in release 1.0. The
estimate at the tree stage reads about 0.4 ns more insertion delay than the routed layout has, and the trunk takes
most of that for every sink alike, but the gated groups still shift against each other by up to 0.1 ns. A tolerance
of 0.025 ns (trial ``t25``) brought the routed figures within release 1.0's:

=========================  ============  ============  ==============  ==============  =============
Trial (routed, slow)       Skew ns       Insertion ns  Setup ns        Hold ns         Clock tree mW
                                         (mean)        (flow)          (flow)          at ``8_cts``
=========================  ============  ============  ==============  ==============  =============
release 1.0                0.220         2.111         --              --              9.076
tolerance 0.05 ns          0.249         1.946         --              --              --
``t25``, 150 um            0.178         1.931         +0.949          +0.084          5.686
``t25d100``, 100 um        0.154         2.074         +0.422          +0.086          6.013
=========================  ============  ============  ==============  ==============  =============

``t25`` is the release 1.1 clock tree (``tree_cluster_diameter`` 150, ``tree_cells`` buf_2 to buf_8,
``balance_tolerance`` 0.025). Its clock tree estimate is 0.38 mW above ``c150``'s because of the capture registers'
fixed places and the gates' moves, which lengthen the gate feeds. Skew and insertion are from ``make clock-skew``
(``scripts/clock_skew.tcl``); setup and hold are the flow's own after the ECO stage, with both corners loaded.

With the RTL's clock gates
--------------------------

The first layout with the RTL's new clock gates had gates below other gates (the FIFO's row gates below its write
gate, the Doppler unit's record and fit gates below a queue and a fit gate) and a gate on ``link_clk``. The tree
stage balances gates on the taps of ``core_clk`` only, and a gate below a gate sits another gate and tree deeper:
the registers' mean arrival rose to 3.7 ns, with the row registers of the FIFO at 4.5 ns, 84 of 2,005 port
registers more than 1.2 ns from the mean in shift mode, all 68 link port registers off their mean, and hold at
-1.375 ns. The RTL's gates were then put on ``core_clk`` alone, each with its parent's condition in its own enable.
That layout gave 7.29 mW in the sign-off power group, setup +1.078 ns, hold +0.100 ns and 0.164 ns of skew, and
one electrical fault: with leaves of 150 um, ``link_clk``'s 70 registers took ten leaf buffers straight on the port,
over the fanout limit of eight. The tree stage now groups them under buffers of their own, as it does at the taps.
