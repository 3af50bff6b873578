Placement at one lane
=====================

This run took the RTL at one lane through synthesis and placement repair with ``make ci`` on a clean checkout of
commit ab95f1e (8 threads, 7 min 54 s for the whole test command). It is the trial netlist's placement on the
frozen-to-be floorplan.

Result
------

==================================  ==================================
Item                                Figure
==================================  ==================================
Synthesized cells                   25,537 (447,549 um2, macros 466,131 um2)
Placed cells after repair           29,137
Core                                2,602.6 x 650.2 um, 54.0% at 4:1
Design area after repair            1,014,791 um2 (60%)
WNS / TNS, slow corner, ideal       +0.949 ns / 0
Hold before the tree                -0.663 ns (repaired after the tree)
Scan chains                         7 x 743 core_clk flops, 72 link_clk flops
Sliced registers                    432, each on its own slice
Floorplan and scan check            12,019 items passed, 0 failed
Equivalence with the RTL            proved
Early sign-off                      lock, sdc, constrained and exceptions pass in both modes
==================================  ==================================

Worst paths
-----------

The worst ``core_clk`` path at placement is the butterfly's product sum, from a partial-product register to the
32-bit sum register, 37 cells deep with 0.95 ns to spare:

::

   Startpoint: u_fft.pipe_product_q_low[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_fft.pipe_sum[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      0.455    0.455 v u_fft.pipe_product_q_low[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      ...
      0.181    6.948 ^ u_fft._06929_/Y (sg13g2_xnor2_1)
               6.948   data arrival time
               7.898   data required time
               0.950   slack (MET)

The worst path of each group at placement:

=============  ==================================================  ========
Group          Endpoint                                            Slack
=============  ==================================================  ========
core_clk       ``u_fft.pipe_sum[31]``                              +0.950
link_clk       ``scan_out[7]``                                     +6.813
path delay     ``u_out_fifo.tdata_q[26]`` (storage crossing)       +5.125
asynchronous   ``u_core_rst_sync.stage1_q`` (reset port)           +2.694
=============  ==================================================  ========

Region densities
----------------

::

   region         free um2   placed um2    placed  planned um2   planned
   transform        246660        91023     36.9%        84555     34.3%
   detection         80726        27096     33.6%        43774     54.2%
   front            169208        88799     52.5%        97569     57.7%
   lanes            305324       157216     51.5%       100556     32.9%
   doppler          171753        84720     49.3%        76419     44.5%
   report           252278        99807     39.6%       107585     42.6%

Every region's planned cells stay under 60% of its free area. The front region, with the canceller and the stream
decoder, is the fullest at 57.7%.

Not checked here
----------------

Hold, clock skew, routing, IR drop and the slice positions after routing need the clock tree and the routed layout,
and are judged in the first full sign-off run.
