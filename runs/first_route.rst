Routed layout and sign-off run
==============================

These runs took the one-lane design (``LANES = 1``, 25,537 synthesized cells) from a clean build through all
thirteen layout stages to the GDS and the hand-off views, and then through the whole sign-off run and the project's
own checks (``make signoff``). The core is 2,602.6 x 650.2 um at 54% starting utilization. The final layout holds
32,399 cells without fill and has 63.6% of the core in cells and macros.

Stages
------

The flow's own figures for the last run, with the slow and fast corners loaded together. Placement repair is timed
with ideal clocks, the clock tree and global route stages on wire estimates, and the routed stages on extracted
parasitics scaled to each corner.

======================  ========  =======  =========  ==============  =============================================
Stage                   WNS (ns)  TNS      Hold (ns)  Area (um2)      Notes
======================  ========  =======  =========  ==============  =============================================
7 placement repair      +0.964    0.000    -0.663     1,014,417       ideal clocks, hold not repaired
8 clock tree            +0.568    0.000    +0.045     1,070,502       202 balance buffers, 486 hold buffers
9 global route          +0.797    0.000    +0.058     1,075,100       no overflow, 315 hold buffers
10 detailed route       +0.657    0.000    +0.038     1,075,105       no violation, no antenna fault
12 ECO                  +0.656    0.000    +0.059     1,076,822       236 hold buffers, routed again clean
======================  ========  =======  =========  ==============  =============================================

The whole build, from synthesis to the views, takes about four minutes on 8 threads, and the sign-off run about
37 minutes, most of it in the kit's DRC deck with its extra rules.

Sign-off
--------

The first whole run ended with three failures:

::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1074 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for syenite_brx: run once with --record, and commit it
    SIGNOFF FAIL syenite_brx (not signed off): 27 passed; failed: mutants, crossings, record

- The configuration had no crossing entries yet. It now lists the FIFO pointers and the restart handshake as
  synchronizers, each reset port into the other domain's reset synchronizer as a reset crossing in the functional
  mode, and the FIFO storage that the link side reads as qualified data, each with the plan's reason. The crossings
  check then passed all 6 items.
- ``make signoff SIGNOFF_ARGS=--record`` wrote ``runs/signoff.csv``.
- The mutant score belongs to the bench. It stands in ``signoff/pending``, and ``mutants`` records its survivors.

Between the second and the third run, Metal2 went from 0.65 to 0.6 of reserve at global route, which removed the
last edge of overflow (``global_route``). The last run ended as follows:

::

    PASS  drc          3 of 3 items passed, 2332 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN syenite_brx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
    faults, record

===========================  ==============  ==============
Figure                       Second run      Last run
===========================  ==============  ==============
Global route overflow        1 edge          none
Setup slack (ns)             +0.880          +0.850
Hold slack (ns)              +0.096          +0.099
Wire length (mm)             1,664.7         1,663.0
Cell area (um2)              611,108         610,691
Power (mW)                   21.30           21.30
===========================  ==============  ==============

Worst paths
~~~~~~~~~~~

Worst setup and hold slack of each mode and corner in the last run, from sign-off's own extraction.

=====  ===============  ===========  ==========================================================================
Mode   Check            Slack (ns)   Path
=====  ===============  ===========  ==========================================================================
func   slow setup       +0.850       ``g_set[0].u_doppler_mem.u_macro`` to ``u_doppler.capture[0][7]``
func   slow hold        +0.300       ``u_doppler.g_record[3].stored[64]`` to ``u_doppler.g_record[0].stored[64]``
func   typical setup    +2.947       ``core_rst_n`` to ``u_core_rst_sync.stage2_q``
func   typical hold     +0.181       ``u_doppler.g_record[3].stored[64]`` to ``u_doppler.g_record[0].stored[64]``
func   fast setup       +3.624       ``core_rst_n`` to ``u_core_rst_sync.stage2_q``
func   fast hold        +0.099       ``u_out_fifo.g_row[7].storage_q[23]`` to ``u_out_fifo.g_row[0].storage_q[21]``
shift  slow setup       +16.151      ``core_rst_n`` to ``u_fft.mem_write_data[1][0]``
shift  slow hold        +0.300       as in func
shift  typical setup    +19.107      ``core_rst_n`` to ``u_fft.mem_write_data[1][0]``
shift  typical hold     +0.181       as in func
shift  fast setup       +20.790      ``core_rst_n`` to ``u_fft.mem_write_data[1][0]``
shift  fast hold        +0.099       as in func
=====  ===============  ===========  ==========================================================================

The setup path at the slow corner is the Doppler memory's read into its capture register, as the plan's budget
expects. About 1.2 ns of the period is left after the memory's clock to output, and the layout keeps 0.85 ns of it.

Other results
~~~~~~~~~~~~~

==============================  ===================================================================
Check                           Result in the last run
==============================  ===================================================================
IR drop, static, typical        VDD 0.565 mV (0.05%), VSS 0.465 mV (0.04%), fed at the TopMetal1 pins
Power                           21.3 mW in the workload run
DRC (kit deck, extra rules)     no marker, 3 of 3 items
LVS                             13 of 13 items
Routing and antennas            no router violation, no antenna fault
Clock skew, slow                0.168 ns over 5,201 registers, 0.084 ns from the mean at most
Clock skew, typical             0.111 ns, clock pins at 53.3 ps at most
Clock skew, fast                0.084 ns
Insertion delay, core_clk       2.12 ns (slow), 1.32 ns (typical), 0.88 ns (fast), mean of the registers
Sliced registers                432, every one on its own slice's rows
Scan flush, final netlist       8 chains pass, and the swapped pair in chain 3 is caught
Four-state reset                RTL and final netlist pass, and both planted faults are caught
==============================  ===================================================================

The picture of the routed design and the map of global-route use are made by ``make pictures``. The map counts each
wire of the global routes against the adjusted track count of its layer, without the tracks that the power grid
takes or gives back at gcell edges, so it shows 13 gcells (0.05%) at or over their capacity where the router
itself counts none. The busiest region is the transform band and the lane below the slot-state memory.

Not checked
-----------

- The kit's antenna deck in its stricter form was not run. The SRAMs' LEF views carry antenna areas, so the
  router's antenna check covers their pins.
- The IR drop is fed at every TopMetal1 pin, as the plan states. Feeding it from the chip's own bumps would give
  more drop.
- The SRAMs have no fast view at -40 C, so the flow uses their -55 C view at the fast corner.
