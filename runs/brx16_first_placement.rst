First placement of Syenite-BRX-16
=================================

This run took the derivative (``syenite_brx16``, the block at two lanes) from its first synthesis through placement
repair and global route on its own floorplan. It was built from commit 2d81f58 with ``make DESIGN=syenite_brx16
THREADS=8 synth place``, then ``check-floorplan placed-paths build/syenite_brx16/placed.png
build/syenite_brx16/congestion.png`` (which runs the stages up to ``9_global_route``), and ``early``, ``equivalence``
and ``scan-flush four-state`` on the placed netlist. Every figure below comes from that build.

Synthesis
---------

Synthesis gave 35,383 cells, 7,431 of them registers, and 1,092,256 um2 with the macros. The floorplan stage counts
626,296 um2 of standard cells and 466,131 um2 of macros. The plan's estimate of 620,000 um2 after synthesis is 1%
low, and its estimate of about 42,500 placed cells is 3% high (41,133 placed after repair, spares included).

The units differ more from the plan than the total does. The plan sized the lanes region for about 18,000 lane cells
(some 300,000 um2), but the two lanes synthesize to 11,714 cells and 191,520 um2, about 36% less. The Doppler fit
takes 93,893 um2 against the 51,000 um2 of its region's budget, 84% more. The unit table of the plan's section on
units gives the older per-unit counts.

=====================================  ============  =========  ============
Unit                                   Plan, cells   Cells      Area um2
=====================================  ============  =========  ============
``u_stream_in``, ``u_config``,         1,500         1,413      37,246
``u_time``
``u_canceller``                        4,000         3,509      47,130
``u_fft``                              7,000         5,795      236,987
``u_hitmap``, ``u_cluster``            1,500         4,094      163,770
``g_lane[0].u_lane``                   5,000         5,866      95,879
``g_lane[1].u_lane``                   5,000         5,848      95,641
``u_doppler``                          3,000         3,644      93,893
``u_report``, ``u_out_fifo``           3,500         4,128      94,632
wrappers, synchronizers and top        500           1,086      227,079
Total                                  31,000        35,383     1,092,256
=====================================  ============  =========  ============

Unit areas include their macros (the hit map, and the three per-slot memories among the wrappers). After placement
repair the design holds 41,133 cells: 33,822 in the units, 6,607 repair, port and tie buffers, and 704 spares.

Outline and floorplan
---------------------

The core is (626,296 + 466,131) / 0.54 = 2,023,000 um2, which the floorplan stage lays out as 2,846.88 x 710.64 um
(54.00%, 4:1). The die is 2,867.04 x 733.32 um. The plan's estimate was about 2,840 x 710 um.

The edges, pin spans, orientations and pin bands are those of the 8-slot block. The lanes region runs from 0.440 to
0.740 of the strip (0.30 instead of the plan's 0.32) with only the slot-state memory over it. Lane 0's mixer slices take
the west 0.55 of the memory's width and lane 1's the rest and the 63 um east of it (the region reaches 70 um past the
memory), which gives each lane about the same free area. The Doppler memory (south) and the decoded-bits memory (north)
start at 0.740. The Doppler region reaches up to 0.54 of the core height above its memory, and the report region takes
the rest of the east end.

We narrowed the lanes region because, at 0.32, the Doppler and report units would need about 375,000 um2 of free
area east of the lanes at 60%, where only 360,000 um2 are left. At 0.30 the lanes stay at 42% and the east end has
401,000 um2.

Region densities
----------------

Measured by the region-density script (``make DESIGN=syenite_brx16 check-floorplan``) on the placed DEF. ``Planned`` is
the area of the region's own units over its free area, and ``placed`` is all that the placer put there.

==========  ==========  ==========  =======  ===========  ========
Region      Free um2    Placed um2  Placed   Planned um2  Planned
==========  ==========  ==========  =======  ===========  ========
transform   224,950     101,258     45.0%    84,854       37.7%
detection   164,407     68,448      41.6%    88,111       53.6%
front       252,888     127,761     50.5%    96,573       38.2%
lanes       513,752     301,375     58.7%    217,449      42.3%
doppler     204,324     82,218      40.2%    114,514      56.0%
report      196,654     96,365      49.0%    110,849      56.4%
==========  ==========  ==========  =======  ===========  ========

Every region is under 60% by both measures. With the Doppler region at half the core height it was planned at
62.5%. The lanes region is the fullest as placed (58.7%), since the placer spreads the front and detection units
into it.

The floorplan and scan check passed all 26,247 items, and its test caught each of the six faults it puts in. The
seven ``core_clk`` chains hold 1,051 or 1,052 flops and chain 7 holds 70 ``link_clk`` flops. The 656 sliced registers
(432 of the butterfly, 112 a lane) lie on their slices.

Spares
------

The spare stage found 32 grid tiles with at least 200 logic cells clear of the keep-out areas, and the control
units take 12 groups (each lane counts as a unit with two), so the layout has 44 groups and 704 spare cells, 1.05% of
the standard-cell area. The plan expected about 900. No tile over the lanes region qualifies, because each lane's
mixer slices span its whole part of that region from the south edge to the memory's pin band, and the slices with
their 20 um margin are kept out.

Placed timing
-------------

Slow corner, functional mode, scan flops and clock gates in, 5% derates, the constraints' uncertainty and the
placement's wire estimate (``make placed-paths``). Nothing fails. The worst ``core_clk`` path has +0.748 ns, so
placed timing is within the plan's 5% of the period.

=============  ========  ========================================  ================================================
Group          Slack ns  Start                                     End
=============  ========  ========================================  ================================================
core_clk       +0.748    ``g_lane[0].u_lane.head_claim_q``         ``g_lane[0].u_lane.clock_next_q[22]``
core_clk       +0.792    ``g_lane[0].u_lane.head_claim_q``         ``g_lane[0].u_lane.clock_carry_q``
core_clk       +0.812    ``u_doppler.read_pointer[1]``             ``u_report.word_q[20]``
core_clk       +0.817    ``g_lane[1].u_lane.mix_zq_q[0]``          ``g_lane[1].u_lane.frequency_next_q[23]``
core_clk       +0.840    ``g_lane[0].u_lane.mix_zq_q[2]``          ``g_lane[0].u_lane.frequency_next_q[23]``
core_clk       +0.863    ``u_report.kind_q[0]``                    ``u_report.word_q[3]``
core_clk       +0.916    ``u_canceller.step[4]``                   ``u_canceller.accumulator[18]``
core_clk       +0.993    ``u_fft.select_capture1``                 ``u_fft.pipe_product_i_high[22]``
link_clk       +6.601    ``m_axis_tready``                         ``u_out_fifo.sent_q[3]``
asynchronous   +2.373    ``u_core_rst_sync.stage2_q``              ``u_fft.g_mem[0].mem_write_data[20]`` (reset)
path delay     +4.707    ``u_out_fifo.g_row[2].storage_q[13]``     ``u_out_fifo.tdata_q[13]`` (storage crossing)
=============  ========  ========================================  ================================================

Every name is below ``u_brx.``. The lane paths run from the claim flag and the mixer's product register into the bit
clock and the loop filter's next-state registers. The Doppler to report path crosses from the Doppler region into
the report region. Hold before the tree is -0.517 ns and is repaired after it.

Global route
------------

The global router ended with 3 tracks of overflow on 3 gcell edges of Metal5, all with free tracks (GRT-9010, which
the tool counts as overflow), and after the antenna repair's reroute 2 edges by 2 tracks. The wire length is
3,417 mm, with 0.0% of the die above the capacity that detailed routing can fill. After the tree and global route
the flow's timing is +0.992 ns of setup and +0.058 ns of hold.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          160262         59714           37.26%             0 /  0 /  0
    Metal3          304247        103145           33.90%             0 /  0 /  0
    Metal4          325103         95676           29.43%             0 /  0 /  0
    Metal5          466999        104547           22.39%             1 /  0 /  3
    [INFO GRT-9011] Tightest area (374.4, 288.0) (403.2, 316.8) um: 97% of what detailed routing can fill

The congestion map (``make`` target ``build/syenite_brx16/congestion.png``) counts 32% of the routing cells over 50%,
6.25% over 80% and 14 cells at or over 100%, the busiest at 167%. The hot spots are in the butterfly band between the
transform memories, where the tightest area lies, and in the lanes region under the slot-state memory.

.. image:: ../doc/images/brx16_placed.png

.. image:: ../doc/images/brx16_congestion.png

Checks on the placed design
---------------------------

- ``make DESIGN=syenite_brx16 early``: lock, sdc, constrained and exceptions pass in both modes (SIGNOFF PARTIAL, as
  an early run ends).
- ``make DESIGN=syenite_brx16 equivalence``: the placed netlist is equivalent to the RTL of ``syenite_brx16``, with
  ``scan_en`` held at 0 and the scan outputs removed.
- ``make DESIGN=syenite_brx16 scan-flush four-state``: all eight chains flush (1,308 shifts), the swapped scan inputs
  in chain 3 were caught, and the four-state reset runs pass on the RTL and the netlist, each with its fault caught.
- The 8-slot flow, run on the same commit, gives the same databases as before through scan stitching. Its spare stage
  now finds 31 tiles and places 41 groups instead of release 1.2's fixed 44, and its floorplan check passes.

First whole pass
----------------

The same layout was taken on to GDS and views on commit 05142ab (``make DESIGN=syenite_brx16 THREADS=8 views`` and
``chip-feeds``), and signed off with ``signoff run signoff/syenite_brx16.toml -j 8 --out build/signoff-brx16`` in 53
minutes. The verdict is SIGNOFF FAIL, with 21 groups passed. Every physical group passed: placement, structure,
grid, antenna, crossings, equiv, rtl, macros, parasitics, electrical, slack, corners, clocks, sdc, constrained,
exceptions, routing, lvs and drc (0 violations).

=================================  ===========
Figure                             Sign-off
=================================  ===========
Setup slack, slow, func (ns)       +1.075
Hold slack, fast, func (ns)        +0.087
Clock skew and latency (ns)        0.271 and 2.501
Placed cells                       44,815
Cell and macro area (um2)          1,308,709
Wire length (mm)                   2,540.9
Die area (mm2)                     2.1025
=================================  ===========

The failed groups all lack something that this build does not have yet. The derivative's testbench
(``tb/syenite_brx16_tb.sv``) and its cases (``tests/cases/brx16``) are not on this branch, so bench, gatesim,
coverage, mutants, power and ir stop with an error, design fails on the missing file and folder, and goals has no
``power_mw`` or ``bench_transform_cycles`` to judge. The record group fails because ``runs/signoff.csv`` has no row
for ``syenite_brx16``. The layout check passes on the final DEF, where the lanes region holds 64.4% of its free area
after the tree and hold repair.

Not checked
-----------

Synthesis still drops the crossing bound to the synchronizers' first stages (SDC-002 on ``get_pins``), at both
levels, and reports -1.107 ns on ``u_out_fifo.commit_gray_q[0]`` to ``u_commit_sync.stage1_q[0]`` for that reason.
The IR drop, the power figure, the bench and its workload, the clock skew and view checks of the project, the known
risks and the integration figures were not run on the derivative.
