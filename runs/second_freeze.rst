Second RTL freeze and sign-off run
==================================

These runs took the RTL with the fixes of the second design review (R10 to R13: bit timing recovery in the lanes,
sidelobe masking in the allocator, trackers that decay and are released below a programmed level, and a one-step
report count across the output FIFO) from synthesis to a whole sign-off run. The run that gives the figures below
is ``second_freeze`` (``make signoff BUILD=build/be SIGNOFF_ARGS=--record``, at commit d99afb4 for the layout).

Size and outline
----------------

Synthesis grew from 25,537 to 27,598 cells. The allocator's candidate list took 1,309 of them and 26,900 um2, the
lane's timing loop 579, the canceller 137.

==========================  ==================  ==================
Figure                      ``first_route``     ``second_freeze``
==========================  ==================  ==================
Synthesized cells           25,537              27,598
Cell area at the floorplan  447,759 um2         483,995 um2
Core                        2,602.56 x 650.16   2,659.68 x 661.50
Starting utilization        54.0%               54.0%
Placed cells, no fill       32,399              34,758
Setup slack, slow (ns)      +0.850              +1.017
Hold slack, fast (ns)       +0.099              +0.089
Wire length (mm)            1,663.0             1,827.5
Power, workload (mW)        21.30               22.58
==========================  ==================  ==================

A trial placement on the first outline (2,602.56 x 650.16 um) met timing with 0.41 ns to spare, and a first whole
sign-off run on it passed every group it reached. Continuous integration then failed the floorplan check:

::

    FAIL floorplan: utilization 56.15%, the target is 54%

The outline had been frozen with the RTL, and the fixes came after. We stopped that run in its DRC deck, froze the RTL
again with the fixes, and let the floorplan stage size the outline from the new netlist at 54% and 4:1
(``flow/settings.tcl``, the plan's Outline section). The same change left the detection region planned at 86% of its
free area, so the detection and front regions now start at 0.19 of the width (57.4% and 45.1%, the plan's Regions).

Stages
------

The flow's own figures, with the slow and fast corners loaded together.

======================  ========  =======  =========  ==============  =============================================
Stage                   WNS (ns)  TNS      Hold (ns)  Area (um2)      Notes
======================  ========  =======  =========  ==============  =============================================
7 placement repair      +0.646    0.000    -0.667     1,058,179       ideal clocks, hold not repaired
8 clock tree            +0.676    0.000    +0.045     1,115,614       483 hold buffers
9 global route          +0.801    0.000    +0.065     1,120,485       426 hold buffers, 7 edges over adjusted capacity
10 detailed route       +0.683    0.000    +0.053     1,120,485       no violation, no antenna fault
12 ECO                  +0.683    0.000    +0.068     1,122,429       265 hold buffers, routed again clean
======================  ========  =======  =========  ==============  =============================================

The last global route left 7 gcell edges over the router's adjusted capacity and none short of real tracks (the first
routed layout had none); detailed routing finished without a violation.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 173 s
    PASS  crossings    6 of 6 items passed, 105 s
    OPEN  mutants      1 of 2 items passed, 1558 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2778 s
    SIGNOFF OPEN syenite_brx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

The crossings check lists the report count, the read pointer, the restart request and acknowledge as synchronizers,
and the FIFO storage as data qualified by the report count, now read into ``sent_q`` as well.

=====  ===============  ===========  ==========================================================================
Mode   Check            Slack (ns)   Path
=====  ===============  ===========  ==========================================================================
func   slow setup       +1.017       ``u_fft.select_capture1`` to ``u_fft.pipe_product_i_low[23]``
func   slow hold        +0.288       ``g_lane[0].u_lane.state_write_data[62]`` to ``u_doppler.g_record[1].stored[37]``
func   typical setup    +3.778       as at the slow corner
func   typical hold     +0.174       ``u_doppler.g_record[6].stored[25]`` to ``u_doppler.g_record[1].stored[16]``
func   fast setup       +4.296       ``s_axis_tdata[21]`` to ``u_stream_in.beat_data_q[21]``
func   fast hold        +0.089       ``u_doppler.g_record[2].stored[25]`` to ``u_doppler.g_record[0].stored[25]``
shift  slow setup       +14.676      ``core_rst_n`` to ``u_canceller.u_datapath_icg.u_cell/GATE``
shift  hold             as in func   at every corner
=====  ===============  ===========  ==========================================================================

==============================  ===================================================================
Check                           Result
==============================  ===================================================================
IR drop, static                 VDD 0.516 mV (0.04%), VSS 0.974 mV (0.08%), fed at the TopMetal1 pins
Power                           22.58 mW in the workload run, 8.65 mW of it in the clock tree
DRC (kit deck, extra rules)     no marker, 3 of 3 items
LVS                             13 of 13 items
Routing and antennas            no router violation, no antenna fault
Equivalence                     5,728 of 5,728 registers proved; the RTL check rests 131 of 18,227
                                points on 20,000 random cycles
Clock skew                      0.220 ns (slow), 0.138 ns (typical), 0.097 ns (fast) over 5,658
                                registers; insertion 2.11, 1.32 and 0.87 ns
Sliced registers                432, every one on its own slice's rows
Scan flush, final netlist       8 chains pass, and the swapped pair in chain 3 is caught
Four-state reset                RTL and final netlist pass, and both planted faults are caught
==============================  ===================================================================

Bench run time
--------------

In this run the twelve bench runs took 49 s together, beside the other checks, and sign-off noted that more than
40 s slows the gate and mutant runs. One after the other on an idle machine they took 43.5 s. ``strong`` then ran its
beacon at 32 instead of 64 samples per bit (the bit clock slips after 13 bits instead of 15) and checks its bits from
bit 24, and the twelve runs took 35.8 s. The same commit added the comb of weak tones to ``bins`` that fills the
candidate list (see ``mutants``). Bench, coverage, gate simulation and mutants were run again on the final cases
(``signoff run --only bench,coverage,mutants,gatesim -D build=build/be``), with the results in ``mutants``.

Not checked
-----------

- The kit's antenna deck in its stricter form was not run.
- The IR drop is fed at every TopMetal1 pin, as the plan states. Feeding it from the chip's own bumps would give
  more drop.
- The SRAMs have no fast view at -40 C, so the flow uses their -55 C view at the fast corner.
