Clock tree with balanced gated branches
=======================================

The clock tree stage builds the ``core_clk`` trunk along the strip's centre line and lets the tree builder work
below its taps. These runs took the two-lane placement of ``first_placement`` (with the slices shifted row by row,
see ``global_route``) to a tree whose registers all lie within 0.3 ns of the clock's mean arrival, which is the
limit that the clock skew script holds. The one-lane design of ``first_route`` uses the same stage unchanged.

Trunk
-----

The trunk runs from the west port to the middle of the strip, splits there into branches at a quarter and three
quarters of the core width, and each branch feeds two tap points at 0.125, 0.375, 0.625 and 0.875 of the width.
Every tap point is 1,044 um of wire from the middle (976 um on the one-lane core), so the four quarters see the same
trunk delay. A ``sg13g2_buf_16`` drives up to 700 um of Metal4 and Metal5, about 120 fF of wire, which sets the
repeat distance. In the routed one-lane layout the edges at the ends of these runs are 67 to 101 ps at the slow
corner. ``scan_en`` gets the same trunk with one tap a quarter, and placement repair then buffers
below its taps for fanout.

First tries
-----------

- One call of the tree builder on the four tap nets, the gated nets and ``link_clk``. Each gate stood at a leaf of
  its tap's tree and had a tree of four levels behind it, so gated registers came a gate and a tree later than the
  others. ``report_clock_skew`` gave 1.743 ns of setup skew, from 3.014 ns at
  ``g_lane[1].u_lane.state_write_data[61]`` to 1.437 ns at the slot-state memory's ``A_CLK``. Placement repair had
  also cut the 700 um trunk nets with ``sg13g2_buf_1`` repeaters (``max_length*``), which took the taps to 3.4 ns.
- The gated nets first and the taps in a second call. The second call built across the gates (3,411 sinks below one
  tap), and setup failed by 1.85 ns.
- The tap nets alone. The gated nets then got no tree, and ``u_fft.u_pipe_gate`` drove 354 flops directly
  (9.7 ns of slew).
- One call with the tree builder's skew bound of 0.15 ns. Each tree met it, but the tool itself reported the
  registers of ``core_clk`` 1.73 ns apart, since the bound holds within a tree and not across a gate.

Fix
---

Each quarter now has two taps, one for its clock gates and one for every other sink, and the stage balances the
branches after the tree builder has run. Buffers (``sg13g2_buf_8``, about 0.1 ns each at the slow corner) go ahead
of each early clock pin until the mean late arrival of the registers behind it is within 0.05 ns of the target:

1. each clock gate, up to the latest gated group of its quarter;
2. each of the eight taps, up to the latest group of registers on any tap;
3. each SRAM clock pin, up to 0.15 ns before the registers' mean. A read path has 1.2 ns left after the SRAM's
   6.5 ns clock to output, so the lead is useful, and it stays well inside the 0.5 ns that the macro rule allows.

The gate taps drove up to 22 gates directly, which breaks the fanout limit of 8, so loads beyond eight are grouped
under buffers of their own. The trunk cells and nets are fixed and kept from repair, apart from the nets below the
``scan_en`` taps.

Results
-------

Figures from the clock skew script at the slow corner (``off``: largest distance from the registers' mean).

==========================================  ===========  ==========  ==========  =========  ==========
Tree                                        Skew (ns)    Off (ns)    WNS (ns)    Hold (ns)  Parasitics
==========================================  ===========  ==========  ==========  =========  ==========
One call, taps listed first                 not run      not run     +0.384      +0.035     placement
One call, gated nets listed first           1.285        0.735       -1.911      +0.035     placement
One call, skew bound 0.15 ns                1.412        0.737       -1.768      +0.023     placement
Two taps a quarter, balanced                0.149        0.082       +0.443      +0.029     placement
Same, after routing                         0.265        0.152       +0.534      +0.029     extracted
==========================================  ===========  ==========  ==========  =========  ==========

The first row has ``report_clock_skew``'s 1.743 ns instead. The setup misses of the second and third rows are the
trunk nets cut by ``sg13g2_buf_1`` repeaters, which the later runs keep out.

The balance added 331 buffers and put the mean insertion delay at 2.66 ns (slow, placement estimate) and
2.36 ns after routing. Hold repair after the tree added about 700 hold buffers at both corners, most of them on
SRAM inputs, which carry 0.10 ns of extra hold margin in the layout.

Not checked
-----------

The balance works on the placement estimate. After routing the trunk and the trees came out faster than estimated,
and the spread grew from 0.149 to 0.265 ns, still within the limit. A larger shift would need a second balance on
extracted parasitics in the ECO stage.
