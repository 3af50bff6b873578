Spare cells in the base layout
==============================

The run ``spares`` is ``make views THREADS=4`` on the flow of commit cf01a67, which adds the spare stage
``6b_spares`` between scan stitching and placement repair, followed by ``make check-layout clock-skew THREADS=4`` and
``signoff run signoff/syenite_brx.toml -D build=build/syenite_brx --only logic,timing,layout -j 4``. The RTL,
testbench and constraints are those of release 1.1, so the run is compared with ``release_1_1``.

The stage puts 44 groups of 16 cells (12 spares and their four ties) on the placed logic, 34 on the grid and 10 at
the control units, as the plan's section Spare cells derives them. A first build with the keep-out areas widened by
8 um failed the layout check, because legalization pushed seven spares of three groups into the slices:

::

    FAIL spares: spare_g13_inv_1_1 lies in the butterfly
    FAIL spares: spare_g39_mux2_1_0 lies in the lane 0 mixer
    FAIL spares: spare_g43_dfrbp_1_0 lies in the lane 0 mixer

At 20 um, which is half a group's width and some room for legalization, no spare lies in a band or a slice, and the
grid gives 44 groups instead of 47.

The flow's constraint check read the spare flops' tied clocks as 44 unclocked register pins and stopped the stage.
It now takes exactly those pins off its report. The clock gate count stopped at the tie cells on the spare clocks,
which it did not know as drivers, and now leaves the spare flops out. With that, the layout check, the clock skew
check and the 20 sign-off groups passed, among them equivalence with synthesis and with the RTL, structure,
crossings, slack at every corner, routing and placement. The ECO stage's router left no violation and no antenna
fault.

==========================================  ==================  ==================
Figure                                      ``release_1_1``     ``spares``
==========================================  ==================  ==================
Setup slack, slow (ns, sign-off)            +1.090              +1.166
Hold slack, fast (ns, sign-off)             +0.097              +0.103
Clock skew and mean insertion, slow (ns)    0.161 and 2.069     0.203 and 2.026
Clock skew and mean insertion, typ (ns)     0.103 and 1.285     0.119 and 1.259
Clock skew and mean insertion, fast (ns)    0.083 and 0.846     0.076 and 0.828
Power, workload, typical (mW)               7.37                7.30
Placed cells, no fill                       33,530              34,143 (704 spares)
Cell area (um2)                             636,615             642,980
Wire length (mm)                            1,792.3             1,799.8
Router violations, antenna faults           none                none
==========================================  ==================  ==================

The spares take 7,983 um2, 1.38% of the standard-cell area placed before them and 1.24% of the final standard-cell
area. Without the spares the layout has 33,439 placed cells, 91 fewer than ``release_1_1``.

The slow corner's register skew grew by 0.042 ns and stays inside release 1.0's 0.220 ns. No spare flop is a clock
sink, so the tree has the same 5,659 ``core_clk`` registers as in ``release_1_1``. Whether the growth comes from the
spares' displacement at legalization or from the thread count (4 here, 8 in ``release_1_1``) was not measured. The
flow's own timing after the finish stage reads +0.883 ns of setup, on ``u_fft.g_mem[0].mem_write_data[15]``, whose
path runs through the butterfly's rounding logic west of every spare group.

Not run here: the DRC deck (started as ``--only drc`` into ``build/so-drc``), LVS, gate simulation, the mutants and
the project's checks after sign-off other than the layout and clock skew checks.
