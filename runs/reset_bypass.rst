Reset synchronizer bypass
=========================

In run ``release_1_3`` the derivative failed the crossings check on 15 structural paths from ``link_rst_n`` to the
core side's write pointer, commit count and link-up synchronizer. At two lanes synthesis had built the scan bypass of
``u_out_fifo.u_link_rst_core`` (``scan_mode ? rst_n_in : stage2_q``) with a consensus term, ``rst_n_in`` AND
``stage2_q``, which the case analysis of ``scan_mode = 0`` does not remove. The term cannot change those registers in
mode ``func``, but the check reads structure, and a reset entry for them was refused because they are no
synchronizer.

Fix
---

Each reset synchronizer's bypass is now one kit multiplexer, ``sg13g2_mux2_1 u_bypass``, with the synchronized reset
on ``A0``, the port on ``A1`` and ``scan_mode`` on ``S``. The case analysis then stops at the select pin, so the port
reaches only the two synchronizer stages in mode ``func``. Synthesis keeps the instance under ``set_dont_touch``
(see tools/). A synthesis of both levels without it kept the four multiplexers as well, so the attribute is a guard
against a later optimization rather than a repair.

Every simulation that compiles the synchronizer takes a behavioural model of the cell from the unit benches' kit cell
models: the FIFO and reset-commit unit benches, the reset sweep and its fault run, and the workload activity and SRAM
access traces. The sign-off bench and gate simulation use the command's own cell models.

Results
-------

Both levels were laid out from commit 8f732dc (the bypass and the regrouped slot-state accesses) and run through the
sign-off groups that the change touches (runs ``so-A``, one for each level):

======================  ==========================  ==========================
Group                   Syenite-BRX                 Syenite-BRX-16
======================  ==========================  ==========================
structure               pass, 6 of 6                pass, 6 of 6
crossings               pass, 6 of 6                pass; the pending row alone failed, as nothing failed under it
equiv                   pass, 6 of 6                pass, 6 of 6
rtl                     pass, 7 of 7                pass, 7 of 7
slack, clocks, sdc      pass                        pass
======================  ==========================  ==========================

The derivative's pending row for crossings was removed.

In mode ``func`` the port ``core_rst_n`` reaches only ``u_core_rst_sync.stage1_q`` and ``stage2_q`` (1.148 ns of
slack in the derivative, slow corner), and the core registers' resets start at ``stage2_q`` and pass through the
multiplexer's ``A0`` (2.669 ns of recovery slack). In mode ``shift`` the scan test still reaches the synchronized
reset nets: sign-off times ``core_rst_n`` through ``u_core_rst_sync.u_bypass/X`` to every core register's reset pin,
with 15.239 ns of slack at the shift period::

    1    2.8235    0.0456    0.1810   22.1663 ^ u_brx.u_core_rst_sync.u_bypass/X (sg13g2_mux2_1)

The multiplexer drives one buffer, the head of the reset net's buffer tree, in both levels, so the reset nets after it
are buffered and timed as before.

Unit benches, at commit a21b2ac::

    PASS: 150 reports, 1888 words through the FIFO
    largest interval lost 59.50 ns, smallest interval sent 40.50 ns, in 3240 trials
    PASS: lost below 40.00 ns and sent from 60.00 ns at every phase, in 3240 trials

In the release run ``release_1_4`` both levels passed crossings, structure, equivalence, gate simulation, the scan
flush of every chain and the four-state runs with the multiplexer in place (run record Release 1.4 and Syenite-BRX-16
1.1).
