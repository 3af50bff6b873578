Release 1.2 sign-off run
========================

The run ``release_1_2`` is ``make signoff BUILD=build/syenite_brx THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of commit 35811df. It builds the layout and the hand-off views from nothing, runs the whole sign-off, and then
the project's own checks. It renewed ``runs/signoff.csv``.

Release 1.2 is release 1.1 with spare cells in its base layout, so that a later logic fix can be made by changing
metal alone. The RTL, the testbench, its cases and the constraints are those of release 1.1. What changed:

- The layout stage ``6b_spares`` puts 44 groups of spare cells over the logic after global placement (the plan's Spare
  cells). Each group holds two each of ``inv_1``, ``nand2_1``, ``nor2_1`` and ``a21oi_1``, one each of ``xor2_1``,
  ``mux2_1``, ``dfrbp_1`` and ``buf_2``, and four ``tielo`` cells that tie every spare input. The 704 spare cells
  take 7,983 um2, 1.38% of the standard-cell area at that stage (run record Spare cells in the base layout).
- The sign-off power group adds the SRAMs' access energy that its engine leaves out, 2.27 mW in the workload, through
  ``power.macro_mw`` (run record SRAM access power). Release 1.1 reads 9.64 mW on that basis, against the 7.37 mW
  that its own run signed.
- The interface specification states the bounds for a report committed just before a core reset as the reset commit
  sweep measures them (run record Report committed before a core reset). The design did not change for it.

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 129 s
    PASS  power        4 of 4 items passed, 519 s
    OPEN  mutants      1 of 2 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 2410 s
    figures: ... power_mw=9.5745 ... setup_slack_ns=1.1658 hold_slack_ns=0.10284 ...
    SIGNOFF OPEN syenite_brx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

The same 28 checks pass as in release 1.1, and the one open item is again the mutant draw over all modules, 25 of 30
against the 26 required, with the same survivors (0, 9, 10, 11 and 18; control draw 18 of 20 with 97 and 110), since
the RTL did not change. Every project check that ``make signoff`` runs after the sign-off command passed, the layout
check among them with the spare count by group and kind.

Before and after
----------------

Figures of ``release_1_1`` come from its own run, except the workload power on the basis of release 1.2, which is
that run's 7.37 mW plus the access power of the run record SRAM access power.

============================================  ==================  ==================
Figure                                        ``release_1_1``     ``release_1_2``
============================================  ==================  ==================
Checks passed                                 28                  28
Power, workload, typical (mW)                 9.64                9.57
Power without the SRAM access part (mW)       7.37                7.30
Leakage, slow corner (mW)                     0.0442              0.0443
Setup slack, slow (ns)                        +1.090              +1.166
Hold slack, fast (ns)                         +0.097              +0.103
Clock skew and mean insertion, slow (ns)      0.161 and 2.069     0.203 and 2.026
IR drop, worst net (mV)                       0.681               0.521
Placed cells, no fill                         33,530              34,143
Cell area (um2)                               636,615             642,982
Utilization (%)                               62.7                63.0
Wire length (mm)                              1,792.3             1,799.8
Mutants, all and control draws                25 and 18           25 and 18
Bench, twelve runs (s)                        39.7                42.3
DRC, LVS, routing, antennas                   clean               clean
============================================  ==================  ==================

Leakage is ``make integration``'s figure at the slow corner. The placed cells hold the 704 spares, so the design's
own cells fell from 33,530 to 33,439. The bench time varies with the load on the machine.

Worst slack of each mode and corner, from the sign-off slack check (ns):

=====  ========  =========  =========  ========  ========
Mode   Corner    1.1 setup  1.2 setup  1.1 hold  1.2 hold
=====  ========  =========  =========  ========  ========
func   slow      +1.090     +1.166     +0.305    +0.252
func   typical   +3.001     +2.795     +0.172    +0.150
func   fast      +3.659     +3.532     +0.097    +0.103
shift  slow      +15.982    +14.614    +0.305    +0.252
shift  typical   +18.994    +18.203    +0.172    +0.150
shift  fast      +20.682    +20.194    +0.098    +0.103
=====  ========  =========  =========  ========  ========

Arrival at the register clock pins of ``core_clk`` (5,659 registers), from the clock skew check on each corner's
extracted wires (ns):

=======  =============  ========  =============  ========
Corner   1.1 insertion  1.1 skew  1.2 insertion  1.2 skew
=======  =============  ========  =============  ========
slow     2.069          0.161     2.026          0.203
typ      1.285          0.103     1.259          0.119
fast     0.846          0.083     0.828          0.076
=======  =============  ========  =============  ========

The spare flops are not among the registers: their clock pins are tied, so the tree does not reach them. Skew at the
slow corner rose by 42 ps, to within release 1.0's 0.220 ns; the placement moved with the spares, and the cause was not
traced further.

The base of the metal-only changes
----------------------------------

The final DEF of this run, with its floorplan DEF and slice report, is kept in ``eco/base`` with the SHA-256 of each,
and is the base of every metal-only change on release 1.2 (run record Metal-only change flow). Its SHA-256 is
2389f740fc32922a4b9d541b360e4c79db632ebb0cb1c44bfbba7cf9129fd16a. Builds of the same layout stages on 4 threads
(run spares) and on 8 threads gave this DEF exactly.

Not checked
-----------

- The spare cells are not exercised by any simulation: their outputs are open, and the equivalence and structure
  checks passed with them in the netlist.
- The cause of the rise in slow-corner skew was not found.
