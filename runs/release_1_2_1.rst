Release 1.2.1 sign-off run
==========================

The run ``release_1_2_1`` is ``make signoff BUILD=build/syenite_brx THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of commit 6afe4f5. At that commit ``make views`` builds the layout by the metal-only change flow: it unpacks
release 1.2's base from ``eco/base``, applies the patch ``eco/patches/overflow_count.tcl``, routes the changed nets on
Metal1 to Metal3 with every other wire held, and writes the same final products as the full flow. ``make signoff``
also synthesizes the new RTL, which the sign-off equivalence reads as ``files.synth``. It renewed
``runs/signoff.csv``.

Release 1.2.1 changes one function: the dropped-detections counter also counts each candidate that finds the list of
sixteen full, saturating at 255 (the interface specification's Counters, and Detections and allocation). What
changed:

- RTL: ``brx_cluster`` steps ``dropped_q`` also when a candidate arrives with sixteen listed (two lines).
- Specification, model and cases: the counter's new definition and the model's rule. ``bins`` expects its three
  unlisted candidates in the count, ``rate400`` drives the counter to 255, and the other ten cases keep their expected
  data. The testbench names a wrong dropped-detections count on its own.
- Layout: six spares of the base (a nand2, three inverters and two a21oi) and 16 nets on Metal1 to Metal3, Via1 and
  Via2 (run record Metal-only change flow, Release 1.2.1 on the release 1.2 base). No synthesis, placement or clock
  tree of the base was run again.
- Sign-off configuration: the ``[frozen]`` table holds the layout to release 1.2's final DEF.

Verdict
-------

::

    PASS  frozen       12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=9.5745 ... setup_slack_ns=1.1658 hold_slack_ns=0.10284 ...
    SIGNOFF OPEN syenite_brx (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults,
    record

Every check that passed in release 1.2 passes, and ``frozen`` now applies and passes as the 29th. The one open item is
the mutant draw over all modules, 25 of 30 against 26, with the same survivors as before (run record Mutant check,
Release 1.2.1), so the block is not signed off. ``equiv`` proves the patched netlist equal to the synthesis of the new
RTL, and ``rtl`` proves it against the RTL, with 128 of 18,230 compare points resting on random simulation as in
release 1.2. Every project check that ``make signoff`` runs after the sign-off command passed.

The frozen check against release 1.2
------------------------------------

The ``[frozen]`` table starts from the unpacked base ``eco/base/syenite_brx.def`` (SHA-256 2389f740...fd16a, the final
DEF of ``release_1_2``) and keeps ports, pins, pin order, outline, base layers and the clock tree, with Metal4,
Metal5, TopMetal1, Via3, Via4 and TopVia1 held. All twelve items passed.

=====================  =====
Figure                 Value
=====================  =====
cells_added            0
cells_removed          0
cells_resized          0
cells_moved            0
nets_rerouted          16
=====================  =====

The masks that change are Metal1, Metal2, Metal3, Via1 and Via2, which the flow's own layout check confirms (``PASS eco
layout check``). No spare flop was taken, so the table lists no exception.

Before and after
----------------

============================================  ==================  ==================
Figure                                        ``release_1_2``     ``release_1_2_1``
============================================  ==================  ==================
Checks passed                                 28                  29 (``frozen``)
Power, workload, typical (mW)                 9.5745              9.5745
Leakage, slow corner (mW)                     0.0443              0.0443
Setup slack, slow (ns)                        +1.166              +1.166
Hold slack, fast (ns)                         +0.103              +0.103
Clock skew and mean insertion, slow (ns)      0.203 and 2.026     0.203 and 2.026
IR drop, worst net (mV)                       0.521               0.521
Placed cells, no fill                         34,143              34,143
Spare gates free (ties not counted)           528                 522
Cell area (um2)                               642,982             642,982
Wire length (mm)                              1,799.8             1,801.4
Metal1, Metal2, Metal3 (mm)                   42.0, 482.8, 687.8  42.0, 483.5, 688.9
Metal4, Metal5 (mm)                           302.1, 285.0        302.1, 285.0
Synthesized cells (files.synth)               27,072              27,067
Mutants, all and control draws                25 and 18           25 and 18
Bench, twelve runs (s)                        42.3                42.7
DRC, LVS, routing, antennas                   clean               clean
============================================  ==================  ==================

The power, leakage, timing and clock figures are those of release 1.2 to the digits shown. The new path from the
candidate and list-count registers to the counter's enable runs about 500 um on Metal2 and Metal3 and is far from the
worst, and the six spares were already in the base, so leakage and area stay as they were and the workload power
rose by 0.03 uW. The wire length grew by
1.66 mm, all of it on Metal2 and Metal3: the six new nets, the two kept nets' new branches to their anchors and the
five tie nets routed again.

Worst slack of each mode and corner, from the sign-off slack check (ns):

=====  ========  =========  ===========  ========  ==========
Mode   Corner    1.2 setup  1.2.1 setup  1.2 hold  1.2.1 hold
=====  ========  =========  ===========  ========  ==========
func   slow      +1.166     +1.166       +0.252    +0.252
func   typical   +2.795     +2.795       +0.150    +0.150
func   fast      +3.532     +3.532       +0.103    +0.103
shift  slow      +14.614    +14.613      +0.252    +0.252
shift  typical   +18.203    +18.203      +0.150    +0.150
shift  fast      +20.194    +20.194      +0.103    +0.103
=====  ========  =========  ===========  ========  ==========

First attempt
-------------

A first run of the release (``release_1_2_1_first``, on commit 6aaedae) built the same layout and passed the sign-off
command with the same 29 checks and figures, but ``make signoff`` then failed in the project's scan flush:

::

    no stitch report build/syenite_brx/reports/6_scan_stitch.rpt
    make[1]: *** [tools/sim.mk:47: netlist-input] Error 1

The flush reads the chain lengths from the scan stitch stage's report, and a metal-only change runs no layout stage
before its patch. The chains are the base's, so commit 2ba5d12 keeps release 1.2's stitch report in ``eco/base`` with
its checksum and points the flush of the changed netlist at it. Every other project check of the first run passed.
This run is the release.

Not checked
-----------

- The new path's timing rests on the sign-off slack check alone; no path of it is among the reported worst.
- The bench's twelve runs took more than the 40 s over which the sign-off command notes that gate simulation and the
  mutant check become slow (README, Known weaknesses).
