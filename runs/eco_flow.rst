Metal-only change flow
======================

Release 1.2 carries groups of spare cells in its base layout, and release 1.2.1 will change a function by metal alone
on that base. The masks of the base are made from its final DEF, so the change must leave every cell, every via from
Via3 up and every wire on Metal4, Metal5 and TopMetal1 exactly as the base has them. We built the flow that takes the
base and a patch and gives such a layout, with the same final products as the full flow, and tried it on the release
1.1 layout with stand-in spares (run ``eco_trial``).

How the flow works
------------------

The base is the release run's final DEF, kept in ``eco/base/`` as ``syenite_brx.def.xz`` with
``syenite_brx.def.sha256``, the SHA-256 of the DEF itself. It is committed rather than rebuilt, because a later kit or
tool must not change the database that the masks came from, and because a patch can then be checked in minutes.
``make eco-base`` unpacks it into ``build/syenite_brx/eco/base.def`` and fails when the checksum differs from the
record. ``make eco-base-pack ECO_RELEASE_DEF=PATH`` writes both files from a release's final DEF.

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
   removed or resized. A net whose pins changed must be on the list to route, and must have no base wiring on a
   layer that the change may not alter, since the route stage routes it again whole.
3. The route stage reads the patched DEF in a session of its own. Every net that did not change becomes a special
   net whose wires and vias are special wires, which the router never moves. The changed nets lose their wires and
   are routed again on Metal1 to Metal3, and their wiring alone is spliced into the patched DEF. The stage fails on any
   violation that the router leaves.
4. The final stage reads the spliced DEF, runs the router's own check and ``check_antennas``, writes ``final.def``,
   ``final.v``, ``syenite_brx.lef`` and ``13_finish.odb``, extracts each corner as the full flow's finish does and
   writes its timing reports. The layout check (``scripts/eco_check.py layout``) then compares ``final.def`` with
   the base and writes ``reports/13_finish.changes.rpt``. It lists cells added, removed, resized and moved, the nets
   rerouted and the layers changed, and fails on any cell change or on a change outside Metal1 to Metal3, Via1 and
   Via2.

The GDS, timing views and constraints then follow from ``13_finish.odb`` and ``final.def`` by the full flow's own
rules. For sign-off, ``signoff/syenite_brx.frozen.toml`` holds the ``[frozen]`` table: it starts from the unpacked
base, keeps ports, pins, pin order, outline, base layers and the clock tree, and holds Metal4, Metal5, TopMetal1,
Via3, Via4 and TopVia1. It is added to the include list of ``signoff/syenite_brx.toml`` for a metal-only release. A
spare flop that takes the clock adds a sink to the tree and must be listed under ``except`` with its reason.

Two targets show each check failing. ``make eco-base-fault`` packs a copy of the base with one cell moved by a site
and expects the checksum failure. ``make eco-check-fault`` applies ``tests/eco/bad_patch.tcl``, which takes a nand2
spare twice, claims an a21oi spare as a nand2, leaves a spare input open after taking it off its tie, moves a load
off the first net that the base wires on Metal4 (``core_clk`` in the trial), moves a filler, removes one and adds one,
and expects exactly these seven failures.

Trial on release 1.1
--------------------

Release 1.1 has no spares, so we made a trial base in the build folder, which is not committed. Four groups, each of
a tie-low cell, two ``sg13g2_nand2_1``, one ``sg13g2_a21oi_1`` and one ``sg13g2_inv_1``, took the place of three
``sg13g2_fill_8`` in rows where no Metal1 or Metal2 wire crossed them, at about 0.30, 0.50, 0.66 and 0.90 of the core
width. Their inputs were tied to their group's tie cell, and the four tie nets were routed by the route stage itself.
The release 1.1 DEF with these groups was packed by ``make eco-base-pack`` and used through ``ECO_BASE_DIR``.

The trial patch gates one input of a nand2 in lane 0's mixer: ``_06291_/A`` takes ``_01464_ AND _01462_`` in place of
``_01464_``. ``spares_near`` gave ``spare_g01_nand2_1`` (22.5 um) and ``spare_g01_inv_0`` (18.4 um) as the nearest.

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

From an empty build folder, ``make views`` with this patch took 58 s on 4 threads: 1 s to unpack the base, 1 s for
the patch, 10 s for the check and the route (3.8 s of it detailed routing), 17 s for the final stage with its
extraction and 28 s for the layout check, the GDS and the views. The patch check and the layout check passed:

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

The five nets and their wire length in the base and after the change, from the DEF paths:

=================================  ==============  ===========================  ======================
Net                                Base (um)       After (um)                   Layers after
=================================  ==============  ===========================  ======================
``eco_gate``                       --              19.7                         Metal1 to Metal3
``eco_gate_n``                     --              4.2                          Metal2, Metal3
``g_lane[0].u_lane._01462_``       10.6            37.3                         Metal2, Metal3
``g_lane[0].u_lane._01464_``       4.8             27.7                         Metal1 to Metal3
``spare_g01_tie``                  8.5             7.9                          Metal2, Metal3
=================================  ==============  ===========================  ======================

The router's check found no violation and ``check_antennas`` no fault. The route left no wire of another net
changed, and the spliced DEF and the final DEF are the same file byte for byte. The flow's worst setup and hold slack
stayed at +0.803 ns and +0.051 ns, as in release 1.1's finish stage, since the gated path is not among the worst. The
design area of the stage report rose from 1,102,746 to 1,102,891 um2 by the 20 stand-in spares, since it does not
count filler cells.

We ran the sign-off groups ``frozen`` and ``routing`` on the trial with a copy of the configuration that includes the
frozen table (``signoff run ... -D build=build/syenite_brx --only frozen,routing -j 4 --out build/so-trial``, 4 min
25 s). Both passed: all twelve items of ``frozen`` with no change (ports, pins, pin order, outline, base layers,
clock tree, and each of the six held layers), with ``nets_rerouted`` at 5 and no cell added, removed, resized or
moved, and ``routing`` with no open, short or rule violation among 33,792 signal nets.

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

What is not covered
-------------------

- A changed net is routed again whole. Where its base wiring reaches Metal4 or above, the new route on Metal1 to
  Metal3 would change a held layer, so the patch check fails it before routing. A partial rip-up that keeps a net's
  upper wires is not written. The trial's nets lay on Metal1 to Metal3 in the base, but a change to a long net of the
  base needs that rip-up or a spare that takes the net's load off at its far end.
- An antenna fault on a changed net cannot take a diode, since that adds a cell. The final stage stops on it, and the
  trial had none.
- Sign-off ran only ``frozen`` and ``routing``. Equivalence needs the synthesized netlist of the changed RTL in the
  build, which the metal-only path does not make, and the layout check of the full flow reads ``1_floorplan.def`` and
  ``4_slices.rpt``, which only the layout stages write.
- ``eco-base-fault`` and ``eco-check-fault`` need a committed base, so they are not yet part of ``make ci``. They were
  run on the trial base.
- No patch takes a spare flop, so the ``except`` entry of the frozen table is untried.
