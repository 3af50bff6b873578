Releases
========

This note lists each release of Syenite-BRX and of Syenite-BRX-16, the newest first.

Release 1.5
-----------

Release 1.5 of Syenite-BRX and release 1.2 of Syenite-BRX-16 are laid out together from one set of sources at their
frozen outlines. Their figures come from the run ``release_1_5``, ``make signoff`` on a clean checkout of commit
515b2dc, which builds and signs both levels (run record Release 1.5 and Syenite-BRX-16 1.2).

What changed from release 1.4 and Syenite-BRX-16 1.1, and why (run record Six faults of the shared RTL):

- Candidate list: a pass lists its 16 strongest candidates, not its first 16, so a strong carrier at any bin is
  listed, masks its sidelobes and claims a tracker. Before, a carrier 40 dB over the detection threshold at a high bin
  was never listed, and its sidelobes claimed every slot.
- Bit timing: a miss is a bit with no pulse against its decision in its second half, and the second miss slips the
  bit clock. At 400 b/s with the reset settings the bits are now right from bit 34 on over the specified envelope,
  where the clock could stay half a bit off well past it.
- Doppler fit: each entry enters the sums as its offset from the first entry, so a carrier near +-fs/2 is fitted
  right, and the frequency wraps modulo fs.
- Output FIFO: the restart after a reset of either side is a handshake of two levels that any reset starts over, so
  a link reset during the restart after a core reset no longer stops every report, and neither reset reaches a
  register of the other domain except through a synchronizer of that domain.
- Lanes: lane ``L`` starts ``L`` cycles after lane 0, so at three lanes messages that end on one sample are reported
  in lane order. One and two lanes are unchanged.
- Interface specification: the rules above, and seven rules that the text had left to the reader (the reports-lost
  flag, a second time-sync mismatch, report assembly during a link reset, the cycle of ``s_axis_tready`` after a
  core reset, time-sync word 4 before the first transform, a tracker's first block and the sample buffer's room).
- Checks: the project runner of top-level runs (``tests/top/run.py``) with nine runs, among them three lanes and a
  400 b/s beacon of 11 million cycles, new unit-bench cases for the lane and the FIFO, the model's sweep of 400 b/s
  beacons, and a graded list in the case ``bins`` that reaches the list's weakest-entry search.

- Floorplan check: the outlines stay frozen, so the check holds the core to the frozen outline and reports the
  utilization, which the new RTL raises to 54.94% (8-slot) and 55.20% (derivative) against the 54% that sized them.

Release 1.5 is the base of later changes by metal alone. Its layout's SHA-256 record is ``eco/base/release_1_5.sha256``.
Release 1.4 and Syenite-BRX-16 1.1 are built from commit 3161ea0.

Status of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is signed off, the first release of the 8-slot block to be. In ``release_1_5`` the sign-off command passed
all 29 of its checks and ended SIGNOFF PASS: the mutant draw over all modules catches 26 of 30, and the parasitics
check finds every net annotated. Setup slack is +1.057 ns (func, slow), hold slack +0.088 ns (fast), and the workload
power 9.65 mW. The mean insertion delay is 2.047 ns at the slow corner, under the project's 2.11 ns, and the skew
0.222 ns, 2 ps over release 1.0's 0.220 ns (README, Known weaknesses). Every project check after the sign-off run
passed, and the rebuilt layout matched the base record.

Syenite-BRX-16 release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Syenite-BRX-16 release 1.2 is signed off. In ``release_1_5`` the sign-off command passed all 29 of its checks and
ended SIGNOFF PASS, among them its mutant draw (28 of 30 and 15 of 20) and its power goal at 17.10 mW against 18.0 mW
with all 16 slots tracking. Setup slack is +0.818 ns (func, slow), hold slack +0.096 ns (fast), the transform takes
10,334 cycles, and the block holds 46,745 placed cells, 768 of them spares. Its clock has 2.366 ns of mean insertion
delay and 0.242 ns of skew at the slow corner, over its own targets from release 1.1 (2.325 and 0.212 ns). Every
project check after the sign-off run passed.

Release 1.4
-----------

Release 1.4 of Syenite-BRX and release 1.1 of Syenite-BRX-16 are laid out together from one set of sources, as
release 1.3 and Syenite-BRX-16 1.0 were. Their figures come from the run ``release_1_4``, ``make signoff`` on a clean
checkout of commit 3161ea0, which builds and signs both levels (run record Release 1.4 and Syenite-BRX-16 1.1).

What changed from release 1.3 and Syenite-BRX-16 1.0, and why:

- Reset synchronizers: the scan bypass of each synchronizer is one kit multiplexer that synthesis keeps, so that the
  case analysis of mode ``func`` cuts the path from the reset port. At two lanes synthesis had built the bypass with a
  term that the case analysis left standing, and the derivative failed its crossings check (run record Reset
  synchronizer bypass).
- Slot-state memory: the lanes keep each slot's fields in four words grouped by how often they change, and read and
  write words 2 and 3 only in the samples that need them (the interface specification, Slot state). Nothing changes at
  the ports. The derivative's workload power was 19.26 mW against its budget of 18.0 mW (run record Power of
  Syenite-BRX-16).
- Lane clock gates: the registers that the lane's work gate clocked in every tick of a working window and loaded on
  one to three ticks have gates of their own, for the same reason.
- Clock tree stage: a gate's tree no longer starts with a run of single buffers, and a tap's split keeps the latest
  loads on the tap, which brings the 8-slot block's insertion delay back from 2.32 ns to about 2.0 ns (run record Clock
  insertion delay of release 1.3).
- Routed repair: 0.8 ns of setup margin, so that the regrouped lanes' slowest paths do not stay on small drivers.
- Checks: assertions in the lane on the slot-state schedule, a lane unit bench in CI, the case ``all_slots`` and
  ``make power-all-slots`` for the 8-slot block's power with all eight slots tracking, and ``make antenna-deck`` for
  the kit's antenna deck on the final GDS.

Release 1.4 was the base of changes by metal alone until release 1.5. Its SHA-256 record
``eco/base/release_1_4.sha256`` is kept at commit 13c5f69.

The layouts of the run ``release_1_3`` stay recorded as release 1.3 and Syenite-BRX-16 1.0. Neither was signed off.
Release 1.3 and Syenite-BRX-16 1.0 are built from commit 06b4866, releases 1.2 and 1.2.1 from commit 745dd61, release
1.1 from commit 71365d3 and release 1.0 from commit 42a188a.

Status of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is not signed off. In ``release_1_4`` the sign-off command passed 27 checks and ended SIGNOFF OPEN on two
listed items: the mutant draw over all modules (25 of 30 against 26, with the survivors of every release since 1.0),
and the parasitics check, whose extraction splits one spare tie net that the sign-off LVS and the flow's extraction
find joined (a fault of the tool, with ``make spef-connected`` in its place). Setup slack is +0.999 ns (func, slow),
hold slack +0.097 ns (fast), the workload power 9.47 mW and, with all eight slots tracking, 12.23 mW. The mean
insertion delay is 1.940 ns at the slow corner, under the project's 2.11 ns again, and the skew 0.291 ns, over release
1.0's 0.220 ns (README, Known weaknesses).

Syenite-BRX-16 release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Syenite-BRX-16 release 1.1 is signed off. In ``release_1_4`` the sign-off command passed all 29 of its checks and
ended SIGNOFF PASS, among them timing in both modes at every corner, DRC, LVS, crossings, IR drop, the bench, coverage,
its mutant draw (27 of 30 and 14 of 20) and its goals. The workload power is 17.06 mW with all 16 slots tracking and
the strong carrier, against the budget of 18.0 mW (19.26 mW in 1.0). Setup slack is +0.810 ns (func, slow), hold
slack +0.086 ns (fast), the transform takes 10,334 cycles, and the block holds 45,246 placed cells, 736 of them spares.
Its clock has 2.325 ns of mean insertion delay and 0.212 ns of skew at the slow corner, which are its own targets from
this release (Syenite-BRX integration, Syenite-BRX-16). Every project check after the sign-off run passed.

Release 1.3
-----------

Release 1.3 of Syenite-BRX is the first layout made from the sources that both products share, at the joint RTL
freeze (commit 06b4866, the plan's RTL freeze). Its figures come from the run ``release_1_3``, ``make signoff`` on a
clean checkout of that commit, which builds and signs release 1.3 and Syenite-BRX-16 release 1.0 (run record Release
1.3 and Syenite-BRX-16 first sign-off).

What changed from release 1.2.1:

- Sources: the counter rule of release 1.2.1 is in the RTL, model, cases and benches themselves, and the change
  folder ``eco/overflow_count`` has left the repository. The interface specification gives the rule with its history.
- RTL: the Doppler unit copies the slot at the head of its queue and that slot's end record into registers when a fit
  starts, behind a clock gate of its own, so the fit and the report no longer read through two 16-way selects. Fits
  start one cycle later, and no report changes (run record Two lanes at RTL and synthesis).
- Layout: the whole flow from the new sources at the frozen outline of 2,659.68 x 661.50 um. The spare groups are
  placed by the same rule on this layout's own placement (34 grid tiles and 10 unit groups, 704 cells), not in
  release 1.2's fixed tiles.
- Specification: the plan and the interface specification cover both products.

Release 1.3 was the base of changes by metal alone until release 1.4. Its SHA-256 record ``eco/base/release_1_3.sha256``
is kept at commit d023bbe.

Status
~~~~~~

The block is not signed off. In ``release_1_3`` the sign-off command passed 27 checks and ended SIGNOFF FAIL on one
group, parasitics, where its extraction finds one spare tie net split although the net is routed and LVS passes. That
item is now listed with a reason that starts with 'tool:', and ``make spef-connected`` stands in for it. The mutant
draw over all modules stays open at 25 of 30 against 26, with the survivors of release 1.2. Setup slack is +1.083 ns
(func, slow), hold slack +0.095 ns (fast), and the workload power 9.79 mW.

Syenite-BRX-16 release 1.0
--------------------------

Syenite-BRX-16 is the same RTL at two lanes (16 slots), with the top ``syenite_brx16`` and its own outline, frozen at
the joint freeze at 2,854.56 x 710.64 um of core (die 2,874.72 x 733.32 um). It has its own testbench and cases, its
own sign-off configuration ``signoff/syenite_brx16.toml`` and its own pending rows. ``make DESIGN=syenite_brx16
views`` builds it, and ``make signoff`` signs it after release 1.3.

Status
~~~~~~

Syenite-BRX-16 is not signed off. In ``release_1_3`` the sign-off command passed 27 checks, among them DRC, LVS,
timing in both modes at every corner, IR drop, the bench, coverage and its mutant draw (27 of 30 and 14 of 20), and
ended SIGNOFF FAIL. The crossings check finds 15 structural paths from ``link_rst_n`` into the core side's pointers,
through a consensus term that synthesis kept in the reset synchronizer's scan bypass at two lanes, and the power goal
is open at 19.26 mW against 18.0 mW with all 16 slots tracking. Both stand in ``signoff/pending``. Setup slack is
+0.945 ns (func, slow), hold slack +0.099 ns (fast), the transform takes 10,334 cycles, and the block holds 45,622
placed cells, 768 of them spares.

Release 1.2.1
-------------

Release 1.2.1 of Syenite-BRX is release 1.2's layout changed by metal alone, so that the dropped-detections counter
also counts each candidate that finds the list of sixteen full, saturating at 255 (the interface specification's
Counters). Ports, pin plan, outline, clocks, cells and their places, and every mask from Via3 up are those of release
1.2. Its figures come from the run ``releases_rebuilt`` at commit be4a274, made by ``make signoff`` from a clean
checkout, which signs release 1.2 and then release 1.2.1 (run record Release 1.2.1 as a change on the rebuilt base).

What changed from release 1.2:

- Specification: the counter's new definition. The interface specification gives both rules, each with its release.
- RTL, model, cases and testbench: a two-line change of ``brx_cluster`` and the model, generator, bench and unit
  bench that follow it. ``bins`` and ``rate400`` changed with it, and the other ten cases are unchanged.
- Layout: the patch takes six spare cells and reroutes 16 nets on Metal1 to Metal3, Via1 and Via2 (run record
  Metal-only change flow).
- Sign-off: its own configuration, ``signoff/overflow_count.toml``, with the same limits, a ``[frozen]`` table that
  holds the layout to release 1.2's final DEF, and goals of no cell added, removed, resized or moved and power within
  18.0 mW.

How it is built
~~~~~~~~~~~~~~~

Commit 745dd61 builds releases 1.2 and 1.2.1: its sources are release 1.2's, and the change is the folder
``eco/overflow_count`` with the RTL and test patches, the cases that the copy's generator writes again, and the layout
patch. There ``make eco-views`` builds release 1.2's layout, checks it against the SHA-256 of ``release_1_2``'s final
DEF, floorplan DEF, slice report and stitch report, applies the patches to a copy of the sources, and runs the layout
patch on the rebuilt base, and ``make signoff`` signs release 1.2 and then release 1.2.1 (run ``releases_rebuilt``).

Release 1.2.1 was first built from commit 6afe4f5, where the change was made in the sources and the base was a
committed copy of ``release_1_2``'s final DEF. ``make signoff`` on a clean checkout of that commit still builds it,
and its run is ``release_1_2_1``. The final DEF and the synthesized netlist of the two forms are the same files.

Status
~~~~~~

The block is not signed off. In ``releases_rebuilt`` the sign-off command passed 29 checks with the change's
configuration, release 1.2's 28 and ``frozen``, with the same figures as in ``release_1_2_1``, and left the mutant draw
over all modules open at 25 of 30 against 26. Every project check that ``make signoff`` runs after the sign-off command
passed.

Release 1.2
-----------

Release 1.2 of Syenite-BRX is release 1.1 with 44 groups of spare cells in its base layout, so that a logic fix can be
made later by changing metal alone. Function, ports, pin plan, outline, clocks, RTL, testbench and constraints are
those of release 1.1. Its figures come from the run ``release_1_2`` of the sign-off command at commit 35811df, made by
``make signoff`` from a clean checkout (run record Release 1.2 sign-off run).

What changed from release 1.1:

- Layout: the stage ``6b_spares`` places 704 spare cells in 44 groups over the logic, with their inputs tied and
  their outputs open (the plan's Spare cells).
- Sign-off power: the SRAMs' access energy that the power engine leaves out is added, so the workload power reads
  9.57 mW, and release 1.1 reads 9.64 mW on the same basis.
- Interface specification: the bounds for a report committed just before a core reset, as measured by the reset
  commit sweep.
- The SHA-256 of ``release_1_2``'s final DEF, floorplan DEF, slice report and stitch report are kept in ``eco/base``,
  and make checks each rebuild of the base against them.

Status
~~~~~~

The block is not signed off. In ``release_1_2`` the sign-off command passed the same 28 checks as in release 1.1 and
left the mutant draw over all modules open at 25 of 30 against 26. Every project check that ``make signoff`` runs after
the sign-off command passed. The run ``releases_rebuilt`` (commit be4a274) rebuilt its layout with the same final
DEF, floorplan DEF, slice report and stitch report, and gave the same checks and figures.

Release 1.2 is built by a clean checkout of commit 35811df (run ``release_1_2``) or of commit 745dd61, where it is the
frozen design under release 1.2.1 (run ``releases_rebuilt``).

Release 1.1 stays buildable: ``make signoff`` on a clean checkout of commit 71365d3 rebuilds it, and its run is
``release_1_1``.

Release 1.1
-----------

Release 1.1 of Syenite-BRX is the same block as release 1.0, with the same function, ports, pin plan, outline and
clocks, and draws 7.37 mW in the sign-off workload against 22.58 mW, within the goal of at most 18.0 mW. Its
figures come from the run ``release_1_1`` of the sign-off command at commit 71365d3, made by ``make signoff`` from a
clean checkout (run record Release 1.1 sign-off run).

What changed from release 1.0:

- RTL: 104 clock gates in place of 98, every one on ``core_clk``, put where a group of registers holds its value
  in most cycles (the plan's Clock gates); the Doppler memory reads only when another entry follows, and the transform
  and slot-state memories get an enable, address and data only for an access. 97.3% of the registers are gated
  (73.6% in release 1.0).
- Clock tree: the balance of a gated group that arrives early is put after its gate, in delay cells and small
  buffers that switch only while the gate is open; the gates move to the centre of their registers; leaves are
  clustered within 150 um from buf_2 to buf_8 (run record Clock tree trials for release 1.1).
- Floorplan: every register that a memory's read bit drives is fixed in the pin band in front of its pin, and each
  memory's clock is set against its own capture registers (the plan's Macros).
- New project tools: the power breakdown of a sign-off run and the power estimate at the clock tree stage (run
  records Where the power goes in release 1.0 and Power estimate at the clock tree). The sign-off configuration has a
  goal of at most 18.0 mW.

The deliverables and where each is built are as listed for release 1.0 below. The testbench, its cases and the
bench entry of ``design.json`` are those of release 1.0, unchanged.

Status
~~~~~~

The block is not signed off. In ``release_1_1`` the sign-off command passed 28 checks and left one open, as in
release 1.0: the mutant draw over all modules catches 25 of 30 against the 26 required. Of the five survivors, three
cannot change an output at the ports and two change one only where the interface specification leaves the outcome
free (run record Mutant check, Release 1.1). Every project check that ``make signoff`` runs after the sign-off command passed, and the 18.0 mW goal passed in the sign-off goals check.

Release 1.0 stays buildable: ``make signoff`` on a clean checkout of commit 42a188a rebuilds it, and its run is
``release_1_0``.

Release 1.0
-----------

Release 1.0 of Syenite-BRX is the block ``syenite_brx`` at one lane (8 slots), hardened on IHP SG13G2 at 117.5 MHz in
an outline of 2,679.84 x 684.18 um. Its figures come from the run ``release_1_0`` of the sign-off command at commit
42a188a, made by ``make signoff`` from a clean checkout (run record Release 1.0 sign-off run).

Deliverables
~~~~~~~~~~~~

Every view is built from the committed files by ``make views`` into ``build/syenite_brx/results``. The integration
notes describe each view and how the chip should use it.

=========================  ===========================================  =========================================
Deliverable                Where                                        Built by
=========================  ===========================================  =========================================
RTL                        ``rtl/``, tables generated by ``rtl/gen/``   committed
Reference model            ``model/brx_model.py``                       committed; ``make test`` runs its tests
Testbench and cases        ``tb/``, ``tests/cases/``                    cases by ``model/generate_cases.py``
Specification              the Syenite-BRX interface                    committed
Plan and frozen outline    the Syenite-BRX plan, ``flow/settings.tcl``  committed
Constraints                ``constraints/syenite_brx.sdc``              committed, modes ``func`` and ``shift``
GDS                        ``results/final.gds``                        ``make views`` (or ``make gds``)
LEF abstract               ``results/syenite_brx.lef``                  ``make views``
Liberty                    ``results/syenite_brx_{slow,typ,fast}.lib``  ``make views``
Netlist                    ``results/final.v``                          ``make views``
Parasitics                 ``results/final.{slow,typ,fast}.spef``       ``make views``
SDC                        ``results/syenite_brx_{func,shift}.sdc``     ``make views``
Integration notes          the Syenite-BRX integration notes            committed; figures by ``make signoff``
Runs record                ``runs/``, ``runs/signoff.csv``              committed
=========================  ===========================================  =========================================

``make views`` builds each view from the committed files and writes it into ``build/syenite_brx/results``, and ``make
signoff`` builds them again from nothing before it judges them. Liberty is written at the slow, typical and fast
corners. The SRAMs have no fast view at -40 C, so the fast Liberty uses their -55 C view.

Status
~~~~~~

The block is not signed off. In ``release_1_0`` the sign-off command passed 28 checks and left one open: the mutant
draw over all modules catches 25 of 30 against the 26 required. Three of the five survivors cannot change an output at
the ports, and two change one only where the interface specification leaves the outcome free (run record Mutant check).
Every project check that ``make signoff`` runs after the sign-off command passed.

The chip must provide the TopMetal2 grid that the integration notes give (Chip grid over the block), on which the IR
figure rests. The known weaknesses of the design and of its verification are listed in the README.
