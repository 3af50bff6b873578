Where the power goes in release 1.0
===================================

Syenite-BRX draws 22.58 mW in the sign-off workload of release 1.0 (typical corner, 1.2 V, 25 C, with the activity
that the sign-off command records over its workload bench). Nearly four fifths of it is clock: 8.65 mW in the clock
tree and 8.96 mW in the registers, whose cost is almost all clock pin power. The goal for release 1.1 is at most
18.0 mW at the same outline, pins, clock and function, so 4.6 mW must go.

We took the sign-off output of the run ``release_1_0`` as it stands and traced the clock networks in its final
database. The tables below come from a copy of that build folder, with

::

    make power-breakdown power-breakdown-fault BUILD=build/syenite_brx THREADS=4

which writes ``reports/power_tree.rpt`` (every cell on the ``core_clk`` and ``link_clk`` networks with its role, and
every gate with its enable and registers) and ``reports/power_breakdown.rpt``. Every section of the breakdown adds
up to the sign-off total of 22.578 mW to within rounding, which the report checks, and the fault target showed that
a power table with a row cut short and an activity without a gate's enable both fail:

::

    power breakdown: 22.578 mW, and every one of the 7 sections adds up to it
    caught: FAIL power breakdown: .../cut_row.tsv line 88284: cannot read 'u_time.time_q[9]$_DFFE_PP0P_ ...'
    caught: FAIL power breakdown: no activity for u_fft.u_capture_gate.u_cell.GATE

The same command on the sign-off output of release 1.1 (``POWER_RUN`` and ``POWER_DATABASE``) gives the tables to
compare with these.

Power by part
-------------

=============  =====  ===========  ============  ========  =====
Part           Cells  Internal mW  Switching mW  Total mW  Share
=============  =====  ===========  ============  ========  =====
Clock tree      2326        5.620         3.033     8.655  38.3%
Registers       5728        8.783         0.173     8.960  39.7%
Logic          80223        0.432         0.982     1.417   6.3%
SRAMs              6        3.541         0.004     3.546  15.7%
Total                                              22.578
=============  =====  ===========  ============  ========  =====

The clock tree is the set of cells that the table traces from the two clock ports, and it is exactly the set that
sign-off counts as clock power. Logic includes the 53,519 fill cells at zero power. Leakage is 0.010 mW in all.

Where the cost lies is a matter of clock edges. A register on no gate costs 3.8 to 5.1 uW at ``core_clk`` even when
its data never changes (5.05 uW when it holds one value, less when its state is mixed, because the clock pin's power
in the Liberty view depends on the state of D and Q), and about 2.2 uW at ``link_clk``. The 3,166 registers behind the 90
gates whose enable is high in under 1% of cycles take 0.073 mW together, 0.02 uW each.

Clock tree
----------

=============  =====  ===================================  ===========  ========
Role           Cells  Masters                              Below gates  Power mW
                                                           (mW)
=============  =====  ===================================  ===========  ========
trunk              5  buf_16 x5                                  0.000     0.192
tap               12  buf_16 x8, buf_8 x4                        0.000     0.344
balance          295  buf_8 x284, buf_4 x9, buf_16 x2            0.000     2.955
gate_feed         32  buf_4 x32                                  0.000     0.306
gate              98  slgcp_1 x98                                0.000     0.182
gated_tree       349  buf_16 x153, buf_8 x121, buf_4 x75         0.406     0.406
tree              79  buf_8 x42, buf_4 x21, buf_16 x16           0.000     1.271
leaf            1456  buf_4 x725, buf_8 x704, buf_16 x27         0.663     2.999
=============  =====  ===================================  ===========  ========

Roles come from the structure of the tree, not from the names. A balance buffer is one that drives a single clock
load within 50 um, which adds delay and neither drive nor reach. The 295 of them are the 245
``clock_balance_gate*`` buffers (2.459 mW), the 35 ``clock_balance_tap*`` buffers (0.369 mW) and 15 single-load
buffers of the tree builder (0.127 mW). No SRAM clock pin needed one in this layout.

Balance padding is therefore 2.96 mW, 34% of the clock tree. That is about as much as the 98 gates and all 1,456
leaf buffers together (3.18 mW), not more as the first reading of the power table had it. It comes from the clock
tree stage's balance step (run record Clock tree with balanced gated branches, Fix). A gated register sits a gate
and a tree deeper than a free one, so buffers go ahead of each early gate until its registers arrive with the latest
gated group of its quarter, and then ahead of each tap. The buffers ahead of a gate sit above it and run on every
edge, so the padding costs the same whether the gate is open or not:

=============  =====  =========  ==========  ========  =======  ============  ========
Enable duty    Gates  Registers  Padding mW  Gates mW  Tree mW  Registers mW  Total mW
=============  =====  =========  ==========  ========  =======  ============  ========
under 0.01        90       3166       2.312     0.161    0.020         0.073     2.566
0.01 to 0.10       4        261       0.134     0.008    0.031         0.107     0.280
0.10 to 0.50       3        432       0.056     0.009    0.384         0.535     0.984
0.50 and over      1        354       0.000     0.004    0.634         1.269     1.908
=============  =====  =========  ==========  ========  =======  ============  ========

For the 90 gates that hardly ever open, 90% of what they cost is the padding ahead of them. For 10 of them the
padding costs more than their registers would on no gate: the eight claim gates of the lane (9 registers and
0.051 mW of padding each), ``u_config.u_enables_icg`` (8 registers, 0.061 mW) and ``u_cluster.u_peak_level_icg``
(8 registers, 0.047 mW). A further 0.37 mW of padding sits ahead of the taps, 30 of its 35 buffers ahead of the
register taps, which the balance holds back to the delay of the gated groups (the clock tree stage's balance
report).

The rest of the ungated distribution (trunk, taps, gate feeds, the tree builder's trees below the register taps and
their leaf buffers) takes 4.45 mW. Of the leaf buffers' 2.999 mW, those below gates take 0.663 mW, and those that
drive registers on no gate the other 2.336 mW.

Gates that stay open
--------------------

Only one gate is open more than half the time, and three more more than a tenth:

==================================  =========  ===========  =======  ============  ========
Gate                                Registers  Enable duty  Tree mW  Registers mW  Total mW
==================================  =========  ===========  =======  ============  ========
``u_fft.u_pipe_gate``                     354        0.595    0.634         1.269     1.908
``u_fft.u_capture_gate``                   64        0.460    0.184         0.170     0.379
``u_canceller.u_tracker_icg``             262        0.170    0.095         0.255     0.363
``u_canceller.u_datapath_icg``            106        0.224    0.104         0.109     0.243
==================================  =========  ===========  =======  ============  ========

The totals include the gate cell and the padding ahead of it.

- ``u_fft.u_pipe_gate`` opens on ``engine_busy || !rst_n``, and ``engine_busy`` is the state ``BUTTERFLY`` or
  ``THRESHOLD``, so it stays open through all nine passes and the threshold pass (10,295 of 16,384 cycles of a block
  in the bench ``workload``, 59.5% of all workload cycles). Behind it the 128 power registers of the threshold pass
  queue (``queue_power``, 0.389 mW) are used only in the threshold pass and change in 1 of 400 cycles, and the
  twiddle, weight and rounding registers load in one or two of the four phases of a butterfly.
- ``u_fft.u_capture_gate`` opens on ``engine_busy`` except in phase 3 of a butterfly, and captures both memories'
  read data each time (``capture0`` and ``capture1``), although the engine uses only the work memory's.
- The canceller's gates follow ``sample_valid || busy``, about 29 of every 128 cycles, which is the work it has.

Registers on no gate
--------------------

1,515 registers have no gate above them and take 6.976 mW. 1,335 of them change in at most 1 of 100 cycles, and
those take 6.085 mW.

===============  =========  ============  =====  ==========  =========  ========
Unit             Registers  Mean changes  Never  At most     At most    Power mW
                            per cycle            1/1000      1/100
===============  =========  ============  =====  ==========  =========  ========
``u_cluster``          347        0.0006    171         157          7     1.635
``u_stream_in``        332        0.0076    166          69         86     1.578
``u_fft``              178        0.0448     19          33         17     0.840
``g_lane[0]``          144        0.0461     31          21         51     0.687
``u_hitmap``           135        0.0001     54          77          4     0.615
``u_report``           119        0.0000     10         109          0     0.567
``u_time``              97        0.0002     64          30          3     0.471
``u_out_fifo``         109        0.0000     12          97          0     0.323
``u_doppler``           41        0.0000     28          13          0     0.200
===============  =========  ============  =====  ==========  =========  ========

The histogram columns count registers whose changes per cycle fall in each bin (never, then up to 1/1000, then up to
1/100). A change is a Q transition, counted per cycle of the register's own clock. The activity gives densities in
transitions per second, and ``core_clk`` itself reads 2.35018e8 in it, two transitions a cycle, so a Q density is
divided by the clock frequency (117.5 MHz), not by twice the frequency. The report checks this for each clock.

These units hold their registers with enable multiplexers on the free clock, so each register takes every edge:

- ``u_cluster``: the slot table (``slot_bin_q``, 72 registers, 0.355 mW) loads on a claim or a bin report, the
  tracker table (``tracker_bin_q``) on a claim, and ``held_power_q`` and ``first_power_q`` (0.295 mW) on an accepted
  bin of the threshold pass. Its 343 other registers sit behind 20 gates and cost 0.001 mW.
- ``u_stream_in``: the configuration payload (``payload_q``, 96 registers, 0.487 mW) loads only on a payload beat
  and never changed in the workload. The sample buffer (``entry0_q``, ``entry1_q``) and ``sample_word_q`` load once a
  sample, one window of 128 cycles apart (0.767 mW), and the input register ``beat_data_q`` takes ``s_axis_tdata``
  on every cycle, valid or not (0.135 mW).
- ``u_hitmap``: the update pipeline (``capture_q``, ``write_data_q``, ``landing_data_q``, ``landed_data_q`` and their
  entries and frames) shifts on every cycle, although updates come only from bins over the threshold.
- ``u_report``: the word registers ``word_q`` and ``bits_word_q`` and ``capture_q`` load once a report word.
- ``u_time``: ``sync_expected`` and ``sync_received`` (64 registers, 0.318 mW) load only on a time mismatch, and
  ``time_q`` counts samples.
- ``u_fft``: the memory address and write data registers (``mem_address``, ``mem_write_data``, 0.374 mW) load from
  the sweep, the sample input or the engine, and the transform cycle counters run only in the transform.

SRAMs
-----

==================================  ====  ========  ========  ========  ========  ========  ==========  ========
SRAM                                Port  MEN duty  MEN run   REN duty  WEN duty  Address   Address     Power mW
                                                    (cycles)                      changes   per access
==================================  ====  ========  ========  ========  ========  ========  ==========  ========
``g_set[0].u_doppler_mem.u_macro``  A       0.5303      3877    0.5302    0.0001   0.00007        0.00     1.200
``u_fft.u_mem0.u_macro``            A       0.3137        66    0.1538    0.6725   0.05140        0.16     1.194
``u_fft.u_mem1.u_macro``            A       0.2898        68    0.1421    0.6188   0.04736        0.16     1.028
``g_set[0].u_state_mem.u_macro``    A       0.0469         1    0.0234    0.2500   0.24799        5.29     0.123
``g_set[0].u_bits_mem.u_macro``     A       0.0001         1    0.0001    0.0001   0.00004        0.32     0.000
``u_hitmap.u_mem.u_macro``          A       0.0008         6    0.0008    0.0000   0.00018        0.24     0.000
\                                   B       0.0029        24    0.0000    0.0029   0.00063        0.22
==================================  ====  ========  ========  ========  ========  ========  ==========  ========

Duty is the share of cycles with the pin high, and a run is the mean number of cycles from its rise to its fall.
Address changes are per bit and per cycle, the mean over the bus, and per access they are divided by the MEN duty.

An SRAM's power is the energy of its enabled clock edges. The 512x32 view charges 36.0 pJ for a read and 42.3 pJ for
a write on a rising ``A_CLK`` with ``A_MEN`` high, against 0.014 pJ for an address bit that rises with ``A_MEN`` low
and 0.54 pJ for a clock edge with only ``A_WEN`` high.

- The Doppler memory is enabled for 53% of all cycles, in runs of 3,877 cycles on average, with its address all but
  still. In the Doppler unit, ``read_request`` is set again at the end of the last entry of a fit and cleared only by
  a grant in the state ``READ``, so it stays asserted through the term, division and done states and through
  ``IDLE`` (where ``fit_clk`` is stopped) until the next fit. The memory reads the same word on every one of those
  cycles.
- The slot-state memory's address moves 5.3 times a bit per enabled cycle, and its ``A_WEN`` changes every other
  cycle. The lane computes ``request_address`` and ``request_write`` from ``tick_q`` on every tick, whether or not
  the slot has work, and ``request_enable`` alone decides. These pins toggle without an access, but at the view's
  energies they cost a few uW.
- The transform memories hold ``A_WEN`` high for 67% and 62% of cycles against ``A_MEN`` at 31% and 29%, because
  ``mem_write`` keeps its last value while the memory is idle. That is worth 25 to 30 uW each.

Largest causes
--------------

A cell counts once, towards the first of these that claims it, and the leaf buffers count with the registers when
they drive only those registers. From the report's list:

===  ====================================================================================  ========
#    Cause                                                                                 Power mW
===  ====================================================================================  ========
1    clock distribution on no gate: trunk, taps, gate feeds, tree and leaf buffers            3.128
2    balance buffers: 295 buffers that each drive a single clock load                         2.955
3    ``u_cluster``: 335 rarely changing registers on no gate and 43 leaf buffers              1.940
4    ``u_fft.u_pipe_gate``: enable high in 59.5% of cycles, 354 registers                     1.908
5    ``u_stream_in``: 321 rarely changing registers on no gate and 41 leaf buffers            1.839
6    Doppler memory enabled in 53.0% of cycles by a read request left set                     1.200
7    transform memories 0 and 1, enabled in 31.4% and 29.0% of cycles                         2.222
8    ``u_hitmap``, ``u_report``, ``u_time`` and ``g_lane[0]``: rarely changing registers      2.607
     on no gate and their leaf buffers
9    smaller causes of the same kinds                                                         1.378
10   everything else                                                                          3.401
===  ====================================================================================  ========

"Rarely changing" is at most once in 100 cycles. The transform memories' enables follow the work of the transform
and are listed for scale. The causes that are not the function's own work are the padding ahead of the gates that
hardly open (2.31 mW), the rarely changing registers on no gate (6.09 mW without their leaf buffers), the threshold
queue and other idle registers behind the pipeline gate, and the held read of the Doppler memory (1.20 mW as
sign-off counts it). The first two alone come to more than the 4.6 mW that must go.

The readings checked
--------------------

The first reading of the power table gave figures that these tables confirm or correct:

- A register on every edge costs 3.8 to 5.1 uW, and one behind a mostly closed gate under 0.1 uW: confirmed
  (0.02 uW on average behind the 90 gates that open in under 1% of cycles).
- ``u_stream_in`` 332 registers for 1.58 mW, ``u_hitmap`` 135 for 0.62 mW, ``u_time`` 97 for 0.47 mW: confirmed,
  all on no gate.
- ``u_cluster`` 690 registers for 1.64 mW: only its 347 registers on no gate cost anything (1.635 mW at 5.05 uW
  median). The other 343 take 0.001 mW.
- ``u_report`` 207 registers for 0.57 mW: 119 on no gate take 0.567 mW, 88 behind gates nothing.
- ``u_fft`` 596 registers for 2.28 mW: 178 on no gate take 0.840 mW, 354 behind the pipeline gate 1.269 mW and 64
  behind the capture gate 0.170 mW.
- 245 ``clock_balance_gate*`` buffers for 2.46 mW and 35 ``clock_balance_tap*`` for 0.37 mW: confirmed, all
  ``sg13g2_buf_8``. Together they are 2.83 mW, less than the 3.18 mW of the gates and leaf buffers.
- The Doppler memory enabled 53% of the time with a rarely changing enable, for 1.2 mW: confirmed, and the cause is
  the read request above.

Not read or not checked
-----------------------

- The power is the sign-off command's typical corner with its workload activity. Other corners, and glitches, which
  sign-off leaves out of the workload power, were not looked at.
- The power table gives one figure per instance, so a register's clock pin power is not split from its data power,
  and an SRAM's power is not split by pin.
- The activity is an average over the workload, so what happens in the same cycle is not known. A pin that changes
  more often per bit than its memory is enabled must move while the memory is idle, and that is all that can be
  said of it.
- The sign-off power takes an SRAM's ``A_MEN``, ``A_WEN`` and ``A_REN`` as independent, while each wrapper drives
  ``A_REN`` as ``A_MEN`` and not ``A_WEN``. At the view's energies the Doppler memory's reads would then take about
  2.2 mW instead of 1.2 mW, and the transform memories about 1.5 and 1.4 mW instead of 1.19 and 1.03 mW. Release 1.1
  will be judged by the same model, so the comparison holds, but these three memories are undercounted by about
  1.7 mW.
- The roles rest on a rule of 50 um for a single-load buffer. A release 1.1 tree with other spacing may need the
  rule looked at before its balance figure is compared.
- ``make power-breakdown`` has not yet run on a release 1.1 sign-off output.
