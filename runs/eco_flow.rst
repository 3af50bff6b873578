Metal-only change flow
======================

Release 1.2 carries groups of spare cells in its base layout, and release 1.2.1 changes a function by metal alone on
that base. The masks of the base are made from its final DEF, so the change must leave every cell, every via from
Via3 up and every wire on Metal4, Metal5 and TopMetal1 exactly as the base has them. We built the flow that takes the
base and a patch and gives such a layout, with the same final products as the full flow, tried it on the release 1.1
layout with stand-in spares (runs ``eco_trial`` and ``eco_trial2``), and made release 1.2.1's change with it on the
release 1.2 base (run ``eco_1_2_1``).

How the flow works
------------------

This section gives the flow as release 1.2.1 was first built (commit 6afe4f5). Since then the base is rebuilt by make
from the frozen sources and checked against the recorded SHA-256 instead of being unpacked, and the change is a folder
of patches in ``eco/overflow_count`` with its own sign-off configuration (run record Release 1.2.1 as a change on the
rebuilt base). The patch, its check, the route of the changed nets and the final stage are unchanged.

The base is the release run's final DEF, kept in ``eco/base/`` as ``syenite_brx.def.xz`` with
``syenite_brx.def.sha256``, the SHA-256 of the DEF itself. It is committed rather than rebuilt, because a later kit or
tool must not change the database that the masks came from, and because a patch can then be checked in minutes.
``make eco-base`` unpacks it into ``build/syenite_brx/eco/base.def`` and fails when the checksum differs from the
record. The floorplan DEF and the slice report of the same run come with it in the same way, since the layout check
holds the changed layout to them. ``make eco-base-pack ECO_RELEASE_BUILD=PATH`` writes the files from a release's
build.

A patch is a Tcl file of the calls below, which name every spare taken and every connection made. No tool computes
the change of function. The calls find cells, pins and nets by query in the database, and each is kept in a change
record.

=======================================  ============================================================================
Call                                     Effect
=======================================  ============================================================================
``take_spare NAME KIND``                 claims the spare ``NAME`` as a cell of ``KIND`` (``nand2``, ``a21oi``, ...)
``add_net NAME``                         creates a net, for a spare's output
``connect INST/PIN NET``                 puts an open pin, or a spare input on its tie, onto ``NET``
``disconnect INST/PIN``                  leaves a pin open
``reconnect INST/PIN NET``               moves a pin from its net to ``NET``
``spares_near INST|{X Y} KIND [N]``      lists the ``N`` nearest free spares of a kind, with their distance in um
=======================================  ============================================================================

A spare is free while its outputs are open and every input sits on a tie cell. The patch takes the nearest free spare
of the right kind first, as ``spares_near`` lists them.

``make views ECO_PATCH=eco/patches/NAME.tcl`` then runs these steps instead of the layout stages:

1. The patch stage reads the base DEF, sources the patch and writes ``results/eco_patch.def`` with the record and the
   list of changed nets. The changed nets still carry their base wires there.
2. The patch check (``scripts/eco_check.py patch``, ``make eco-check``) compares the patched DEF with the base. It
   fails on a spare taken twice, a spare whose master is not of the kind named, a spare used in the base already, a
   spare whose pins change without a ``take_spare``, any open input of any cell, and any base cell moved, added,
   removed or resized. A net whose pins changed must be on the list to route.
3. The trim step (``scripts/eco_trim.py``) plans each changed net. A net that the base wires on Metal1 to Metal3
   alone is routed again whole. A net that reaches Metal4 or above keeps its base wiring, less the paths that touch a
   pin it lost, and only the pins that it gains are routed, to an anchor: a 0.4 um piece of one of its straight
   Metal2 or Metal3 wires, at least 1 um from the wire's ends, nearest to the new pins. A lost pin that its net
   reaches on a held layer stops the flow.
4. The route stage reads the trimmed DEF in a session of its own. Every net that did not change becomes a special
   net whose wires and vias are special wires, which the router never moves, and so does all the kept wiring of a
   kept net. A kept net keeps only its new pins in this session, and its anchor becomes a pin of its own. The
   changed nets are routed on Metal1 to Metal3, and their wiring alone is spliced into the patched DEF, with the kept
   wiring of each kept net. The router's markers in this session are reported but do not stop it, because a held
   wire of a kept net is not merged with the net's own wiring there, and pins taken off a kept net read as shorts.
   The final stage judges the spliced layout.
5. The final stage reads the spliced DEF, runs the router's own check and ``check_antennas``, writes ``final.def``,
   ``final.v``, ``syenite_brx.lef`` and ``13_finish.odb``, extracts each corner as the full flow's finish does and
   writes its timing reports. The layout check (``scripts/eco_check.py layout``) then compares ``final.def`` with
   the base and writes ``reports/13_finish.changes.rpt``. It lists cells added, removed, resized and moved, the nets
   rerouted and the layers changed, and fails on any cell change or on a change outside Metal1 to Metal3, Via1 and
   Via2.

The GDS, timing views and constraints then follow from ``13_finish.odb`` and ``final.def`` by the full flow's own
rules. For sign-off, ``signoff/syenite_brx.frozen.toml`` holds the ``[frozen]`` table: it starts from the unpacked
base, keeps ports, pins, pin order, outline, base layers and the clock tree, and holds Metal4, Metal5, TopMetal1,
Via3, Via4 and TopVia1. It is in the include list of ``signoff/syenite_brx.toml`` for release 1.2.1. The Makefile's ``ECO_PATCH`` names
release 1.2.1's patch by default, so ``make views`` and ``make signoff`` build the changed layout, and ``ECO_PATCH=``
builds the whole layout from the RTL. A
spare flop that takes the clock adds a sink to the tree and must be listed under ``except`` with its reason.

Three targets show each check failing. ``make eco-base-fault`` packs a copy of the base with one cell moved by a
site and expects the checksum failure. ``make eco-check-fault`` applies ``tests/eco/bad_patch.tcl``, which takes a
nand2 spare twice, claims an a21oi spare as a nand2, leaves a spare input open after taking it off its tie, moves a
filler, removes one and adds one, and expects exactly these six failures. ``make eco-layout-fault`` moves one Metal4
segment of the final DEF by a track and resizes one inverter, and expects the layout check to fail on both.

Trial on release 1.1
--------------------

Release 1.1 has no spares, so we made a trial base in the build folder, which is not committed. Four groups, each of
a tie-low cell, two ``sg13g2_nand2_1``, one ``sg13g2_a21oi_1`` and one ``sg13g2_inv_1``, took the place of three
``sg13g2_fill_8`` in rows where no Metal1 or Metal2 wire crossed them, at about 0.30, 0.50, 0.66 and 0.90 of the core
width. Their inputs were tied to their group's tie cell, and the four tie nets were routed by the route stage itself.
The release 1.1 DEF with these groups was packed by ``make eco-base-pack`` and used through ``ECO_BASE_DIR``.

Two patches were tried on it, each from an empty build folder with ``make views``. Both gate one input of a cell in
lane 0's mixer through a nand2 and an inverter, and ``spares_near`` gave ``spare_g01_nand2_1`` and
``spare_g01_inv_0`` as the nearest free spares of their kinds (22.5 um and 18.4 um from ``_06291_``). The run
``eco_trial`` (build ``build/syenite_brx``) moves ``_06291_/A`` from ``_01464_`` to ``_01464_ AND _01462_``:

::

    take_spare spare_g01_nand2_1 nand2
    take_spare spare_g01_inv_0 inv
    add_net eco_gate_n
    add_net eco_gate

    connect spare_g01_nand2_1/A g_lane[0].u_lane._01464_
    connect spare_g01_nand2_1/B g_lane[0].u_lane._01462_
    connect spare_g01_nand2_1/Y eco_gate_n
    connect spare_g01_inv_0/A eco_gate_n
    connect spare_g01_inv_0/Y eco_gate
    reconnect g_lane[0].u_lane._06291_/A eco_gate

The run ``eco_trial2`` (build ``build/eco_trial2``) does the same for ``_06290_/A``, which it moves from
``mix_partial_low_q[22]`` to ``mix_partial_low_q[22] AND _01461_``. That register output is a seven-pin net with 10.1
um of Metal4 in the base, so it loses one load and gains one while its Metal4 must stay as it is. The trim step kept
it and took off one path at the lost pin:

::

    eco trim: keep g_lane\[0\].u_lane.mix_partial_low_q\[22\] eco_hold_1, 1 paths off lost pins
    eco route: 33765 wired nets held with 587476 shapes, 4 nets to route again, 1 to join on their kept wiring

Both passed the patch check and the layout check, with the same figures:

::

    spares_taken 2
    nets_changed 5
    PASS eco patch check

    layers changed: Metal1 (5 nets) Metal2 (5 nets) Metal3 (5 nets) Via1 (5 nets) Via2 (5 nets)
    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 5
    PASS eco layout check

The changed nets and their wire length in the base and after the change, from the DEF paths:

==========  =================================  =========  ==========  ====================================
Run         Net                                Base (um)  After (um)  Layers after
==========  =================================  =========  ==========  ====================================
eco_trial   ``eco_gate``                       --         19.7        Metal1 to Metal3
eco_trial   ``eco_gate_n``                     --         4.2         Metal2, Metal3
eco_trial   ``_01462_``                        10.6       37.3        Metal2, Metal3
eco_trial   ``_01464_``                        4.8        27.7        Metal1 to Metal3
eco_trial   ``spare_g01_tie``                  8.5        7.9         Metal2, Metal3
eco_trial2  ``eco_and``                        --         22.0        Metal2, Metal3
eco_trial2  ``eco_and_n``                      --         4.2         Metal2, Metal3
eco_trial2  ``_01461_``                        14.6       36.5        Metal1 to Metal3
eco_trial2  ``mix_partial_low_q[22]``          66.8       90.6        Metal1 to Metal4 (Metal4 as base)
eco_trial2  ``spare_g01_tie``                  8.5        7.9         Metal2, Metal3
==========  =================================  =========  ==========  ====================================

The kept net grew by 23.8 um on Metal1 to Metal3, and its 10.1 um of Metal4 with its vias are those of the base.
About 14 um of that growth is a second connection on Metal2 and Metal3 between two points that its Metal4 already
joins, because the router cannot join pins through wires that it holds.

The times on 4 threads, taken from the build folders' file times:

==================================================  =========  ==========
Step                                                eco_trial  eco_trial2
==================================================  =========  ==========
base unpacked and patch applied                     2 s        1 s
patch check and trim                                11 s       22 s
route of the changed nets (detailed route)          5 s (3.8)  6 s (3.6)
final stage with checks and extraction              18 s       19 s
layout check, GDS and views                         24 s       26 s
whole ``make views``                                60 s       75 s
==================================================  =========  ==========

The same two builds took 69 s and 55 s in an earlier pass with the same products, so the spread comes from the
machine's other work.

The router's check found no violation and ``check_antennas`` no fault in either. The flow's worst setup and hold
slack stayed at +0.803 ns and +0.051 ns, as in release 1.1's finish stage, since neither gated path is among the
worst. The design area of the stage report rose from 1,102,746 to 1,102,891 um2 by the 20 stand-in spares, since it
does not count filler cells.

We ran the sign-off groups ``frozen`` and ``routing`` on both trials with a copy of the configuration that includes
the frozen table (``signoff run ... -D build=BUILD --only frozen,routing -j 4 --out build/so-trial``, and
``build/so-trial2``, 5 to 6 min each). Both passed in both: all twelve items of ``frozen`` with no change (ports,
pins, pin order, outline, base layers, clock tree, and each of the six held layers), with ``nets_rerouted`` at 5 and
no cell added, removed, resized or moved, and ``routing`` with no open, short or rule violation among 33,792 signal
nets.

What failed on the way
----------------------

The first trial base put a group under Metal1 wires of other nets, which release 1.1 had routed over the fillers.
The route then left 22 shorts on Metal1 after 80 s. The second base avoided Metal1 only, and Metal2 wires of other
nets crossed the spares' pins. The patch then routed with one Metal1 spacing fault between ``_01464_`` and the tie net
at the abutting nand2 and a21oi, which 64 rounds and two other seeds did not clear (132 s). Routing from Metal2 up
instead left ``_06291_/A`` and a spare's input without any way in under the held Metal2 wires. The third base, clear
of Metal1 and Metal2 wires, routed cleanly in under 4 s. In release 1.2 the spares are placed before routing, so the
router leaves room at their pins, but a spare under crowded Metal2 can still be hard to reach, and the patch may then
name the next spare of the kind.

Before the trim step, a changed net with Metal4 in its base could only be refused, since routing it again whole
would have changed Metal4. A first way to keep such a net gave its new pins and its nearest kept pin to a bridge net
that carried the base wiring as special wires. On ``eco_trial2`` the router then reported five shorts between those
wires and the net's other pins and five minimum-area faults on its lone Metal1 patches, and gave up after 210 s. The
kept net now stays under its own name with its lower wiring as ordinary wiring, which routed clean in 3.2 s.

Release 1.2.1 on the release 1.2 base
-------------------------------------

The run ``eco_1_2_1`` is ``make views`` with ``eco/patches/overflow_count.tcl`` on the release 1.2 base, in
``build/syenite_brx`` of the main checkout at commit a58ee4a, with ``signoff run ... --only
logic,routing,timing,placement`` on it. The release run ``release_1_2_1`` repeats it from a clean checkout (run
record Release 1.2.1 sign-off run).

The RTL change makes the dropped-detections counter step also for a candidate that finds the list of sixteen full.
In the base netlist the counter's step enable is ``u_cluster._0137_``, the NOR of ``_0133_`` and ``_0136_``, which
block a step, and ``net7234`` is "the counter is below 255". The patch adds ``overflow = candidate_valid_q AND
listed_q[4]`` and feeds the NOR ``_0133_ AND NOT (overflow AND net7234)`` and ``_0136_ AND NOT (overflow AND
net7234)``, so that the step becomes ``_0137_ OR (overflow AND net7234)``. It takes six spares:

===========================  ======  =================================================
Spare                        Kind    Function
===========================  ======  =================================================
``spare_g13_nand2_1_1``      nand2   NOT (candidate_valid_q AND listed_q[4])
``spare_g13_inv_1_1``        inv     overflow
``spare_g36_inv_1_1``        inv     NOT _0133_
``spare_g16_a21oi_1_1``      a21oi   new first input of the enable's NOR
``spare_g36_inv_1_0``        inv     NOT _0136_
``spare_g36_a21oi_1_0``      a21oi   new second input of the enable's NOR
===========================  ======  =================================================

Each is the nearest free spare of its kind by ``spares_near``, the first two to the candidate and list-count
registers and the others to the enable's NOR ``u_cluster._2493_``, except one. The nearest a21oi,
``spare_g36_a21oi_1_1``, was passed over after two routes: any net on its A2 pin came within Metal1 spacing of the tie
wiring of the spare beside it, and the router left that fault in place. ``_0133_`` and ``_0136_`` lose a pin, and both
are wired on Metal1 and Metal2 alone. ``candidate_valid_q`` and ``net7234`` reach Metal4 and Metal5 in the base, so they
keep their wiring and gain pins only.

::

    spares_taken 6
    nets_changed 16
    PASS eco patch check

    layers changed: Metal1 (16 nets) Metal2 (16 nets) Metal3 (16 nets) Via1 (16 nets) Via2 (16 nets)
    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 16
    PASS eco layout check

The 16 nets are the six new ones, the two kept nets, ``listed_q[4]``, ``_0133_`` and ``_0136_``, and the five tie
nets whose loads the patch took. The detailed route of the changed nets took 11 s. The sign-off groups on the result
passed: ``frozen`` (12 items, 16 nets rerouted, no cell added, removed, resized or moved), ``equiv`` against the new
RTL's synthesis, ``rtl``, ``routing`` with no violation, ``structure``, ``crossings``, ``placement`` and every timing
check. Setup at the slow corner is +1.166 ns and hold at the fast corner +0.103 ns, as in release 1.2, since the new
path from the candidate register to the counter is far from the worst.

The first three routes failed, and each failure changed the flow:

- With the kept net's wiring on Metal1 to Metal3 given to the router as the net's own, the router tore it up and
  routed the pins again, and the vias from Metal4 were left with bare Metal3 landings (four minimum-area faults on
  ``candidate_valid_q`` and ``_0137_``). All kept wiring is now held.
- With all the wiring held and every pin of a kept net routed again, the router built a second tree between the
  pins, 530 um long for ``_0126_``, with a Metal1 spacing fault beside its buffer ``max_length7234``. A kept net now routes only
  its new pins. Joining them to the nearest kept pin gave a via-on-via fault ("Cut Short") at that pin, so they now
  join an anchor along a Metal2 or Metal3 wire. The patch also took ``net7234``, a buffered copy of ``_0126_`` next to
  the NOR, in place of ``_0126_``.
- A first patch moved the counter's enable buffer off ``_0137_``, a kept net. Its lost pin left a Metal4 and Metal5
  dead end with a bare via landing, so the patch now changes the two inputs of the NOR, whose nets lie on Metal1 and
  Metal2.

What is not covered
-------------------

- A kept net that loses a pin keeps a dead end where that pin was, which can leave a bare via landing from the held
  layers; the final stage's check stops the flow on it, as in the first patch above. A lost pin that its net reaches
  on a held layer (a macro pin above Metal3, for example) stops the flow, and the trim step refuses a change of a
  port's net.
- An antenna fault on a changed net cannot take a diode, since that adds a cell. The final stage stops on it, and
  neither the trials nor release 1.2.1 had one.
- The route stage's own markers are not judged, since they include artefacts of the held wiring. The final stage's
  check on the spliced layout and the sign-off routing group judge the result.
- No patch takes a spare flop, so the ``except`` entry of the frozen table is untried.
