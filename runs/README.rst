Runs
====

Every run that decided something has a record beside this file. Timing is at the slow corner (1.08 V, 125 C) with the
functional clocks. Before the clock tree it uses ideal clocks and the placement's wire estimate, and hold is not yet
repaired and is shown only for reference. From the clock tree on, the flow loads the slow and the fast corner
together, and hold is the worse of the two. A routed run gives the sign-off command's figures.

============================  ==================  ========  =======  ==========  ========  =====  ==============
Run                           Stage reached       WNS (ns)  TNS      Hold (ns)   Overflow  DRC    Area (um2)
============================  ==================  ========  =======  ==========  ========  =====  ==============
`first_placement`_            placement repair    +0.109    0.000    -0.491      0.0996    --     1,185,441
`lanes`_ (one lane)           placement repair    +0.907    0.000    -0.657      --        --     --
`one_lane_placement`_         placement repair    +0.949    0.000    -0.663      --        --     1,014,791
`clock_tree`_                 clock tree          +0.443    0.000    +0.029      --        --     1,275,118
`global_route`_               detailed route      +0.534    0.000    +0.029      5         0      not kept
`first_route`_                sign-off            +0.850    0.000    +0.099      0         0      1,076,822
`second_freeze`_ (trial)      placement repair    +0.409    0.000    -0.654      --        --     1,058,480
`second_freeze`_              sign-off            +1.017    0.000    +0.089      7         0      1,122,429
`release_1_0`_                sign-off            +1.017    0.000    +0.089      7         0      1,122,429
`power_1_0`_                  release_1_0 read    --        --       --          --        --     --
`power_estimate`_             clock tree, final   --        --       --          --        --     --
`tree_trials`_ (t25)          ECO stage           +0.949    0.000    +0.084      --        --     --
`front_gating`_               finish, power       +0.682    0.000    +0.084      1         0      1,131,981
`release_1_1`_ (first)        sign-off, failed    +1.046    0.000    +0.080      4         12     1,100,037
`release_1_1`_                sign-off            +1.090    0.000    +0.097      2         0      1,102,746
`sram_access_power`_          release_1_1 read    --        --       --          --        --     --
`spares`_                     sign-off, partial   +1.166    0.000    +0.103      2         --     1,109,113
`eco_flow`_ (eco_trial)       metal-only change   +0.803    0.000    +0.051      --        0      1,102,891
`eco_flow`_ (eco_trial2)      metal-only change   +0.803    0.000    +0.051      --        0      1,102,891
`release_1_2`_                sign-off            +1.166    0.000    +0.103      2         0      1,109,113
`eco_flow`_ (eco_1_2_1)       metal-only change   +1.166    0.000    +0.103      --        0      1,109,113
`release_1_2_1`_ (first)      sign-off, failed    +1.166    0.000    +0.103      --        0      1,109,113
`release_1_2_1`_              sign-off            +1.166    0.000    +0.103      --        0      1,109,113
`releases_rebuilt`_ (1.2)     sign-off            +1.166    0.000    +0.103      2         0      1,109,113
`releases_rebuilt`_ (ECO)     sign-off            +1.166    0.000    +0.103      --        0      1,109,113
`brx16_first_placement`_      placement repair    +0.748    0.000    -0.517      0.0983    --     1,243,556
`brx16_first_placement`_      sign-off, failed    +1.075    0.000    +0.087      2         0      1,308,709
`release_1_3`_ (1.3)          sign-off, failed    +1.083    0.000    +0.095      1         0      1,118,981
`release_1_3`_ (BRX-16)       sign-off, failed    +0.945    0.000    +0.099      2         0      1,320,122
`insertion_delay`_ (1.3)      clock check         +0.855    0.000    +0.089      1         0      1,113,932
`insertion_delay`_ (BRX-16)   clock check         +0.795    0.000    +0.082      1         0      1,317,963
`reset_bypass`_ (8-slot)      sign-off groups     +1.067    0.000    +0.091      --        --     --
`reset_bypass`_ (BRX-16)      sign-off groups     +0.602    0.000    +0.082      --        --     --
`derivative_power`_ (so-B)    sign-off groups     +0.538    0.000    +0.086      --        --     --
`derivative_power`_ (so-C)    sign-off groups     +0.810    0.000    +0.086      --        --     --
`release_1_4`_ (1.4)          sign-off, open      +0.999    0.000    +0.097      1         0      1,119,129
`release_1_4`_ (BRX-16 1.1)   sign-off, pass      +0.810    0.000    +0.086      11        0      1,323,802
`release_1_5`_ (1.5)          sign-off, pass      +1.057    0.000    +0.088      2         0      1,138,619
`release_1_5`_ (BRX-16 1.2)   sign-off, pass      +0.818    0.000    +0.096      6         0      1,340,732
============================  ==================  ========  =======  ==========  ========  =====  ==============

Overflow is the global placer's final density overflow at placement, and for a routed run the number of gcell edges
over the adjusted capacity after the last global route (none of them over the real capacity). DRC is the count of the
router's checker, and in sign-off that of the kit's deck. Area is the cell and macro area after the last stage
reached. The runs first_placement, clock_tree and global_route are of the two-lane design before the lane count was
chosen, brx16_first_placement and the row BRX-16 of release_1_3 are of Syenite-BRX-16, and the others of the one-lane
design. The trial of second_freeze placed the RTL with the second review's fixes on the first outline, and the
sign-off run is on the outline frozen again for it.

The run release_1_0 is the same layout as second_freeze, built again from a clean checkout with the release's
testbench, IR feed points and checks. Only the sign-off power group ran on front_gating, so its figures are the
flow's own, with the router's checker for DRC.

The runs of tree_trials change the clock tree stage alone on release 1.0's RTL and placement, and judge each change
by the power estimate at that stage; the row gives the chosen one's flow timing after the ECO stage.

The run release_1_1 is the release of the clock-gated design, made from a clean checkout like release_1_0; its first
attempt on the commit before failed DRC in the capture rows, and its record gives both.

The run power_estimate prices the layouts of release_1_0 at the clock tree and the final stage with the RTL
bench's activity, and calibrates the project's power estimate against the sign-off figure. It makes no layout of its
own.

The rows of reset_bypass and derivative_power are the sign-off groups that each change touches, run on layouts of
both levels before release 1.4 (runs so-A, so-B and so-C), without DRC, LVS or the function groups. Their timing is
the sign-off command's, and their power is in the record of the derivative's power.

The six faults that release 1.5 mends, each with its case on the release 1.4 RTL and on the mended RTL, are in
`shared_rtl_faults`_. The trial layouts ``tr15-brx`` and ``tr15-brx16`` of that RTL gave the same figures as
release_1_5 and are described in its record.

The lane count was chosen in `lanes`_, and the runs of the sign-off command's mutant check are recorded in `mutants`_.
The RTL at two lanes, for Syenite-BRX-16, was compared with the model and its lane-related paths were timed at
synthesis in `lanes_two`_, which makes no layout.
Where a report committed just before a core reset is sent or lost, over the phase of the two clocks, is measured on the
FIFO's RTL in `reset_commit_sweep`_, which makes no layout.
The design's known risks are measured on the layout of release_1_1, against release_1_0's, in `known_risks`_. Where the 22.58 mW of
release_1_0's workload power goes, by part, unit, clock gate, register, clock tree role and SRAM, is recorded in
`power_1_0`_, which reads that run's sign-off output and builds no layout of its own.

The run sram_access_power counts the SRAMs' reads and writes in the workload and adds the access power that the
sign-off power group leaves out of release_1_1's figure. It reads that run's sign-off output and builds no layout
of its own.

The runs eco_trial and eco_trial2 are metal-only changes on release_1_1's layout with stand-in spares, made to try the
flow for release 1.2.1; their figures are the flow's own, and only the sign-off groups frozen and routing ran on them.

The run eco_1_2_1 is release 1.2.1's patch on the release 1.2 base, with the sign-off groups logic, routing, timing
and placement. A metal-only change runs no global route, so it has no overflow figure. The first release 1.2.1 run
passed the sign-off command and stopped in the project's scan flush, which found no stitch report in a layout that has
no stitch stage (run record Release 1.2.1 sign-off run).

The run brx16_first_placement is the derivative Syenite-BRX-16 (two lanes, top ``syenite_brx16``) on its own
outline, taken on to global route, and then through a first whole sign-off run that fails only where the
derivative's testbench and record are still missing.

The run releases_rebuilt signs release 1.2, rebuilt from the frozen sources and checked against the SHA-256 of
release_1_2's layout (row 1.2), and then release 1.2.1 as the change in eco/overflow_count on it (row ECO), each with
its own configuration, from one clean checkout.

The run release_1_3 builds and signs both products from one clean checkout of the joint RTL freeze: release 1.3 of
the 8-slot block (row 1.3) and Syenite-BRX-16 release 1.0 (row BRX-16). The derivative's power on the freeze RTL, from
its layout before that run, is in the same record.

The run insertion_delay takes release 1.3's sources with the clock tree stage changed to the final stage of both
levels and the project's clock skew check, without the sign-off command, so its figures are the flow's own with the
router's checker for DRC.

.. _first_placement: first_placement.rst
.. _eco_flow: eco_flow.rst
.. _lanes: lanes.rst
.. _lanes_two: lanes_two.rst
.. _one_lane_placement: one_lane_placement.rst
.. _mutants: mutants.rst
.. _clock_tree: clock_tree.rst
.. _global_route: global_route.rst
.. _first_route: first_route.rst
.. _second_freeze: second_freeze.rst
.. _release_1_0: release_1_0.rst
.. _front_gating: front_gating.rst
.. _known_risks: known_risks.rst
.. _power_1_0: power_1_0.rst
.. _power_estimate: power_estimate.rst
.. _tree_trials: tree_trials.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _release_1_2_1: release_1_2_1.rst
.. _releases_rebuilt: releases_rebuilt.rst
.. _sram_access_power: sram_access_power.rst
.. _reset_commit_sweep: reset_commit_sweep.rst
.. _spares: spares.rst
.. _brx16_first_placement: brx16_first_placement.rst
.. _release_1_3: release_1_3.rst
.. _insertion_delay: insertion_delay.rst
.. _reset_bypass: reset_bypass.rst
.. _derivative_power: derivative_power.rst
.. _release_1_4: release_1_4.rst
.. _release_1_5: release_1_5.rst
.. _shared_rtl_faults: shared_rtl_faults.rst
