Known risks on the final layout
===============================

The plan names five risks of this design. The butterfly and the mixers take wide operand buses from SRAMs whose pins
all sit on one edge, in a strip only about three and a half transform memories tall (661.5 um of core for 191.3 um
macros). The twiddle and sine tables fan out across every bit. A 512-word read leaves little of the period for the
wire to its register. Butterfly read to write-back must stay within the 8 cycles that the in-place schedule budgets
between passes. The hit map takes one update per cycle, so its forwarding loop closes in a single cycle.

We measured all five on the routed layout of the run ``release_1_1`` (``make signoff`` on a clean checkout of commit
71365d3), which runs this among the project's own checks:

::

    make risks

The run reads the finish database and the flow's extracted parasitics and times one corner a session, setup at the
slow corner (1.08 V, 125 C) and hold at the fast corner, with the functional constraints as sign-off reads them. The
latency comes from a unit bench of the transform. Every figure below is from ``release_1_1`` unless it names
``release_1_0`` (commit 42a188a), the layout of release 1.0, and all five risks hold.

==================================  ===========================================  ====================================
Risk                                Budget (Syenite-BRX plan, Timing budgets)    Measured in ``release_1_1``
==================================  ===========================================  ====================================
512-word read to capture register   about 1.2 ns, register within 50 um, no      +1.071 to +1.235 ns, no cell
                                    logic                                        between, loads up to 17.8 um away
256x64 read to capture register     about 2.5 ns (see below)                     +2.378 ns
SRAM inputs                         driven from registers, hold buffered         setup +4.536 ns, hold +0.168 ns
                                                                                 at worst
Twiddle and sine tables             address and data registered                  setup +1.091 ns, fanout 8 at most,
                                                                                 slew 585 ps at most
Butterfly read to write-back        at most 8 cycles                             7 cycles
Hit-map forwarding                  one cycle                                    setup +4.700 ns, 11 to 12 cells
==================================  ===========================================  ====================================

The 256x64 figure is the plan's 5.2 ns of clock to output taken from the period with the same margins as the
512-word read.

SRAM read data and inputs
-------------------------

Every macro sits flush with its core edge with its pin edge facing the cells, so each read bus leaves its macro
along one long edge. In the RTL each read bit goes straight into a capture register (``capture0`` and ``capture1`` in
the transform, ``capture_q`` in the hit map and the report unit, ``capture`` in the Doppler unit and ``read_q`` in each
lane), and every address, data and enable pin is driven from a register.

The macros are ``u_fft.u_mem0`` and ``u_fft.u_mem1`` (transform memories 0 and 1), ``u_hitmap.u_mem`` (hit map),
``g_set[0].u_state_mem`` (slot state, 256x64), ``g_set[0].u_doppler_mem`` (Doppler history) and
``g_set[0].u_bits_mem`` (decoded bits). The Doppler unit captures 26 of its memory's 32 read bits, and only those
have loads.

Capture registers in the pin band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan keeps a band of 30 um in front of each pin edge for the capture registers and hold buffers, and asks for
every capture register within 50 um of its pin. In ``release_1_0`` the band was only kept clear, and the placer put
68 of the 186 loaded read bits more than 50 um from their pin, 38 of them on the slot-state memory, whose capture
registers stood in the lane region below it. The farthest was ``u_fft.capture0[1]``, 119.5 um from transform memory
0's ``A_DOUT[1]`` with 121.2 um of wire.

Release 1.1 places the capture registers before global placement (``flow/slices.tcl``). Every register that a read
bit drives is fixed in the first three rows of the band, as near to its pin as those rows allow, and the band's
partial blockage is laid again around them. A gap of under 10 um between two of them stays open for the filler
cells. The stage's report (``4_slices.rpt``) gives each macro's register farthest from the place in front of its
pin, counted along and across the rows. No register stands more than one row (3.8 um) from that place:

::

    g_set[0].u_bits_mem.u_macro capture registers  16  farthest from its pin    3.8 um
    g_set[0].u_doppler_mem.u_macro capture registers  26  farthest from its pin    3.8 um
    g_set[0].u_state_mem.u_macro capture registers  64  farthest from its pin    3.8 um
    u_fft.u_mem0.u_macro     capture registers  32  farthest from its pin    3.8 um
    u_fft.u_mem1.u_macro     capture registers  32  farthest from its pin    3.8 um
    u_hitmap.u_mem.u_macro   capture registers  16  farthest from its pin    0.0 um

On the routed layout no read bit is captured more than 18.5 um from its pin:

==========================  ====  ==========  =============  ===============
Macro                       Bits  Over 50 um  Farthest (um)  Setup (ns)
==========================  ====  ==========  =============  ===============
``g_set[0].u_bits_mem``     16    4 / 0       70.0 / 17.3    +1.357 / +1.235
``g_set[0].u_doppler_mem``  26    8 / 0       63.0 / 17.8    +1.108 / +1.078
``g_set[0].u_state_mem``    64    38 / 0      91.8 / 18.5    +2.430 / +2.378
``u_fft.u_mem0``            32    8 / 0       119.5 / 17.8   +1.168 / +1.125
``u_fft.u_mem1``            32    7 / 0       60.1 / 17.3    +1.199 / +1.071
``u_hitmap.u_mem``          16    3 / 0       74.4 / 15.8    +1.196 / +1.109
==========================  ====  ==========  =============  ===============

Each cell gives ``release_1_0`` / ``release_1_1``. Over 50 um counts the read bits with a load farther than that
from the pin. Farthest is the largest distance from a read pin to its load, and setup the worst read path, both as
in the read data table further below.

The shorter wires did not bring more read slack. Every memory's worst read path lost 0.03 to 0.13 ns against
``release_1_0``, and transform memory 1 now has the tightest, +1.071 ns. The wire cost little even in
``release_1_0``: the clock to output of transform memory 0's worst read fell only from 6.765 ns (``A_DOUT[1]`` with
its 121 um load) to 6.735 ns, and the register's setup time from 0.337 to 0.324 ns. The rest of the change lies in
the clock at the capture register, which the next section follows.

Clock of each SRAM
~~~~~~~~~~~~~~~~~~

In ``release_1_0`` the clock tree stage set every SRAM clock 0.15 ns ahead of the mean arrival of all ``core_clk``
registers. Release 1.1 sets each one against the mean of its own capture registers (``flow/cts.tcl``), with the same
lead (``sram_clock_lead``), so that the lead holds where the read data is taken. The stage can only add buffers ahead
of a clock pin, so a macro whose clock already arrives after its target keeps the lead that it has. The balance
report (``8_cts.balance.rpt``) gives the target and the arrival after the balance, on the placement's wire estimate:

========================================  ======  =====  ============  ======  =======
Clock pin                                 Target  After  Capture mean  Lead    Buffers
========================================  ======  =====  ============  ======  =======
``g_set[0].u_bits_mem.u_macro/A_CLK``     2.447   2.516  2.597         +0.081  0
``g_set[0].u_doppler_mem.u_macro/A_CLK``  2.418   2.498  2.568         +0.070  0
``g_set[0].u_state_mem.u_macro/A_CLK``    2.435   2.502  2.585         +0.083  0
``u_fft.u_mem0.u_macro/A_CLK``            2.416   2.487  2.566         +0.079  0
``u_fft.u_mem1.u_macro/A_CLK``            2.378   2.486  2.528         +0.042  0
``u_hitmap.u_mem.u_macro/A_CLK``          2.360   2.472  2.510         +0.038  0
``u_hitmap.u_mem.u_macro/B_CLK``          2.360   2.472  2.510         +0.038  0
========================================  ======  =====  ============  ======  =======

All figures are in ns. Capture mean is the target plus 0.15 ns, and lead is the capture mean less the arrival after
the balance.

No SRAM took a buffer. Every clock pin arrives 0.07 to 0.11 ns after its target, so on this estimate it is ahead
of the mean of its capture registers by 0.04 to 0.08 ns instead of 0.15 ns. A larger lead would need delay ahead of the
capture registers or a clock taken from earlier in the tree, and the stage does neither. In ``release_1_0`` the same
pins arrived 0.04 to 0.06 ns after a common target of 2.436 ns, and no SRAM took a buffer then either.

After routing, the path reports (``known_risks.slow.paths.rpt``) give the clock arrivals at both ends of each
memory's worst read path. They time the macro's clock with the late derate of 5% and the register's with the early
one, and the reconvergence credit gives back the part of the tree that the two share. In the table below, SRAM and
register are these two arrivals in ``release_1_1`` and credit its reconvergence credit, all in ns. The lead is the
register's arrival plus the credit less the macro's, which is what the check sees. The nominal lead takes the
derate out of both arrivals (the late one over 1.05 and the early one over 0.95). Each lead is given as
``release_1_0`` / ``release_1_1``.

==========================  ===============================  =====  ========  ======  ===============  ===============
Macro                       Capture register                 SRAM   Register  Credit  Lead             Nominal lead
==========================  ===============================  =====  ========  ======  ===============  ===============
``g_set[0].u_bits_mem``     ``u_report.capture_q[0][5]``     2.153  1.972     0.081   +0.037 / -0.100  +0.045 / +0.025
``g_set[0].u_doppler_mem``  ``u_doppler.capture[0][13]``     2.129  1.933     0.081   -0.064 / -0.115  +0.055 / +0.007
``g_set[0].u_state_mem``    ``g_lane[0].u_lane.read_q[53]``  2.130  1.949     0.081   -0.014 / -0.100  +0.108 / +0.023
``u_fft.u_mem0``            ``u_fft.capture0[11]``           2.124  1.979     0.080   +0.022 / -0.065  +0.149 / +0.060
``u_fft.u_mem1``            ``u_fft.capture1[11]``           2.124  1.922     0.080   +0.023 / -0.122  +0.150 / +0.000
``u_hitmap.u_mem``          ``u_hitmap.capture_q[8]``        2.097  1.904     0.080   -0.020 / -0.113  -0.000 / +0.007
==========================  ===============================  =====  ========  ======  ===============  ===============

After routing, no macro's clock is ahead of its worst capture register in the check. The lead there is from -0.065 to
-0.122 ns, against -0.064 to +0.037 ns in ``release_1_0``, when both transform memories and the decoded-bits memory
still led theirs. Without the derate each macro arrives with its worst register or up to 0.060 ns ahead of it
(transform memory 0), against up to 0.150 ns ahead in ``release_1_0``. So the lead that the clock tree stage aims
for is not there at the registers that set the slack, and that, not the wire, is what the read paths lost.

Release 1.0's record read the two delays of memory 0's worst path as printed (2.118 and 2.058 ns) and found the
macro 0.06 ns late. With the credit, that path saw a lead of 0.022 ns in the check and 0.149 ns without the derate,
as in the table.

Every read path still keeps at least 1.071 ns, so the risk holds. To win the lead back, the balance step would have
to delay the capture registers' branches or feed the SRAM clocks from nearer the taps, and the result would have to
be judged on routed arrivals rather than on the tree stage's estimate alone.

The tightest read path of the run is that of ``u_fft.u_mem1.u_macro`` into ``u_fft.capture1[11]$_DFF_P_``:

::

    2.124    2.124   clock network delay (propagated)
    0.000    2.124 ^ u_fft.u_mem1.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
    6.733    8.857 ^ u_fft.u_mem1.u_macro/A_DOUT[11] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    0.000    8.857 ^ u_fft.capture1[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
             8.857   data arrival time

    8.510    8.510   clock core_clk (rise edge)
    1.922   10.432   clock network delay (propagated)
   -0.260   10.172   clock uncertainty
    0.080   10.251   clock reconvergence pessimism
            10.251 ^ u_fft.capture1[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.324    9.927   library setup time
             9.927   data required time
    ...
             1.071   slack (MET)

SRAM read data, setup at the slow corner, hold at the fast corner, and the routed wire of the read nets:

==================================  ====  ==========  =========  ===============  ==============  ==================  ==========  =============
Macro                               Pins  Setup (ns)  Hold (ns)  Wire worst (um)  Wire mean (um)  Farthest load (um)  Over 50 um  Cells between
==================================  ====  ==========  =========  ===============  ==============  ==================  ==========  =============
``g_set[0].u_bits_mem.u_macro``     16    +1.235      +2.125     18.1             15.7            17.3                0           0
``g_set[0].u_doppler_mem.u_macro``  26    +1.078      +2.190     18.6             15.7            17.8                0           0
``g_set[0].u_state_mem.u_macro``    64    +2.378      +1.755     19.3             16.4            18.5                0           0
``u_fft.u_mem0.u_macro``            32    +1.125      +2.156     18.6             15.7            17.8                0           0
``u_fft.u_mem1.u_macro``            32    +1.071      +2.180     17.8             15.5            17.3                0           0
``u_hitmap.u_mem.u_macro``          16    +1.109      +2.162     16.4             15.7            15.8                0           0
==================================  ====  ==========  =========  ===============  ==============  ==================  ==========  =============

SRAM inputs, worst setup (slow) and hold (fast) slack in ns:

==================================  ===============  ===============  ===============
Macro                               Address          Data             Enables
==================================  ===============  ===============  ===============
``g_set[0].u_bits_mem.u_macro``     +4.732 / +0.269  +6.411 / +0.252  +5.357 / +0.223
``g_set[0].u_doppler_mem.u_macro``  +4.536 / +0.241  +6.123 / +0.233  +5.753 / +0.250
``g_set[0].u_state_mem.u_macro``    +7.142 / +0.173  +6.420 / +0.252  +6.500 / +0.202
``u_fft.u_mem0.u_macro``            +6.346 / +0.231  +6.684 / +0.227  +6.318 / +0.171
``u_fft.u_mem1.u_macro``            +6.567 / +0.238  +6.549 / +0.223  +6.398 / +0.168
``u_hitmap.u_mem.u_macro``          +6.297 / +0.232  +6.582 / +0.231  +6.057 / +0.229
==================================  ===============  ===============  ===============

The 512-word reads meet the plan's budget of about 1.2 ns, and no read has a cell between the pin and its register.
The inputs have at least 4.5 ns of setup slack, and 0.168 to 0.269 ns of hold slack at the fast corner.

Twiddle and sine tables
-----------------------

Both tables have a registered address and a registered output. In the transform, ``twiddle_address`` feeds the
twiddle table, whose outputs load ``pipe_weight_i`` and ``pipe_weight_q``, and the weight registers feed the two
16x16 products directly. In each lane, ``table_index_q`` and ``table_negative_q`` address the quarter-wave table,
whose value loads ``mix_sine_q`` or ``mix_cosine_q``, and a select with its own registered control (``factor_sine_q``)
takes one of them to the mixer's product. The weight registers lie in the butterfly's bit slices and the sine and
cosine registers in the mixer's, so each one stands in its own bit's rows and its loads spread across all the
others.

In the table below, fanout is the loads on a register's own net. Loads counts the cells that net reaches through
buffers, inverters and the mixer's select. Bits fed counts the register bits in its fan-out cone. Slew and wire are
the worst over those nets, with the wire summed over a register's whole tree. Setup is at the slow corner and hold
at the fast corner, the worst from or into the registers.

===============  ====  ======  =====  ========  =========  =========  ===============  ===============  =========
Group            Bits  Fanout  Loads  Bits fed  Slew (ps)  Wire (um)  Setup from (ns)  Setup into (ns)  Hold (ns)
===============  ====  ======  =====  ========  =========  =========  ===============  ===============  =========
twiddle_address  8     8       148    33        400        1592       +1.581           +4.138           +0.130
twiddle_weight   32    6       14     25        585        620        +1.291           +1.581           +0.127
sine_index       9     8       126    27        312        1351       +1.639           +4.368           +0.118
sine_value       28    3       19     24        504        705        +1.091           +1.639           +0.115
===============  ====  ======  =====  ========  =========  =========  ===============  ===============  =========

A weight bit reaches up to 14 cells and 25 product bits over up to 620 um of wire, and a sine or cosine bit up to
19 cells and 24 product bits through the select. No register drives more than 8 loads itself, the kit's fanout
limit, and the worst slew of 585 ps stays far under the Liberty limit of 2.507 ns. The sine and cosine registers
keep +1.091 ns from their outputs and the weight registers +1.291 ns, and only the reads of transform memory 1 and
the Doppler history are tighter in this record. The address registers fan out the most (148 and 126 cells, over
1.6 and 1.4 mm of wire), and the paths through the tables from them keep +1.581 and +1.639 ns.

Butterfly read to write-back
----------------------------

A butterfly reads B and then A in phases 0 and 1 of its slot, and slot n + 1 writes A' and B' back in its phases 2
and 3. Counting edges at the macro from the read of B, the RTL holds these registers between the read and the
write:

=====  ===========================================  ===================================================
Edge   Register                                     Content
=====  ===========================================  ===================================================
0      macro read                                   B
1      ``capture0`` or ``capture1``                 B (A is read on this edge)
2      ``pipe_product_*``                           B times (WR, -WI), the capture is held
3      ``pipe_product_*``, ``pipe_sum``             B times (WI, WR), real part of BW (the capture
                                                    loads A)
4      ``pipe_sum``, ``pipe_round_a_i``,            imaginary part of BW, A'_i and B'_i
       ``pipe_round_b_i``
5      ``pipe_round_b_q``, ``mem_write_data``       B'_q, and A' for the write
6      ``mem_write_data``                           B' (the macro writes A')
7      macro write                                  B'
=====  ===========================================  ===================================================

That gives 7 cycles for B and 5 for A (read on edge 1, written on edge 6). The capture register skips the edge
after phase 3 so that B stays for both products, and A' takes the port one cycle ahead of B'. A pass is 256
butterfly slots and a drain slot that writes the last butterfly back, so it takes 257 x 4 = 1,028 cycles where the
plan counts 1,024 + 8.

The unit bench (``fft_schedule_tb``) runs two blocks through the transform, one on each memory, with the second
block collected during the first transform. At the wrapper's ports it follows every word from its read to its
write-back in each pass, and fails on a word read twice in a pass or read again before its write-back:

===================================================  ===========
Figure                                               Value
===================================================  ===========
Read to write-back, most cycles                      7 (limit 8)
Words at 5 cycles                                    4608
Words at 7 cycles                                    4608
Pass length (cycles)                                 1028
Last write-back to next pass's first read (cycles)   1
Transform, block end to threshold pass end (cycles)  10283
===================================================  ===========

Every pass reads each word once, and no word is read before its write-back from the pass before. The next pass
reads one cycle after the last write-back. The transform took 10,283 cycles of the 16,384 in a block (62.8%), with
no bin over the threshold, so without the hit-map stalls that the plan's worst case of about 10,824 cycles includes.
These figures are the same as in ``release_1_0``.

Hit map forwarding loop
-----------------------

``brx_hitmap`` compares each update's entry a cycle early, against the stages that will hold the older updates when
it calculates, and keeps the result in ``calc_match_q``. The loop from the update register ``write_data_q`` back to
itself therefore holds only the select of the newest value and the update rule (the frame compares and the
saturating count). The second row starts from every register of the unit, the match bits among them, which drive
the select.

=====  =====  ==========  =========  ============  ===========  ======================================
Paths  Count  Setup (ns)  Hold (ns)  Cells, worst  Cells, most  Worst from
=====  =====  ==========  =========  ============  ===========  ======================================
loop   114    +4.700      +0.197     11            12           ``u_hitmap.write_data_q[0]$_DFF_PP0_``
unit   320    +3.134      +0.165     16            17           ``u_hitmap.calc_match_q[0]$_DFF_PP0_``
=====  =====  ==========  =========  ============  ===========  ======================================

Count is the number of paths found, up to 20 to each bit of the update register. Cells, most is the most cells
on any of them. The loop's worst path runs through eleven cells:

::

    0.394    2.546 v u_hitmap.write_data_q[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.189    2.735 v rebuffer10043/X (sg13g2_buf_1)
    ...
    0.167    5.249 ^ u_hitmap._445_/Y (sg13g2_o21ai_1)
    0.000    5.250 ^ u_hitmap.write_data_q[12]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
             4.700   slack (MET)

The one-cycle loop keeps more than half the period, and even the match bits, which drive the 16-bit select, keep
3.1 ns.

Running again
-------------

``make risks`` writes ``known_risks.slow.rpt`` and ``known_risks.fast.rpt`` in the build's reports, with the worst
paths in full beside them, the bench's log in ``fft_schedule.log``, and ``known_risks.rpt`` with the tables above as
they stand here, ready to copy. The per-corner script fails when a group of registers or a macro's pin class is
empty, when a net has no routed wire, or when a path or slack cannot be found. The joining script fails on a report
that is missing, did not end clean, or lacks a section, row or figure. The same target runs three bad inputs, and in
``release_1_1`` each failed for its own reason:

::

    caught: FAIL hit map loop: u_hitmap.update_q* matches no register
    caught: FAIL butterfly read to write-back takes 7 cycles, over the limit of 6
    caught: FAIL known risks: build/syenite_brx/reports/known_risks_fault/slow.rpt: no TABLE REGISTERS section, or an empty one

Not checked
-----------

- The figures are on the flow's extracted parasitics, scaled to each corner. Sign-off extracts its own, and in
  ``second_freeze`` it gave more setup slack than the flow's. In ``release_1_1`` it gives transform memory 1's worst
  read +1.090 ns against +1.071 ns here, so these figures are likely the more pessimistic.
- The layout's own hold margin on the SRAM clock pins is left out, as sign-off leaves it out.
- The typical corner was not timed.
- The bench runs the RTL with the kit's functional SRAM model, not the netlist. It sends a sample every fourth cycle
  instead of one per 128-cycle window, and has no bin over the threshold, so the threshold pass never stalls.
- Each SRAM's lead over its capture registers was read from the tree stage's estimate and, after routing, at one
  register a memory. The routed mean arrival of each memory's capture registers was not measured.
