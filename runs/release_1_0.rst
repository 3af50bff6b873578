Release 1.0 sign-off run
========================

The run ``release_1_0`` is ``make signoff BUILD=build/syenite_brx THREADS=8 SIGNOFF_ARGS=--record`` on a clean
checkout of commit 42a188a. It builds the layout and the hand-off views from nothing, runs the whole sign-off, and then
the project's own checks: the scan flush and the four-state reset on the final netlist, the layout check, the clock
skew, the read-back of the views, the current density, the known risks, the integration figures and the chip grid
trial. It renewed ``runs/signoff.csv``, whose 14 figures came out as in ``second_freeze``.

The RTL, the constraints and the flow are those of ``second_freeze``, and the layout came out the same, cell for cell
and figure for figure. What changed is around it:

- the testbench drives its inputs on the falling edge with constant delays, ``rate400`` runs across frame 128,
  ``link_reset`` fills the FIFO under a stalled link while the next report waits for room, and the link reset rule
  bounds the lost reports by the FIFO's room and what was seen at the port (Syenite-BRX testbench, Link reset runs),
- ``release`` claims both trackers again after their release (run record Mutant check),
- the IR check is fed only where the chip's assumed TopMetal2 straps cross the block's TopMetal1 straps (the plan's
  Power grid), and the currents are held to the technology LEF's limits,
- ``make views`` writes an SDC for each mode, and new checks read the views back, build the assumed chip grid over
  the abstract, and measure the design's known risks (run record Known risks on the final layout).

Verdict
-------

::

    PASS  slack        42 of 42 items passed, 199 s
    PASS  ir           2 of 2 items passed, 974 s
    OPEN  mutants      1 of 2 items passed, 1552 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2780 s
    SIGNOFF OPEN syenite_brx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

The mutant draw over all modules catches 25 of 30 against the 26 required, and is the one open item
(``signoff/pending``). The run across frame 128 catches survivor 22. Of the other five, three cannot change an output
at the ports and two change one only where the interface specification leaves the outcome free (run record Mutant check).
The block is therefore not signed off.

Before and after
----------------

============================================  ==================  ==================
Figure                                        ``second_freeze``   ``release_1_0``
============================================  ==================  ==================
Checks passed                                 28                  28
Mutants, all draw (of 30)                     24                  25
Mutants, control draw (of 20)                 17                  18
Bench, twelve runs (cycles)                   2.77 million        4.18 million
Bench, time in the sign-off group             49 s                49 s
Setup slack, slow (ns)                        +1.017              +1.017
Hold slack, fast (ns)                         +0.089              +0.089
IR drop, VDD and VSS (mV)                     0.516 and 0.974     0.520 and 0.985
IR feed points                                every TopMetal1     245 and 216 chip
                                              pin                 crossings
Power, workload (mW)                          22.58               22.58
Placed cells, no fill                         34,758              34,758
Wire length (mm)                              1,827.5             1,827.5
DRC, LVS, routing, antennas                   clean               clean
============================================  ==================  ==================

The IR drop barely moves with the feed points, because it lies in the Metal1 rails and the via stacks between the
TopMetal1 straps, 75 um apart, and not along the straps.

Worst paths
-----------

The worst path of each mode and corner over every path group, as the sign-off timing reports them. The asynchronous
group holds the recovery and removal checks and the bounded paths from the reset ports. The slack check passed all
42 items.

=====  =======  ======  ===========  ============  ===================================================================
Mode   Corner   Check   Slack (ns)   Group         Path
=====  =======  ======  ===========  ============  ===================================================================
func   slow     setup   +1.017       core_clk      ``u_fft.select_capture1`` to ``u_fft.pipe_product_i_low[23]``
func   slow     hold    +0.288       core_clk      ``g_lane[0].u_lane.state_write_data[62]`` to
                                                   ``u_doppler.g_record[1].stored[37]``
func   typical  setup   +2.744       asynchronous  ``core_rst_n`` to ``u_core_rst_sync.stage2_q``
func   typical  hold    +0.174       core_clk      ``u_doppler.g_record[6].stored[25]`` to
                                                   ``u_doppler.g_record[1].stored[16]``
func   fast     setup   +3.443       asynchronous  ``core_rst_n`` to ``u_core_rst_sync.stage2_q``
func   fast     hold    +0.089       core_clk      ``u_doppler.g_record[2].stored[25]`` to
                                                   ``u_doppler.g_record[0].stored[25]``
shift  slow     setup   +13.995      asynchronous  ``core_rst_n`` to ``u_stream_in.beat_data_q[5]``
shift  slow     hold    +0.288       core_clk      as in ``func``
shift  typical  setup   +17.677      asynchronous  ``core_rst_n`` to ``u_stream_in.beat_data_q[5]``
shift  typical  hold    +0.174       core_clk      as in ``func``
shift  fast     setup   +19.789      asynchronous  ``core_rst_n`` to ``u_stream_in.beat_data_q[5]``
shift  fast     hold    +0.089       core_clk      as in ``func``
=====  =======  ======  ===========  ============  ===================================================================

The record of ``second_freeze`` gave the worst path of ``core_clk`` at the typical and fast corners and in ``shift``.
In this run those are +3.778 ns (typical), +4.240 ns (fast, ``u_cluster.g_list[4].stored[3]`` to ``scan_out[0]``)
and +14.676 ns (``shift``, slow, ``core_rst_n`` to the canceller's clock gate). The worst ``link_clk`` setup path is
``m_axis_tready`` to ``u_out_fifo.sent_q[3]`` at +6.724 ns (slow).

Other checks
------------

==============================  ===================================================================
Check                           Result
==============================  ===================================================================
Equivalence                     final netlist against synthesis: all 5,728 registers and 35 outputs
                                proved; against the RTL: 5,591 of 5,722 registers proved, and 131
                                of 18,227 compare points rest on 64 random runs of 20,000 cycles,
                                which found no difference
Clock skew                      0.220 ns (slow), 0.138 ns (typical), 0.097 ns (fast) over 5,658
                                registers; insertion 2.11, 1.32 and 0.87 ns
Sliced registers                432, every one on its own slice's rows
Scan flush, final netlist       8 chains pass, and the swapped pair in chain 3 is caught
Four-state reset                RTL and final netlist pass, and both planted faults are caught
Views read back                 abstract and three Liberty views pass, every arc within 2 ps of the
                                block's timing, and the three bad copies are caught
Current density                 worst ratio 0.28 (VSS, Metal1, bound at minimum width)
Chip grid trial                 245 and 216 TopVia2 arrays, one on every pin strap from each strap
Known risks                     every figure as in the run record Known risks on the final layout
==============================  ===================================================================

Not checked
-----------

- The kit's antenna deck in its stricter form was not run.
- The SRAMs have no fast view at -40 C, so the fast corner uses their -55 C view.
- The IR drop holds every chip crossing at the supply. The drop in TopVia2, in the chip's TopMetal2 and from its pads
  is the chip's.
- The sign-off command notes that it did not check density in the DRC deck, that its routing checker skips some of
  the LEF's LEF58_ENCLOSURE rules, that it held nets with a non-default rule to the LEF's spacing, that the kit's
  extraction rules are nominal (the slow and fast corners scale their capacitance by 1.12 and 0.88), and that the
  workload power leaves out glitches.
- The equivalence with the RTL is not a full proof: 131 of 18,227 compare points rest on random cycles.
- The bench's twelve runs took 49 s in all in the bench group, over the 40 s that the sign-off command allows
  before it notes that gate simulation and the mutant check become slow.
