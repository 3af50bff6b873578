First placement of the full RTL
===============================

This run took the first complete RTL (``LANES`` = 2) through synthesis and the layout stages up to placement repair.
It set the outline that the floorplan stage computes from the synthesized area, and it showed that two regions of
the plan are over their density budget.

Synthesis
---------

Synthesis gave 33,234 cells, 6,905 of them registers, and 1,051,855 um2 with the macros (585,879 um2 of cells). By
its own estimate the core clock is missed by 0.03 ns, on the path from ``link_rst_n`` into
``u_out_fifo.u_link_rst_core``, which the crossing bound of one core period governs.

========================  ======  =========
Unit                      Cells   Area um2
========================  ======  =========
``u_fft``                  5,787   236,797
``g_lane[0].u_lane``       5,291    87,859
``g_lane[1].u_lane``       5,311    87,816
``u_doppler``              3,619    93,663
``u_canceller``            3,366    46,085
``u_out_fifo``             2,547    71,069
``u_cluster``              2,293    38,401
``u_report``               1,619    23,932
``u_stream_in``            1,114    23,134
========================  ======  =========

Unit areas include their macros. The count is near the planned 32,000, so ``LANES`` stays at 2.

Floorplan and placement
-----------------------

The core is (585,879 + 466,131) / 0.54 = 1,948,000 um2, which gives 2,785.9 x 699.3 um at 4:1. The six macros sit
at the plan's shares, and the closest pair (hit map and slot state) is 99 um apart. All 6,905 registers became scan
flops and were stitched into seven chains of 976 or 977 ``core_clk`` flops and one of 72 ``link_clk`` flops. The 656
sliced registers stayed on their slices.

=================================  ===================
Step                               Result
=================================  ===================
Global placement                   overflow 0.0996, WNS +0.275 ns
Placement repair, all groups       WNS +0.109 ns, TNS 0
Placement repair, ``core_clk``     WNS +0.339 ns
Hold, before the clock tree        -0.491 ns
Cells and macros                   1,185,441 um2 (61%)
=================================  ===================

The worst paths are the reset crossings from ``link_rst_n`` into ``u_out_fifo.u_link_rst_core``. Their input budget
of 8.0 ns (40% of the link period) leaves 0.51 ns of the core period that bounds them, so the synchronizer must stay
next to the north pins.

Region densities
----------------

The region-density script measures each region of the plan in the placed design.

==========  ==========  =======  ========  ==================
Region      Free um2    Placed   Planned   In the plan
==========  ==========  =======  ========  ==================
transform   308,127     41.8%    27.5%     41%
detection   86,856      43.5%    64.1%     33%
front       194,819     50.2%    50.6%     50%
lanes       359,730     56.9%    55.7%     50%
doppler     119,090     52.7%    95.9%     46%
report      393,958     45.5%    28.3%     24%
==========  ==========  =======  ========  ==================

``Planned`` is the area of the region's own units over its free area. ``u_doppler`` has 93,700 um2 against the
51,000 um2 of the plan, and ``u_cluster`` 38,400 um2 against 26,000 um2 for detection with the hit map, so both
regions are over the plan's 60%. The placer spreads these units into their neighbours, so the densities that it
places stay at 53% and 44%. Either the least-squares fit and the allocator come down in size, or the plan moves the
Doppler region's boundary east into the report region, which is at 28%.

Checks
------

- The floorplan check passed all items, and it caught each of four faults put into this layout on purpose.
- Each stage's own checks (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an
  unconnected supply) were seen to stop a stage once, on inputs broken on purpose for that test.
- The placed netlist, with the scan outputs removed and ``scan_en`` held at 0, was proved equal to the RTL.
- The early run of the sign-off command on the placed DEF passed its constraint, crossing and exception checks in
  both modes. It noted that the hold cut at the link-up synchronizer was a false path inside one clock. Since that
  synchronizer resamples a core_clk register, the constraints now leave it out of the crossings, and the early run
  finds no exception inside one clock.
- The same stage scripts ran in OpenROAD itself from the same netlist, to WNS -0.066 ns and TNS -0.208 ns after
  placement repair.

Not checked
-----------

The design is not routed, so congestion, DRC and the distance of each sliced register from its slice after routing
are not measured. Hold is not repaired before the clock tree. The early run used a design description written for
it, since the project's own was not there yet.
