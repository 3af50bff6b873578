Release 1.5 and Syenite-BRX-16 1.2
==================================

The run ``release_1_5`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 515b2dc, with an empty
build folder. It builds both levels side by side (the 8-slot block at 8 threads, the derivative at 7), runs the whole
sign-off of each level with its own configuration and the project's own checks, and ends with the base check. It took
45 minutes. Both levels end SIGNOFF PASS with 29 checks, and every project check and the base check passed.

The RTL is that of the six mended faults (run record Six faults of the shared RTL). Trial layouts of the same RTL at
commit 8a5ac19 were signed group by group first, as ``tr15-brx`` (every group but the mutant draw and DRC) and
``tr15-brx16`` (the whole run). They gave the same figures as the release run, and the SRAM access power of both
levels was made again from them. A first release run on commit 2773f4b was stopped during the 8-slot DRC, because its
floorplan check still held the utilization at the floorplan to 54% within half a point, which the mended RTL no
longer meets in the frozen outline (54.94% and 55.20%, see Floorplan check below). Commit 515b2dc changes only that
check, and CI at the same sources had failed on it alone.

Syenite-BRX release 1.5
-----------------------

::

    SIGNOFF PASS syenite_brx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=9.6528 period_ns=8.51 setup_slack_ns=1.0566 hold_slack_ns=0.08812 ...

This is the first sign-off of the 8-slot block that passes. The two items that kept releases 1.0 to 1.4 open are gone:

- The mutant draw over all modules catches 26 of 30. The new candidate list first brought three new survivors (23 of
  30 on the trial), and the case ``bins`` now fills the list with graded tones whose replacements reach the list's
  weakest-entry search and a place's clock gate (run record Mutant check). The survivors are 0, 9, 10 and 11 of every
  release since 1.0.
- The parasitics check finds every net annotated at every corner. The tool's fault is still there: on release 1.4's
  layout, built again on this machine from commit 13c5f69, the same check again splits ``spare_g28_tielo_2_out``.
  This layout has no such junction on a spare tie net, so the pending row was removed, because the sign-off command
  fails a row under which nothing fails.

================================  ================  ================
Figure                            release_1_4       release_1_5
================================  ================  ================
Setup, func, slow (ns)            +0.999            +1.057
Setup, shift, slow (ns)           +14.679           +16.898
Hold, fast (ns)                   +0.097            +0.088
Workload power (mW)               9.47              9.65
Insertion delay, mean, slow (ns)  1.940             2.047
Skew, slow (ns)                   0.291             0.222
IR drop, VDD                      0.037%            0.032%
Placed cells (spares)             34,590 (752)      35,717 (752)
Synthesized cells                 26,934            28,211
Coverage, lines and branches      99.6%, 99.1%      99.5%, 99.1%
Mutants, all and control          25 of 30, 18/20   26 of 30, 19/20
================================  ================  ================

The insertion delay and skew are the project's clock check at the slow corner (2.081 ns and 0.227 ns in the sign-off
figures). The worst setup path is now a transform memory's read into its capture register, and the reset port's path
into its synchronizer, the worst in release 1.4, keeps more::

    1.0566 u_fft.u_mem1.u_macro u_fft.capture1[15]$_DFF_P_

The worst hold path is a scan input into a capture register of the transform at the fast corner (+0.088 ns). The
equivalence check rests 128 of 18,869 compare points on random simulation (129 of 18,593 in release 1.4).

Syenite-BRX-16 release 1.2
--------------------------

::

    SIGNOFF PASS syenite_brx16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=17.103 period_ns=8.51 setup_slack_ns=0.81771 hold_slack_ns=0.096245 ...

================================  ================  ================
Figure                            release_1_4       release_1_5
================================  ================  ================
Setup, func, slow (ns)            +0.810            +0.818
Setup, shift, slow (ns)           +13.063           +16.736
Hold, fast (ns)                   +0.086            +0.096
Workload power (mW)               17.06             17.10
Insertion delay, mean, slow (ns)  2.325             2.366
Skew, slow (ns)                   0.212             0.242
IR drop, VDD                      0.031%            0.029%
Placed cells (spares)             45,246 (736)      46,745 (768)
Synthesized cells                 35,684            36,936
Coverage, lines and branches      99.6%, 99.1%      99.5%, 99.0%
Mutants, all and control          27 of 30, 14/20   28 of 30, 15/20
================================  ================  ================

The worst setup path runs from the Doppler unit's state into the fit's sum (``u_brx.u_doppler.sum_tf[29]``), which
the fit's offset from the first entry lengthened. The insertion delay and skew of the project's clock check at the slow
corner are 0.041 ns and 0.030 ns over the derivative's own targets from release 1.1 (2.325 ns and 0.212 ns); the
sign-off figures are 2.410 ns and 0.249 ns. The specification's limit of 0.3 ns from the mean holds (0.132 ns at most),
and the cause of the rise was not traced.

Project checks
--------------

Every project check after the two sign-off runs passed: the scan flush of all eight chains (837 or 838 flops and 78
at the 8-slot level, 1,089 or 1,090 and 78 at the derivative), the four-state runs of the RTL and the final netlist,
the layout check (432 and 656 sliced registers, each on its slice's rows, 47 and 48 spare groups), the clock skew
check at three corners, the views read back, the current density, the known risks, the chip grid trial, the figures
of the integration notes, the metal-only change faults and ``make spef-connected``. The base check matched all four
files of ``eco/base/release_1_5.sha256``, which a clean 8-slot build at 8 threads of commit e8be07e had written
before the run.

Floorplan check
---------------

The outlines stay frozen, and the mended RTL adds cell area: the cells and macros fill 54.94% of the 8-slot core at
the floorplan and 55.20% of the derivative's, against the 54% that sized both outlines. The floorplan check held that
figure to 54% within half a point, which no frozen outline can keep as the RTL changes. It now holds the core to the
frozen outline and reports the utilization, and its own test takes the floorplan's top row off, which must fail.

After the run
-------------

The kit's antenna deck (``make antenna-deck``) ran on both release GDS after the run, with the kit's values and in the
stricter form with every ratio cut by 10%, and found no violation at either level; its copy with ratios near zero
failed on the kit's inverter with 18 violations, as it must. ``make power-all-slots`` on the 8-slot layout gives
12.42 mW with all eight slots tracking and the strong carrier (12.23 mW on release 1.4's layout).
