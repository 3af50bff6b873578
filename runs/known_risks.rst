Known risks on the final layout
===============================

The plan names five risks of this design. The butterfly and the mixers take wide operand buses from SRAMs whose pins
all sit on one edge, in a strip only about three and a half transform memories tall (661.5 um of core for 191.3 um
macros). The twiddle and sine tables fan out across every bit. A 512-word read leaves little of the period for the
wire to its register. Butterfly read to write-back must stay within the 8 cycles that the in-place schedule budgets
between passes. The hit map takes one update per cycle, so its forwarding loop closes in a single cycle.

We measured all five on the routed layout of the run ``release_1_0`` (``make signoff`` at commit 42a188a), which
runs this among the project's own checks:

::

    make risks

The run reads the finish database and the flow's extracted parasitics and times one corner a session, setup at the
slow corner (1.08 V, 125 C) and hold at the fast corner, with the functional constraints as sign-off reads them. The
latency comes from a unit bench of the transform. Every figure below is from ``release_1_0``, and all five risks hold.

==================================  ===========================================  ====================================
Risk                                Budget (Syenite-BRX plan, Timing budgets)    Measured in ``release_1_0``
==================================  ===========================================  ====================================
512-word read to capture register   about 1.2 ns, register within 50 um, no      +1.108 to +1.357 ns, no cell
                                    logic                                        between, loads up to 119.5 um away
256x64 read to capture register     about 2.5 ns (see below)                     +2.430 ns
SRAM inputs                         driven from registers, hold buffered         setup +4.502 ns, hold +0.168 ns
                                                                                 at worst
Twiddle and sine tables             address and data registered                  setup +1.046 ns, fanout 8 at most,
                                                                                 slew 593 ps at most
Butterfly read to write-back        at most 8 cycles                             7 cycles
Hit-map forwarding                  one cycle                                    setup +4.617 ns, 9 to 11 cells
==================================  ===========================================  ====================================

The 256x64 figure is the plan's 5.2 ns of clock to output taken from the period with the same margins as the
512-word read.

SRAM read data and inputs
-------------------------

Every macro sits flush with its core edge with its pin edge facing the cells, so each read bus leaves its macro
along one long edge. A band of 30 um in front of that edge holds only the capture
registers and hold buffers. In the RTL each read bit goes straight into a capture register (``capture0`` and
``capture1`` in the transform, ``capture_q`` in the hit map, ``read_q`` in each lane), and every address, data and
enable pin is driven from a register. The clock tree stage balances the SRAM clock pins to about 0.15 ns ahead of
the registers' mean, which the read paths can use.

The macros are ``u_fft.u_mem0`` and ``u_fft.u_mem1`` (transform memories 0 and 1), ``u_hitmap.u_mem`` (hit map),
``g_set[0].u_state_mem`` (slot state, 256x64), ``g_set[0].u_doppler_mem`` (Doppler history) and
``g_set[0].u_bits_mem`` (decoded bits). The Doppler unit captures 26 of its memory's 32 read bits, and only those
have loads.

SRAM read data, setup at the slow corner, hold at the fast corner, and the routed wire of the read nets:

==================================  ====  ==========  =========  ===============  ==============  ==================  ==========  =============
Macro                               Pins  Setup (ns)  Hold (ns)  Wire worst (um)  Wire mean (um)  Farthest load (um)  Over 50 um  Cells between
==================================  ====  ==========  =========  ===============  ==============  ==================  ==========  =============
``g_set[0].u_bits_mem.u_macro``     16    +1.357      +2.143     70.1             45.3            70.0                4           0
``g_set[0].u_doppler_mem.u_macro``  26    +1.108      +2.156     63.0             44.6            63.0                8           0
``g_set[0].u_state_mem.u_macro``    64    +2.430      +1.686     92.4             57.2            91.8                38          0
``u_fft.u_mem0.u_macro``            32    +1.168      +2.113     121.2            46.7            119.5               8           0
``u_fft.u_mem1.u_macro``            32    +1.199      +2.111     60.6             44.2            60.1                7           0
``u_hitmap.u_mem.u_macro``          16    +1.196      +2.167     74.6             45.7            74.4                3           0
==================================  ====  ==========  =========  ===============  ==============  ==================  ==========  =============

SRAM inputs, worst setup (slow) and hold (fast) slack in ns:

==================================  ===============  ===============  ===============
Macro                               Address          Data             Enables
==================================  ===============  ===============  ===============
``g_set[0].u_bits_mem.u_macro``     +5.347 / +0.193  +6.705 / +0.218  +6.357 / +0.176
``g_set[0].u_doppler_mem.u_macro``  +4.940 / +0.213  +6.490 / +0.214  +4.502 / +0.227
``g_set[0].u_state_mem.u_macro``    +6.865 / +0.180  +6.650 / +0.219  +6.478 / +0.195
``u_fft.u_mem0.u_macro``            +6.798 / +0.193  +6.754 / +0.179  +6.416 / +0.168
``u_fft.u_mem1.u_macro``            +6.865 / +0.187  +6.969 / +0.185  +6.223 / +0.214
``u_hitmap.u_mem.u_macro``          +6.676 / +0.182  +7.107 / +0.184  +6.272 / +0.201
==================================  ===============  ===============  ===============

The 512-word reads meet the plan's budget of about 1.2 ns, and no read has a cell between the pin and its register.
The plan's 50 um is not held everywhere, though. The placer put 68 of the 186 loaded read bits more than 50 um from
their pin, 38 of them on the slot-state memory, whose capture registers stand in the lane region below it. The
farthest is ``u_fft.capture0[1]``, 119.5 um from transform memory 0's ``A_DOUT[1]``, with 121.2 um of wire, and it
gives that memory's worst path:

::

    2.118    2.118   clock network delay (propagated)
    0.000    2.118 ^ u_fft.u_mem0.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
    6.765    8.883 ^ u_fft.u_mem0.u_macro/A_DOUT[1] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    0.001    8.884 ^ u_fft.capture0[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
             8.884   data arrival time

    8.510    8.510   clock core_clk (rise edge)
    2.058   10.568   clock network delay (propagated)
   -0.260   10.308   clock uncertainty
    0.082   10.389   clock reconvergence pessimism
            10.389 ^ u_fft.capture0[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.337   10.053   library setup time
            10.053   data required time
    ...
             1.168   slack (MET)

The extra wire loads the macro's output, and the farthest register has that memory's worst slack. At this
register the macro's clock arrives 0.06 ns after the register's, not ahead of it, and the Doppler history's
worst path loses 0.15 ns the same way. The lead is set against the registers' mean, and single capture registers
lie on either side of it.

The inputs have at least 4.5 ns of setup slack, and 0.168 to 0.227 ns of hold slack at the fast corner.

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
twiddle_address  8     7       143    33        367        1436       +1.492           +4.492           +0.125
twiddle_weight   32    6       15     25        529        555        +1.046           +1.492           +0.141
sine_index       9     8       116    27        552        1429       +1.281           +3.828           +0.159
sine_value       28    3       19     24        593        617        +1.094           +1.281           +0.140
===============  ====  ======  =====  ========  =========  =========  ===============  ===============  =========

A weight bit reaches up to 15 cells and 25 product bits over up to 555 um of wire, and a sine or cosine bit up to
19 cells and 24 product bits through the select. No register drives more than 8 loads itself, the kit's fanout
limit, and the worst slew of 593 ps stays far under the Liberty limit of 2.507 ns. The weight and the sine and
cosine registers give the tightest figures in this record, +1.046 and +1.094 ns from their outputs. The address
registers fan out the most (143 and 116 cells, over 1.4 mm of wire), and the paths through the tables from them
keep +1.492 and +1.281 ns.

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
reads one cycle after the last write-back. The transform took 10,283 cycles of the 16,384 in a block (62.8%), with no
bin over the threshold, so without the hit-map stalls that the plan's worst case of about 10,824 cycles includes.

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
loop   112    +4.617      +0.160     9             11           ``u_hitmap.write_data_q[9]$_DFF_PP0_``
unit   320    +3.164      +0.160     15            17           ``u_hitmap.calc_match_q[0]$_DFF_PP0_``
=====  =====  ==========  =========  ============  ===========  ======================================

Count is the number of paths found, up to 20 to each bit of the update register. Cells, most is the most cells
on any of them. The loop's worst path runs through nine cells:

::

    0.430    2.645 v u_hitmap.write_data_q[9]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.211    2.856 ^ u_hitmap._378_/Y (sg13g2_a22oi_1)
    ...
    0.192    5.434 ^ u_hitmap._451_/Y (sg13g2_a221oi_1)
    0.000    5.434 ^ u_hitmap.write_data_q[13]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
             4.617   slack (MET)

The one-cycle loop keeps more than half the period, and even the match bits, which drive the 16-bit select, keep
3.2 ns.

Running again
-------------

``make risks`` writes ``known_risks.slow.rpt`` and ``known_risks.fast.rpt`` in the build's reports, with the worst
paths in full beside them, the bench's log in ``fft_schedule.log``, and ``known_risks.rpt`` with the tables above as
they stand here, ready to copy. The per-corner script fails when a group of registers or a macro's pin class is
empty, when a net has no routed wire, or when a path or slack cannot be found. The joining script fails on a report
that is missing, did not end clean, or lacks a section, row or figure. The same target runs three bad inputs, and in
``release_1_0`` each failed for its own reason:

::

    caught: FAIL hit map loop: u_hitmap.update_q* matches no register
    caught: FAIL butterfly read to write-back takes 7 cycles, over the limit of 6
    caught: FAIL known risks: build/syenite_brx/reports/known_risks_fault/slow.rpt: no TABLE REGISTERS section, or an empty one

Not checked
-----------

- The figures are on the flow's extracted parasitics, scaled to each corner. Sign-off extracts its own, and in
  ``second_freeze`` it gave more setup slack than the flow's, so these figures are likely the more pessimistic.
- The layout's own hold margin on the SRAM clock pins is left out, as sign-off leaves it out.
- The typical corner was not timed.
- The bench runs the RTL with the kit's functional SRAM model, not the netlist. It sends a sample every fourth cycle
  instead of one per 128-cycle window, and has no bin over the threshold, so the threshold pass never stalls.
