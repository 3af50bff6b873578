Release 1.4 and Syenite-BRX-16 1.1
==================================

The run ``release_1_4`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 3161ea0, with an empty
build folder. It builds both levels side by side (the 8-slot block at 8 threads, the derivative at 7), runs the whole
sign-off of each level with its own configuration and the project's own checks, and ends with the base check. It took
118 minutes on a machine that also ran the kit's antenna deck and the power with all eight slots tracking.

A first run on commit 137f486 was stopped after the 8-slot block's sign-off groups. That commit still held the
derivative's pending row for its power goal, which the sign-off command fails once nothing fails under it, so the
derivative could not have passed. Commit 3161ea0 removes the row and changes no layout input, and the groups that had
finished in the first run gave the same verdicts in the second.

Syenite-BRX release 1.4
-----------------------

::

    SIGNOFF OPEN syenite_brx (not signed off): 27 passed; open: mutants, parasitics; not applicable: frozen,
    rebuilt, levels, faults, record
    figures: ... power_mw=9.4732 period_ns=8.51 setup_slack_ns=0.99853 hold_slack_ns=0.097285 ...

Both open items stand in ``signoff/pending``. The mutant draw over all modules catches 25 of 30 (26 needed), with the
survivors 0, 9, 10, 11 and 18 of every release since 1.0. The parasitics check finds one spare tie net split at every
corner::

    fail slow_1p08V_125C: 1 of 34258 loaded nets have no or partial parasitics (unrouted or open?): spare_g28_tielo_2_out

as in release 1.3 on another spare tie net. The sign-off LVS passes (13 of 13), and ``make spef-connected`` finds every
net of the flow's final SPEF joined at each corner, so the row stays a fault of the tool.

================================  ================  ================
Figure                            release_1_3       release_1_4
================================  ================  ================
Setup, func, slow (ns)            +1.083            +0.999
Setup, shift, slow (ns)           +14.655           +14.679
Hold, fast (ns)                   +0.095            +0.097
Workload power (mW)               9.79              9.47
Insertion delay, mean, slow (ns)  2.283             1.940
Skew, slow (ns)                   0.206             0.291
IR drop, VDD                      0.039%            0.037%
Placed cells (spares)             34,716 (704)      34,590 (752)
Synthesized cells                 27,059            26,934
Coverage, lines and branches      99.6%, 99.1%      99.6%, 99.1%
Mutants, all and control          25 of 30, 18/20   25 of 30, 18/20
================================  ================  ================

The insertion delay and skew are the project's clock check at the slow corner (1.978 ns and 0.321 ns in the sign-off
figures). The worst setup path is the reset port into its synchronizer::

    0.9985 core_rst_n u_core_rst_sync.stage1_q$_DFF_PN0_
    1.0925 u_hitmap.u_mem.u_macro u_hitmap.capture_q[1]$_DFF_PN0_

Its capture clock arrives 0.34 ns earlier than in release 1.3, because the tree stage's fix lowered the insertion
delay, and its input budget is the constraints'. Every path from a register has at least +1.09 ns. The skew grew
because the output FIFO's gated groups arrive about 0.13 ns before the registers' mean and the transform's about
0.15 ns after it. The specification's limit of 0.3 ns from the mean holds (0.160 ns at most), but release 1.0's
0.220 ns, which the project keeps as its target, does not, and the cause was not traced.

The project's checks after the sign-off run all passed: the scan flush of all eight chains (7 of 825 or 826 flops and
70), the four-state runs, the layout check (432 sliced registers, each on its slice's rows, 47 spare groups), the
clock skew check at three corners, the views read back, the current density (worst ratio 0.19), the known risks, the
chip grid trial, the figures of the integration notes, the metal-only change faults and ``make spef-connected``.

The base check failed as expected, because the record of release 1.4's base is made from this run. The SHA-256 of
the four base files is now ``eco/base/release_1_4.sha256``, and a separate build at 8 threads from commit 7af4067,
whose layout sources are the release commit's, matched all four. The routed picture, placement and congestion map
are in ``doc/images`` (``readme.png``, ``routed.png``, ``placed.png``, ``congestion.png``).

The power with all eight slots tracking and the strong carrier, from ``make power-all-slots`` on this layout, is
12.23 mW (13.69 mW on release 1.3's layout)::

    all_slots: 12.227 mW over 3480.062 us (run +test=all_slots, mode func, corner typ_1p20V_25C)
      clock tree 3.203, registers 2.950, logic 1.636, SRAMs 4.437 mW
      internal 6.497, switching 2.563, leakage 0.009, added 3.158 mW

Syenite-BRX-16 release 1.1
--------------------------

::

    SIGNOFF PASS syenite_brx16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=17.059 period_ns=8.51 setup_slack_ns=0.80992 hold_slack_ns=0.085543 ...

================================  ================  ================
Figure                            release_1_3       release_1_4
================================  ================  ================
Verdict                           FAIL (crossings)  PASS
Setup, func, slow (ns)            +0.945            +0.810
Setup, shift, slow (ns)           +14.235           +13.063
Hold, fast (ns)                   +0.099            +0.086
Workload power (mW)               19.26             17.06
Insertion delay, mean, slow (ns)  2.470             2.325
Skew, slow (ns)                   0.231             0.212
IR drop, worst net                0.036%            0.031%
Placed cells (spares)             45,622 (768)      45,246 (736)
Synthesized cells                 35,317            35,684
Mutants, all and control          27/30, 14/20      27/30, 14/20
================================  ================  ================

The crossings pass with the kept bypass multiplexer, and the power goal passes at 17.06 mW: 4.35 mW of clock tree,
3.94 mW of registers, 2.54 mW of logic and 6.23 mW of SRAMs with 3.74 mW of access power made from run ``so-C``,
whose layout is this one (run record Power of Syenite-BRX-16). The die area, 2,108,090 um2, meets the goal that the
locked limits now hold. The worst setup path is the reset port into its synchronizer, and the worst from a register
runs from the synchronizer into clock gates' enables::

    0.8099 core_rst_n u_brx.u_core_rst_sync.stage2_q$_DFF_PN0_
    0.9113 u_brx.u_core_rst_sync.stage2_q$_DFF_PN0_ u_brx.u_fft.u_block_gate.u_cell

The insertion delay fell by 0.14 ns, which the port path loses. The hold slack fell by 13 ps, on a scan path from a
claim register into the input decoder's payload (+0.0855 ns at the fast corner), which lies above the hold repair's
margin of 0.03 ns and so is not repaired. The mean insertion delay and skew of this release, 2.325 ns and 0.212 ns at
the slow corner in the project's clock check, become the derivative's own targets in the integration notes.

The project's checks after the sign-off run all passed: the scan flush (7 chains of 1,077 flops and one of 70), the
four-state runs, the layout check (656 sliced registers on their rows, 46 spare groups, none over the lanes region),
the clock skew check, the views read back, the current density, the known risks, the chip grid trial, the figures of
the integration notes, the metal-only change faults and ``make spef-connected``.

Antenna deck
------------

The kit's KLayout antenna deck ran once on each release GDS, copied from the build of this run, by ``make
antenna-deck`` at commit c505d8c: once with the kit's rule values and once in the stricter form, with every ratio cut
by the router's antenna margin of 10% (Ant.b 180, Ant.e 18,000 and so on), in copies made at run time. Neither level
has a violation in either form::

    PASS kit deck: 0 violations (none)
    PASS stricter deck: 0 violations (none)
    PASS antenna deck: 0 violations

Each run took about half an hour at two or three threads. The derivative's run with the kit's values was made a
second time, alone with ``make antenna-deck-kit``, after its first run was stopped, and its report was then read by
the target's own report command. The deck's stricter form is the project's reading, since the kit ships none. A form
that counts a gate's diodes only where Contact and Metal1 join them was tried on release 1.3's GDS first and flagged
424 gates from Metal5 up, on nets whose driver joins them only above Metal1, which is how every routed net is joined,
so that form was not kept. The fault of the target, every ratio cut to a two-hundred-thousandth, failed on the kit's
inverter with 18 violations.

Not checked
-----------

- The skew's cause on this layout was not traced.
- The stricter form of the antenna deck is the project's reading, since the kit ships none.
