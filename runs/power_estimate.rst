Power estimate at the clock tree
================================

Sign-off measures power only on the final layout, with an activity from a gate-level simulation of the final
netlist, which is too late to choose between RTL clock gates or clock trees. The project's own estimate prices a
stage's layout, the clock tree stage (``8_cts``) by default, with the activity of the RTL bench. We calibrated it on
the layout of ``release_1_0``, whose sign-off power group gave 22.58 mW for the ``workload`` run.

Method
------

``make workload-activity`` runs the locked bench on its ``workload`` case as sign-off does (seed 1, ``core_clk`` at
8.51 ns, run from the repository root), compiled by the simulator's Verilator front end, and writes one SAIF of
``syenite_brx_tb.dut`` for the whole run of 2,146.784 us. ``scripts/power_estimate.tcl`` then reads the stage, the
kit's typical Liberty (1.20 V, 25 C) and the functional constraints, and annotates from the SAIF:

- the Q output of every register, under its RTL name (the netlist name up to its ``$``),
- ``GATE`` and ``GCLK`` of every clock gate, and every connected SRAM pin, under their RTL instance names,
- every input port but the clocks, which keep the constraints' periods. A workload clock more than 1% off its
  constrained period fails the run.

The 103 registers that the reset sets lie in flops that can only clear, so they hold the complement of the RTL bit
(duty 0.998 in the netlist for ``u_hitmap.sweep_busy_q``, 0.002 in the RTL), and their duty is inverted. The timing
engine propagates the rest. Every output it propagates is then held to 2 min(duty, 1 - duty) changes per cycle of
``core_clk``, the most that a net can make in a run without delays, and the engine propagates again from there.
More than 1% of the registers without an RTL bit fails the run.

On release 1.0 every register, clock gate, SRAM pin and input port maps. The annotated activities equal the
gate-level ones of sign-off, apart from one transition at time zero that the RTL run counts on each signal (about
470 per second).

Calibration
-----------

The run ``power_estimate`` is ``make power-estimate BUILD=build/syenite_brx THREADS=4`` with ``STAGE=8_cts`` and
``STAGE=13_finish``, in a copy of the build folder of ``release_1_0``, at commit 3832a96. The final layout is read
with ``final.typ.spef``. The clock tree stage's report begins:

::

    PARTS
    part                 mW   share
    Clock tree        9.076   34.8%
    Registers         9.524   36.6%
    Logic             3.902   15.0%
    SRAMs             3.542   13.6%
    Total            26.045

and ends:

::

    103 registers set at reset hold their bit inverted
    5420 propagated outputs held to the zero-delay ceiling
    208 SRAM outputs keep no activity, because this timing engine gives a memory's outputs none
    annotated 6943 of 122710 cell pins (5.7%), and the timing engine propagated the rest

    PASS power estimate: 26.045 mW = 9.076 clock tree + 9.524 registers + 3.902 logic + 3.542 SRAMs

Against sign-off's figures of ``release_1_0``:

=========================  =========  =========  =========  =========  =========  =========
Part (mW)                  Sign-off   Final      Final,     Clock      Final in   Final,
                           release    layout     no         tree       the        sign-off
                           1.0                   ceiling    stage      router     inputs
=========================  =========  =========  =========  =========  =========  =========
Clock tree                 8.655      8.859      8.859      9.076      8.726      8.655
Registers                  8.960      9.517      10.316     9.524      5.573      9.515
Logic                      1.417      3.878      5.133      3.902      3.394      3.676
SRAMs                      3.546      3.542      3.542      3.542      3.546      3.542
Total                      22.578     25.796     27.850     26.045     21.240     25.388
=========================  =========  =========  =========  =========  =========  =========

"No ceiling" is the same estimate before the zero-delay ceiling (commit 06f2c03). "In the router" runs the script
in the place-and-route tool on ``13_finish.odb``. "Sign-off inputs" replaces the kit's Liberty and ``final.typ.spef``
with the cell library revision and the extraction that sign-off reads, for this comparison only.

By unit on the final layout, with sign-off's own grouping:

================  ========  ========  ========
Unit (mW)         Sign-off  Final     Clock
                                      tree
================  ========  ========  ========
(clock tree)      8.473     8.677     8.895
``u_fft``         5.166     6.682     6.697
``u_cluster``     1.677     1.680     1.678
``u_stream_in``   1.583     1.592     1.591
``g_set[0]``      1.323     1.351     1.358
``g_lane[0]``     1.194     1.941     1.956
``u_hitmap``      0.616     0.630     0.633
``u_report``      0.571     0.571     0.571
``u_canceller``   0.533     0.910     0.916
``u_time``        0.471     0.472     0.472
``u_out_fifo``    0.381     0.375     0.375
(top level)       0.337     0.664     0.653
``u_doppler``     0.229     0.227     0.227
================  ========  ========  ========

The clock tree stage reads 0.217 mW more clock tree than the final layout, where repair and the hold buffers have
changed the tree. Its other parts are within 0.03 mW of the final layout's.

Differences
-----------

- Clock tree, +2.4%. With sign-off's cell library revision and extraction the estimate gives 8.655 mW, the sign-off
  figure to the microwatt. Sign-off reads the platform copy of the cell Liberty, revision 0.1.3, and the kit holds
  0.1.4, whose pin capacitances differ. The revision accounts for 0.131 mW and the flow's extraction, against
  sign-off's own, for 0.073 mW.
- SRAMs, -0.1%. OpenROAD gives an SRAM's data outputs no activity with the kit's views and drops their annotation,
  so the read nets are quiet (0.003 mW of switching in sign-off).
- Registers, +6.2%, and logic, 2.7 times. Both come from the propagated nets of the datapaths. The control units
  agree within 2%, and the excess lies in ``u_fft``, ``g_lane[0]``, ``u_canceller`` and the repair buffers of the
  top level. The timing engine adds up the densities of a gate's inputs as if they never switched together. In an
  adder or a multiplier the inputs of most gates do switch in the same cycle, and a zero-delay run sees such a net
  change at most once. The ceiling takes the worst of it off (5,496 nets at the final layout), but a net below it
  is still counted high. The registers that capture these results pay for it at their D pins: the 32 bits of
  ``u_fft.pipe_sum`` take 208.9 uW in the estimate and 150.3 uW in sign-off, and the multiplier registers of the
  lane and the canceller three to four times their sign-off figure. Logic figures are therefore good for
  comparing one RTL with another, not as absolute values.

The estimate runs in OpenROAD on a DEF of the stage, because the place-and-route tool's own power engine prices a
flop's clock pin at about half of OpenROAD's, the engine of sign-off's power group. A lone ``sg13g2_sdfrbpq_1``
holding its value at 117.5 MHz takes 2.55 uW there and 5.13 uW in OpenROAD, which leaves the registers at 5.57 mW
in the "in the router" column.

Gated clocks
------------

Both timing engines propagate a clock gate as ``CLK & GATE``. It gives ``GCLK`` the clock's density times the enable's
duty, plus half the enable's own density, and ignores the latch. For an enable high in 2% of the cycles, in
single cycles, that is 7.05e6 transitions per second against the 4.70e6 of the real gated clock, 50% high. The
estimate therefore annotates ``GCLK`` from the RTL's gated clock as well as ``GATE``, and the engine carries
``GCLK`` down the gated tree to the registers' clock pins. For ``g_lane[0].u_lane.u_product_icg`` the RTL and
sign-off both give ``GATE`` 1.379e6 per second at duty 0.0352 and ``GCLK`` 8.273e6 per second at duty 0.0176, and
the lane's mixer registers behind it see 8.273e6 at their ``CLK``. Without the ``GCLK`` annotation the final layout
reads 0.049 mW more clock tree and 0.040 mW more registers. The effect is small here because the gated branches
(98 gates and 1,519 buffers) take 1.25 mW of the tree's 8.66 mW, and 6.98 mW of the 8.96 mW of registers sit in the
1,515 registers on ungated clocks.

SRAM enables
------------

Each SRAM's access energy hangs on its clock pin, under ``when`` states of ``A_MEN``, ``A_WEN`` and ``A_REN`` (42.3 pJ
a write and 36.0 pJ a read for the 512x32 macros, at most 1.2 pJ with the memory disabled). The engine weighs each
state by the product of those pins' duties, so the access power follows the enable, and it falls to the leakage and
the inputs' own energy at an enable duty of 0 (``g_set[0].u_bits_mem``, 0.16 uW). Estimate and sign-off agree within
0.003 mW on each macro, since both take the same duties and the same rule.

The product treats the three pins as independent, though the wrappers drive ``A_REN`` as ``A_MEN & ~A_WEN``. A read,
with ``A_MEN`` and ``A_REN`` both high, is then counted with the probability of the two duties multiplied. The Doppler
memory is read in 53% of the cycles, and both figures give it 1.20 mW, where the Liberty's read energy over those
cycles comes to 2.24 mW. Over the four single-port macros in use, the clock pins' access energy comes to 3.49 mW as
the engine weighs it and to 5.41 mW for the reads and writes that the RTL makes. Sign-off shares this, so it does not
move the estimate's calibration. For a memory that is only read, such as the Doppler memory, both scale the access
power with the square of the enable's duty, so a cut in that duty shows about twice as large, relatively, as the
memory itself would take it.

Fault runs and run time
-----------------------

``make power-estimate-fault`` first runs the compiled bench on a case that does not exist, whose run the workload's
verdict must refuse, and then feeds the estimate two bad copies of the SAIF. Each fails for its own fault alone:

::

    caught: BENCH FAIL: cannot open tests/cases/no_such_case/control.hex
    caught: FAIL 128 of 5728 registers (2.2%) have no bit in the workload activity, over the limit of 1%
    caught: FAIL clock port core_clk ran at 17.020 ns in the workload, and the constraints give 8.510 ns

From an empty build folder, ``make power-estimate`` takes 95 s with 4 threads (35 s of the bench, the stage's DEF
and about 60 s of OpenROAD), ``make power-estimate-fault`` 48 s and the final layout's estimate 108 s. The bench is
run again only when the RTL, the bench, the case or the simulation's commands change.

Not checked
-----------

- The estimate was calibrated on one layout and one workload. Another RTL with more arithmetic, or a workload with
  more signal, moves the logic part furthest.
- The activity is zero-delay, as sign-off's is, so glitch power is left out of both.
- A clock gate that synthesis infers has no RTL instance. It is listed as unmapped, and its ``GCLK`` is left to the
  engine's ``CLK & GATE``, which reads high. Only the gates that ``brx_icg`` instantiates were checked.
- The estimate was not run on the global or detailed route stages, for which ``STAGE`` gives the placement's wire
  estimate.
