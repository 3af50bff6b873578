Release 1.3 and Syenite-BRX-16 first sign-off
=============================================

The run ``release_1_3`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 06b4866, the joint RTL
freeze. It builds both products from the same sources, the 8-slot block at 8 threads and Syenite-BRX-16 at 7 threads
side by side, then runs the whole sign-off of each in turn with its own configuration and the project's own checks,
and last the base check of the 8-slot block. It took 104 minutes, and the make target ended with an error, because the
derivative's sign-off failed and the base record did not exist yet. Release 1.3 is compared with release 1.2.1 as the
run ``releases_rebuilt`` signed it (commit be4a274), and Syenite-BRX-16 with its first whole pass (run record First
placement of Syenite-BRX-16, commit 05142ab).

Release 1.3
-----------

::

    FAIL  parasitics   0 of 3 items passed, 175 s
            fail slow_1p08V_125C: 1 of 34421 loaded nets have no or partial parasitics (unrouted or open?): spare_g02_tielo_1_out
    OPEN  mutants      1 of 2 items passed, 1271 s
    SIGNOFF FAIL syenite_brx (not signed off): 27 passed; failed: parasitics; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, and so did every project check that follows the sign-off command: the scan flush and the
four-state runs of the final netlist, the layout check (432 sliced registers on their rows, 44 spare groups), the
clock skew check, the views read back, the current density, the known risks, the integration figures, the chip grid
trial and the bad inputs of the metal-only change checks.

==================================  ===================  ===================
Figure                              Release 1.2.1        Release 1.3
==================================  ===================  ===================
Synthesized cells                   27,072               27,059
Placed cells                        34,143               34,716
Cell area (um2)                     642,982              652,850
Setup slack, func, slow (ns)        +1.166               +1.083
Hold slack, fast (ns)               +0.103               +0.095
Clock skew, mean insertion (ns)     0.203, 2.026         0.206, 2.283
Timed endpoints                     27,866               28,140
Wire length (mm)                    1,799.8              1,824.5
Workload power (mW)                 9.57                 9.79
IR drop                             0.043%               0.039%
Mutants, all and control            25 of 30, 18 of 20   25 of 30, 18 of 20
==================================  ===================  ===================

The clock figures are the project's skew check at the slow corner. The RTL adds the Doppler unit's head registers (68
flops and a clock gate at one lane), and the spare groups stand in 34 grid tiles of this placement and at 10 unit
centres, where release 1.2.1 kept release 1.2's fixed tiles. The mutant draw has the survivors of release 1.2 (0, 9,
10, 11 and 18).

The sign-off extraction splits the spare tie net ``spare_g02_tielo_1_out`` into the tie's output and the other six
pins. Its resistor network has no resistor between the node at the via from Metal3 down to the Metal2 trunk and the
trunk itself. The same final DEF, read and extracted with the same rules file in a session of the place-and-route
tool, joins all seven pins, and so does the flow's own final SPEF. The sign-off LVS passes, so the wiring is
connected, and the fault lies in the reader that the sign-off extraction uses. Ordering the net's wires in the layout
tool before the DEF is written gave the same file. The row ``syenite_brx:parasitics:*`` in ``signoff/pending`` starts
with 'tool:', and ``make spef-connected``, which checks that every net of the flow's SPEF at each corner joins all of
its pins, stands in and is part of ``make signoff`` from commit ae1ff61 on. It passes on the final SPEF of this run at
every corner and fails on the sign-off extraction's SPEF of the same net.

The clock insertion delay rose by a quarter of a nanosecond. The project's skew check gives 2.283 ns mean and 0.206 ns
skew at the slow corner, against 2.026 ns and 0.203 ns in release 1.2.1, and the tree stage balanced the gates to
targets of 2.54 to 2.78 ns on the new placement. Timing and the port budgets still pass, and the cause was not found.

The base record ``eco/base/release_1_3.sha256`` was written from this run's 8-slot build. A second build of the 8-slot
block from the sources at 8 threads in another folder gave the same four files, and the copy with a cell moved failed
on the final DEF alone. The run's own ``base-check`` could not pass, because the record did not exist yet.

Syenite-BRX-16
--------------

::

    FAIL  crossings    5 of 6 items passed, 134 s
            fail unlisted/func: 15 crossings with no [[crossing]] entry: link_rst_n (asynchronous) to u_brx.u_out_fifo.write_ptr_q[5] (core_clk).
    PASS  mutants      2 of 2 items passed, 1420 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 19.256 (at most 18) [open: ...]
    SIGNOFF FAIL syenite_brx16 (not signed off): 27 passed; failed: crossings; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, DRC and LVS among them, and so did every project check after the sign-off command: the
scan flush (8 chains, 1,318 shifts) and the four-state runs of the final netlist, the layout check (656 sliced
registers on their rows, 48 spare groups of 16 cells), the clock skew check, the views read back, the current
density, the known risks, the integration figures, the chip grid trial and the bad inputs of the metal-only change
checks. The bench took 36.9 s for its twelve runs, and the mutant draw caught 27 of 30 and 14 of 20.

=================================  ==============================  ===================
Figure                             First whole pass (05142ab)      Release 1.0
=================================  ==============================  ===================
Core (um)                          2,846.88 x 710.64 (computed)    2,854.56 x 710.64 (frozen)
Synthesized cells                  35,377                          35,317
Placed cells                       44,815                          45,622
Cell area (um2)                    842,578                         853,991
Setup slack, func, slow (ns)       +1.075                          +0.945
Hold slack, fast (ns)              +0.087                          +0.099
Skew, latency, sign-off (ns)       0.271, 2.50                     0.237, 2.52
Wire length (mm)                   2,540.9                         2,515.2
Workload power (mW)                not run                         19.26
IR drop                            not run                         0.036%
Transform cycles                   not run                         10,334
Coverage, lines and branches       not run                         99.6%, 99.1%
Mutants, all and control           not run                         27 of 30, 14 of 20
=================================  ==============================  ===================

The outline is 0.3% wider than the first pass's, since the Doppler unit's head registers came after it, and the
spare stage found 36 grid tiles and 12 unit groups on this placement (768 spare cells, 1.13% of the standard-cell
area).

The crossings check found link_rst_n reaching the core side's write pointer, commit count and the first stage of the
link-up synchronizer directly. At two lanes synthesis built the bypass of ``u_out_fifo.u_link_rst_core`` (``scan_mode
? link_rst_n : stage2_q``), merged with the pointers' reset, as a hazard-free form that keeps the consensus term
``link_rst_n AND stage2_q``. The case analysis of mode func sets ``scan_mode`` to 0, which cuts the bypass term but
not the consensus term, so the structure keeps a path from the port. In mode func the output follows ``stage2_q``
whatever ``link_rst_n`` does, so the design is unchanged in function, and at one lane synthesis built the same logic
without the term. Listing the registers as a reset crossing was tried and refused, since they are no synchronizer. The
fix is to build the bypass so that the case analysis cuts it, which changes the netlists of both levels and so waits
for their next layout. A trial on a copy of commit 1a0c7f8, with the bypass written as an instance of
``sg13g2_mux2_1`` that synthesis must keep, laid out the derivative again (``make DESIGN=syenite_brx16 views``) and
ran ``signoff run --only crossings,equiv`` on it: equiv passed, and crossings found no unlisted path, its one failure
being the pending row that no longer fails. The trial did not run the bench, the mutant draw or the 8-slot block, and
it was not taken into the sources. The row ``syenite_brx16:crossings:unlisted/func`` in ``signoff/pending`` holds it.

The region-density script read the Doppler unit at 62.1% of its region at 0.54 of the core height in this layout,
because the head registers grew it to 127,300 um2 after the first placement. The derivative's settings now let the
region reach 0.58 of the height, which gives 56.3% for the Doppler unit and 58.6% for the report unit on this run's
placed DEF. The budgets are only reported, and the placed densities are 41% and 50%.

Power of the derivative
-----------------------

The plan asks for a power figure from the first synthesis carried to the freeze. On the freeze RTL the project's
power estimate at the clock tree stage (``make DESIGN=syenite_brx16 power-estimate``, from the derivative's workload
activity) gave 20.21 mW: 4.79 mW of clock tree, 5.22 mW of registers, 6.10 mW of logic and 4.10 mW of SRAMs. That
estimate reads logic high and leaves out the SRAMs' access energy (run records Power estimate at the clock tree and
SRAM access power), so the sign-off power group was run on that layout (run ``so16-power``): 15.47 mW. The SRAMs'
reads and writes in the workload came to 7.54 mW at their Liberty energies, 3.78 mW more than the power engine gives
their clock pins, and ``signoff/syenite_brx16.sram.toml`` adds that. The slot-state memory is read 144,832 times and
written 144,896 times in 408,938 cycles (71%), and takes 1.78 mW of the added power.

The total, 19.26 mW, is over the budget of 18.0 mW, and the release run gives the same 19.256 mW. The remedy that the
plan names is already in the RTL: a lane makes no state access for an idle slot, and the lane's work registers are
gated in that slot's window. With all 16 slots tracking for two thirds of the workload, neither saves much. By part
the run gives 4.53 mW of clock tree (2.31 mW of it above the gates), 4.41 mW of registers, 2.42 mW of logic and 4.11
mW of SRAMs before the added access power. A lower figure needs fewer state accesses for a running slot, for example
writing back only the words that changed, which is an RTL change for the next layout of both levels.

What comes next
---------------

- The derivative's crossing fault: build the reset synchronizer's bypass as a kept kit multiplexer, as the trial
  above did, then lay out and sign both levels again, and record release 1.3's base again.
- The derivative's power: fewer slot-state writes for a running slot, judged by the same sign-off power figure.
- The parasitics fault of the sign-off extraction on release 1.3: stays listed as a tool fault while
  ``make spef-connected`` stands in.
- The 8-slot mutant draw, open since release 1.1, and the rise of release 1.3's clock insertion delay.

Not checked
-----------

- The integration notes' tables were not measured again for release 1.3 or the derivative.
- The derivative's bench has no 400 b/s run, and nine survivors of its first mutant draws have no answering test.
- The SRAM access power of the 8-slot block was not made again; it dates from ``release_1_1``.
- The kit's stricter antenna deck was run on neither level.
