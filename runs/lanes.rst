Lane count from the first synthesis
===================================

The specification plans two lanes and accepts one to three after trial synthesis, with ``LANES`` set to come nearest
32,000 placed cells. We synthesized the full RTL at each lane count and took one and two lanes through placement
repair with the same scripts (``make place LANES=N``), at the commit that added the flow-level reset bounds.

Cells by unit
-------------

Synthesized cells by unit at the slow corner. The per-slot memories form one set at one or two lanes and two sets at
three lanes (nine macros).

======================  ========  ========  ========
Unit                    LANES=1   LANES=2   LANES=3
======================  ========  ========  ========
``brx_lane`` (each)     5,347     5,293     5,273
``brx_fft``             5,782     5,796
``brx_canceller``       3,351     3,376
``brx_doppler``         2,822     3,599     4,716
``brx_cluster``         1,662     2,295     3,205
``brx_out_fifo``        2,544     2,538
``brx_report``          1,214     1,640
``brx_stream_in``       1,125     1,115
``brx_time``            564       567
``brx_hitmap``          393       397
``brx_config``          193       207
Total synthesized       25,543    33,218    41,238
Placed (after repair)   29,223    38,209    not placed
======================  ========  ========  ========

The placed count holds the synthesized cells plus the tie cells, port buffers and repair buffers of placement repair
(about 5,000 at two lanes). The clock trees and hold buffers will add more. Three lanes were not placed, since they
would need a second set of per-slot macros and a larger strip, and their synthesized count alone is already 9,000
over the target.

Decision
--------

One lane comes nearest the target: 29,223 placed cells, 2,777 under 32,000, against 6,209 over at two lanes. We
therefore set ``LANES = 1`` as the default of ``syenite_brx``. The design keeps every unit and both lane-count
dependent features (the per-set sharing of the slot-state, decoded-bits and Doppler memories by cycle parity), and the
parameter still builds at two and three lanes. At one lane the block serves 8 slots and the strip is
(447,759 + 466,131) / 0.54 um2, or 2,603 x 650 um of core.

=======================  ============  ============
Placement repair         LANES=1       LANES=2
=======================  ============  ============
Core                     2,603 x 650   2,784 x 699
WNS (ns)                 +0.907        +0.360
TNS                      0             0
Hold before the tree     -0.657        -0.445
=======================  ============  ============
