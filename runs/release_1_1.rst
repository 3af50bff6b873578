Release 1.1 sign-off run
========================

The run ``release_1_1`` is ``make signoff BUILD=build/syenite_brx THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of commit 71365d3. It builds the layout and the hand-off views from nothing, runs the whole sign-off, and
then the project's own checks, as ``release_1_0`` did. It renewed ``runs/signoff.csv``.

Release 1.1 is a power release: the same function, ports, pin plan, outline and clocks as release 1.0, with the
testbench and its cases unchanged, and the workload power cut from 22.58 mW to 7.37 mW against a goal of at most
18.0 mW. The changes, each judged first at the clock tree stage and then in a full layout:

- RTL clock gates (104 in place of 98, every one on ``core_clk``) where the run record *Where the power goes in
  release 1.0* found registers that hold their value in most cycles but took every edge, or gates open nearly always
  (the plan's Clock gates; run record *Clock gating of the input, report and Doppler units*). The Doppler memory no
  longer reads in every cycle after a fit's last entry, and the transform and slot-state memories get an enable,
  address and data only for an access.
- The clock tree stage balances a gated group after its gate instead of ahead of it, moves the gates to their
  registers, and clusters leaves within 150 um from smaller buffers (run record *Clock tree trials for release 1.1*).
- Each register that a memory's read bit drives is fixed in the pin band in front of its pin, and each memory's clock
  is set against its own capture registers (the plan's Macros).
- The sign-off configuration has a goal of at most 18.0 mW of workload power.

A first run of the release (``release_1_1_first``, on commit 4f3e121) ended SIGNOFF FAIL: the DRC deck found twelve
NWell notches (rule NW.b) in the hit map's capture row, where capture registers stood one site apart under a piece of
the band's partial blockage, in which the fill stage puts no filler. The layout check also read the band laid in
pieces as 5.2 um deep and stopped at the new delay cells in the clock tree, and the clock gate count stopped at them
too. Commit 71365d3 leaves gaps under 10 um between capture registers open for the fill and reads delay cells as
clock buffers in both checks. The first run's layout, whose capture rows differed, gave 7.24 mW, setup +1.046 ns, hold
+0.080 ns and 0.229 ns of register skew at the slow corner; the rest of its sign-off passed as below. This run is the
release.

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 238 s
    PASS  power        4 of 4 items passed, 494 s
    PASS  ir           2 of 2 items passed, 757 s
    OPEN  mutants      1 of 2 items passed, 1158 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2289 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=7.3703 ... setup_slack_ns=1.0901 hold_slack_ns=0.097495 ...
    SIGNOFF OPEN syenite_brx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

The mutant draw over all modules catches 25 of 30 against the 26 required, as in release 1.0, and is the one open item
(``signoff/pending``). The draw changed with the RTL: survivor 21 of release 1.0 left it and survivor 0 came in, which
holds the allocator's pass gate open between passes. That changes power and no output, so no test at the ports can
catch it (run record Mutant check, Release 1.1). The block is therefore not signed off. Every project check that
``make signoff`` runs after the sign-off command passed: the scan flush and four-state reset on the final netlist, the
layout check, the clock skew at three corners, the views read-back, the current density, the known risks, the
integration figures and the chip grid trial.

Before and after
----------------

============================================  ==================  ==================
Figure                                        ``release_1_0``     ``release_1_1``
============================================  ==================  ==================
Checks passed                                 28                  28
Power, workload, typical (mW)                 22.58               7.37
Clock gates                                   98                  104
Gated registers                               4,213 of 5,728      5,573 of 5,729
                                              (73.6%)             (97.3%)
Clock tree cells                              2,326               1,568
Mutants, all draw (of 30)                     25                  25
Mutants, control draw (of 20)                 18                  18
Bench, twelve runs in the bench group (s)     48.7                39.7
Coverage, lines and branches (%)              99.5 and 99.1       99.6 and 99.0
Setup slack, slow (ns)                        +1.017              +1.090
Hold slack, fast (ns)                         +0.089              +0.097
Clock skew and mean insertion, slow (ns)      0.220 and 2.111     0.161 and 2.069
IR drop, worst net (mV)                       0.985               0.681
Synthesized cells                             27,512              27,072
Placed cells, no fill                         34,758              33,530
Cell area (um2)                               656,298             636,615
Wire length (mm)                              1,827.5             1,792.3
DRC, LVS, routing, antennas                   clean               clean
============================================  ==================  ==================

The goal of at most 18.0 mW passes in the sign-off goals check. The run's equivalence proves every register, output
and macro input of the final netlist equal to synthesis; against the RTL, 127 of 18,230 compare points rest on 64
random runs of 20,000 cycles, which found no difference (release 1.0: 131 of 18,227).

Power
-----

The power by part and by unit is ``make power-breakdown`` on each run's sign-off output (run record *Where the power
goes in release 1.0* for the method).

============  ==================  ==================  ========
Part          release_1_0 (mW)    release_1_1 (mW)    Change
============  ==================  ==================  ========
Clock tree    8.655               2.932               -5.723
Registers     8.960               2.297               -6.663
Logic         1.417               1.258               -0.159
SRAMs         3.546               0.884               -2.662
Total         22.578              7.370               -15.208
============  ==================  ==================  ========

====================  ==================  ==================
Unit                  release_1_0 (mW)    release_1_1 (mW)
====================  ==================  ==================
``u_fft``             6.459               3.512
``u_cluster``         3.078               0.138
(shared)              2.401               1.046
``g_lane[0]``         2.297               0.721
``u_stream_in``       1.975               0.168
``g_set[0]``          1.403               0.093
``u_out_fifo``        1.123               0.552
``u_hitmap``          0.797               0.028
``u_canceller``       0.775               0.443
``u_report``          0.741               0.144
``u_time``            0.588               0.025
``u_doppler``         0.452               0.130
(top)                 0.337               0.340
``u_config``          0.137               0.013
``u_core_rst_sync``   0.010               0.010
``u_link_rst_sync``   0.004               0.004
====================  ==================  ==================

The transform is now the largest part: its engine, product and rounding gates are open for most of a transform, which
takes 10,295 of every 16,384 cycles, and its two memories take 0.85 mW. (shared) is the clock trunk, taps and
gate feeds, which serve several units.

Clock tree by role, from the clock network table of each final database:

==========  =========  =======  =========  =======  ============================================================
Role        1.0 cells  1.0 mW   1.1 cells  1.1 mW   1.1 masters
==========  =========  =======  =========  =======  ============================================================
trunk       5          0.192    5          0.188    buf_16 x5
tap         12         0.344    12         0.353    buf_16 x8 buf_8 x4
balance     295        2.955    209        0.583    buf_1 x4 buf_2 x76 buf_4 x6 buf_8 x52 dlygate4sd1_1 x71
gate_feed   32         0.306    36         0.280    buf_2 x16 buf_4 x20
gate        98         0.182    104        0.196    slgcp_1 x104
gated_tree  349        0.406    280        0.258    buf_2 x7 buf_4 x19 buf_8 x250 dlygate4sd1_1 x4
tree        79         1.271    21         0.174    buf_2 x3 buf_4 x7 buf_8 x11
leaf        1456       2.999    901        0.900    buf_2 x3 buf_4 x68 buf_8 x830
==========  =========  =======  =========  =======  ============================================================

The balance role holds the buffers ahead of the taps and the cells after the gates; of its 0.583 mW,
0.481 mW are the buffers ahead of the taps, which switch on every edge. The 150 cells after the gates (75
``sg13g2_dlygate4sd1_1``, 71 ``sg13g2_buf_2`` and 4 ``sg13g2_buf_1``) draw 0.019 mW, because they switch only while
their gates are open; the 245 buffers ahead of the gates in release 1.0 drew 2.46 mW.

Clock insertion delay and skew
------------------------------

Arrival at the register clock pins of ``core_clk``, from the clock skew check on each corner's extracted wires (ns).
Off mean is the largest distance of a register from the mean.

=======  =============  ========  ============  =============  ========  ============
Corner   1.0 insertion  1.0 skew  1.0 off mean  1.1 insertion  1.1 skew  1.1 off mean
=======  =============  ========  ============  =============  ========  ============
slow     2.111          0.220     0.113         2.069          0.161     0.090
typ      1.315          0.138     0.073         1.285          0.103     0.056
fast     0.873          0.097     0.055         0.846          0.083     0.042
=======  =============  ========  ============  =============  ========  ============

Skew and insertion stay inside release 1.0's room at every corner, and the sign-off clocks check passed. The link
clock's 70 registers arrive at 0.38 ns at the slow corner, against 0.52 ns in release 1.0.

Timing
------

Worst slack of each mode and corner over every path group, from the sign-off slack check (ns):

=====  ========  =========  =========  ========  ========
Mode   Corner    1.0 setup  1.1 setup  1.0 hold  1.1 hold
=====  ========  =========  =========  ========  ========
func   slow      +1.017     +1.090     +0.288    +0.305
func   typical   +2.744     +3.001     +0.174    +0.172
func   fast      +3.443     +3.659     +0.089    +0.097
shift  slow      +13.995    +15.982    +0.288    +0.305
shift  typical   +17.677    +18.994    +0.174    +0.172
shift  fast      +19.789    +20.682    +0.089    +0.098
=====  ========  =========  =========  ========  ========

The worst setup path at the slow corner in ``func`` is the read of transform memory 1 into ``u_fft.capture1[27]``, at
+1.090 ns. At the typical and fast corners it is ``s_axis_tvalid`` into the input stream's beat gate (+3.624 and
+4.060 ns), and in ``shift`` ``core_rst_n`` into the canceller's state gate. A gate's enable is checked at the gate,
which sits earlier in the tree than its registers. The worst hold path at the fast corner is ``u_config.bit_rate[21]``
into the lane's ``rate_q[21]`` scan input, at +0.097 ns.

Mutants
-------

================================  ===============  ===============
Draw                              ``release_1_0``  ``release_1_1``
================================  ===============  ===============
All modules (of 30, 26 needed)    25               25
Control (of 20, 14 needed)        18               18
================================  ===============  ===============

Survivors of the all draw: 0, 9, 10, 11 and 18; of the control draw: 97 and 110, which is release 1.0's 106 under a
new number (run record Mutant check, Release 1.1).

Not checked
-----------

- The kit's antenna deck in its stricter form was not run.
- The SRAMs have no fast view at -40 C, so the fast corner uses their -55 C view.
- The IR drop holds every chip crossing at the supply; the drop in TopVia2, the chip's TopMetal2 and its pads is the
  chip's.
- The sign-off power group takes each SRAM's enable, write and read pins as independent, while the wrappers drive
  read as enable and not write. By the SRAMs' own access energies the memories draw more than the figure above, in
  both releases (run record Power estimate at the clock tree, Weaknesses). The goal is met by a wide margin either way.
- The workload power leaves out glitches, as the sign-off command notes.
- The equivalence with the RTL is not a full proof: 127 of 18,230 compare points rest on random cycles.
- The bench's twelve runs took 39.7 s in the bench group of this run, just under the 40 s over which the sign-off
  command notes that gate simulation and the mutant check become slow; other runs of the same bench today took 45 to
  55 s on a busier machine.
