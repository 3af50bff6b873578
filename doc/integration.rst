Syenite-BRX integration
=======================

Syenite-BRX is hardened as one flat block, ``syenite_brx``, on IHP SG13G2. It runs ``core_clk`` at 117.5 MHz
(8.51 ns) and sends its reports on the payload controller's ``link_clk`` at 50 MHz. One set of sources makes two
products: the 8-slot block, whose release 1.5 ``make views`` builds, and Syenite-BRX-16, the same RTL at two lanes
(top ``syenite_brx16``), whose release 1.2 ``make DESIGN=syenite_brx16 views`` builds (Hand-off views). What each
port does is specified in the Syenite-BRX interface, and the floorplan and budgets are derived in the Syenite-BRX
plan. Both products have the same ports, pin plan, clocks, resets and constraints. How the derivative differs is under
Syenite-BRX-16 at the end of these notes.

The figures come from the run ``release_1_5``, which is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 515b2dc. Its layout sources are those of commit e8be07e, and the later commits add only the base record of
release 1.5 and change the floorplan check. The run lays out both products from the same sources, runs the whole
sign-off of each with its own configuration, and then the project's own checks on each result, among them:

- the scan flush and the four-state reset runs of the final netlist (``make scan-flush four-state``),
- the layout check of the floorplan, pins, scan chains, slices and spare groups (``make check-layout``),
- the clock skew check at the slow, typical and fast corners, on the final database and each corner's SPEF,
- the read-back of the views (``make check-views``), the current density of the IR run (``make current-density``),
  the connected parasitics (``make spef-connected``) and the chip grid trial (``make chip-grid-trial``),
- the leakage script at the slow corner and the readers of the LEF, the final netlist, the GDS and the IR currents
  (``make integration``: ``scripts/leakage.tcl``, ``abstract_pins.py``, ``clock_gates.py``, ``top_layers.py``,
  ``supply_current.py``).

Every table up to Syenite-BRX-16 was measured again in ``release_1_5``. The tables were last measured on release
1.4 (run ``release_1_4``, commit 3161ea0). Where a figure is the same as there, the text says so, and where it
changed notably, the figure of ``release_1_4`` is given beside the new one. Release 1.5 keeps the outline, pin plan,
grid, clock plan and limits of release 1.4, which are frozen, and its layout is made afresh from the sources, so its
cell counts, spare places, chain lengths and clock figures differ. Since release 1.4 the candidate list keeps the 16
strongest candidates, with more allocator registers and 16 list-place clock gates, the lane's bit timing has a new miss
rule, the Doppler fit takes its entries relative to the first entry, and the output FIFO restarts by a new handshake
(Resets and scan). With that handshake the core reset no longer reaches the link side through a reset synchronizer,
the constraints no longer bound ``core_rst_n`` to ``link_clk``, and the committed-report count and the follow level
take two more ``link_clk`` stages. Release 1.4's own figures are in the run record Release 1.4 and Syenite-BRX-16 1.1.
Figures of release 1.0 (run ``release_1_0``, commit 42a188a) remain only where the text compares releases or
where no later run repeated a trial.

Hand-off views
--------------

``make views`` builds the 8-slot block from the sources through every layout stage and writes its views into
``build/syenite_brx/results``, and ``make DESIGN=syenite_brx16 views`` does the same for the derivative in
``build/syenite_brx16/results``, with the derivative's own names (``syenite_brx16.lef`` and so on). A later change by
metal alone is made on release 1.5's layout with ``make eco-views ECO_CHANGE=NAME``, which checks the rebuilt base
against its recorded SHA-256 first (``eco/base``), and writes the views into ``build/NAME/results``. Every view is made
from the final database or from the final stage's own output.

==============  ==================================  ==============================================================
View            File                                Made from
==============  ==================================  ==============================================================
GDS             ``final.gds``                       ``final.def``, with the kit's standard-cell GDS and the four
                                                    SRAM GDS merged in place of their abstracts
LEF abstract    ``syenite_brx.lef``                 the final database, in the final stage
Liberty         ``syenite_brx_slow.lib``,           ``13_finish.odb`` with that corner's SPEF and the functional
                ``syenite_brx_typ.lib``,            constraints, one session a corner
                ``syenite_brx_fast.lib``
Netlist         ``final.v``                         the final database, in the final stage, without fill cells
SPEF            ``final.slow.spef``,                one extraction of the final database with the kit's nominal
                ``final.typ.spef``,                 rules, scaled by 1.12, 1.0 and 0.88
                ``final.fast.spef``
SDC             ``syenite_brx_func.sdc``,           the final database at the slow corner and the generated copy
                ``syenite_brx_shift.sdc``           of the constraints, one session a mode
Placed layout   ``final.def``                       the final database, in the final stage
==============  ==================================  ==============================================================

The Liberty sessions read a generated copy of the constraints without ``set_driving_cell`` (``views.sdc``), so the
models carry no input driver and the chip's own drivers apply.

================  =============================  ===================================
Corner            Standard cells                 SRAMs
================  =============================  ===================================
slow              1.08 V, 125 C                  1.08 V, 125 C
typ               1.20 V, 25 C                   1.20 V, 25 C
fast              1.32 V, -40 C                  1.32 V, -55 C (no -40 C view)
================  =============================  ===================================

Note the following about the views.

- Each SDC holds one mode, with the clocks propagated. ``syenite_brx_shift.sdc`` runs both clocks at 40 ns with
  ``scan_en`` and ``scan_mode`` held at 1, as the block's own constraints do with ``SIGNOFF_MODE=shift``.
- The Liberty models are written in ``func`` with ``scan_en`` and ``scan_mode`` held at 0, so these two ports have no
  arcs and scan shift cannot be timed on the models. The timing-model writer also warns that it leaves out path
  exceptions given with ``-through`` or ``-to``, so a model can be tighter than the block.
- The stream log has one warning, for the DEF's placement blockages, which have no GDS layer. In run
  ``release_1_5`` (commit 515b2dc) the GDS holds 667 cells, against 666 in ``release_1_4``.

Abstract
--------

In run ``release_1_5`` (commit 515b2dc) the die is 2,679.84 x 684.18 um, with a core of 2,659.68 x 661.50 um whose lower
left corner is at (10.08, 11.34). Positions below are measured from the die's lower left corner, along x on the south
and north edges and along y on the west edge. Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, on Metal2
on the long edges and on Metal3 on the west edge. Within a bus, bit 0 is nearest the die's lower left corner.

======================  ======  =====  ======  ====  ====================  ==============
Group                   Dir     Edge   Layer   Pins  Position (um)          Pitch (um)
======================  ======  =====  ======  ====  ====================  ==============
``core_clk``            input   west   Metal3  1     212.10
``core_rst_n``          input   west   Metal3  1     225.96
``scan_en``             input   west   Metal3  1     239.40
``scan_mode``           input   west   Metal3  1     253.26
``scan_in[7:0]``        input   west   Metal3  8     266.70 to 362.46       13.44 to 13.86
``scan_out[7:0]``       output  west   Metal3  8     376.32 to 472.08       13.44 to 13.86
``s_axis_tdata[31:0]``  input   south  Metal2  32    753.60 to 943.20       5.76 to 6.24
``s_axis_tvalid``       input   south  Metal2  1     949.44
``s_axis_tready``       output  south  Metal2  1     955.68
``s_axis_tlast``        input   south  Metal2  1     961.92
``m_axis_tdata[31:0]``  output  north  Metal2  32    2,308.32 to 2,532.96   7.20 to 7.68
``m_axis_tvalid``       output  north  Metal2  1     2,540.16
``m_axis_tready``       input   north  Metal2  1     2,547.36
``m_axis_tlast``        output  north  Metal2  1     2,554.56
``link_clk``            input   north  Metal2  1     2,561.76
``link_rst_n``          input   north  Metal2  1     2,568.96
======================  ======  =====  ======  ====  ====================  ==============

Run ``release_1_5`` (commit 515b2dc), printed by ``scripts/abstract_pins.py`` from the LEF, and the same as in
``release_1_4``. Pins are spread evenly over their span and then put on the layer's tracks, which is why the pitch
varies by one track.

The supply pins are the TopMetal1 straps of the block's grid. They run north to south over the whole core, VDD and VSS
alternating 37.5 um apart, and every strap is a pin.

====  =========  ======  ==========  ==========  ==================  ===============
Net   Layer      Straps  Width (um)  Pitch (um)  Centres, x (um)     Extent, y (um)
====  =========  ======  ==========  ==========  ==================  ===============
VDD   TopMetal1  35      4.00        75.00       67.58 to 2,617.58   11.12 to 673.47
VSS   TopMetal1  36      4.00        75.00       30.08 to 2,655.08   10.71 to 673.06
====  =========  ======  ==========  ==========  ==================  ===============

Run ``release_1_5`` (commit 515b2dc), from the LEF as above, and the same as in ``release_1_4``.

The abstract obstructs Metal1 to TopMetal1 over the whole die, with one rectangle a layer, so the chip routes nothing
across the block below TopMetal2 and reaches the signal pins only from outside the die edge. TopMetal2 is left to the
chip. In run ``release_1_5`` the merged GDS, with the SRAMs and kit cells, has no shape on TopVia2 or TopMetal2
(``scripts/top_layers.py``), as in ``release_1_4``.

Chip grid over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The IR figure under Power feeds the block where the chip's TopMetal2 straps cross its TopMetal1 straps, so it holds
only for a chip grid like the one below. The chip must provide the following over the block.

- TopMetal2 straps running east to west across the block, 10 um wide at a pitch of 100 um for each net, with VDD at
  y = 50, 150 ... 650 um and VSS at y = 100, 200 ... 600 um above the die's south edge.
- A TopVia2 array of 2 x 5 cuts at every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net (245
  crossings for VDD and 216 for VSS).
- The chip's own drop, from its pads to these crossings, is the chip's to budget. The block's part is the figure
  under Power, and the two add up against the 3% that the Syenite-BRX plan (Power grid) allows on each net.

The abstract obstructs TopMetal1 over the whole die, pin straps included. ``make chip-grid-trial`` places the abstract
alone in a top of its size, builds this grid over it with the power grid generator and counts the TopVia2 arrays. In run
``release_1_5`` (commit 515b2dc), as in ``release_1_4``, every TopMetal1 pin strap took one from each TopMetal2 strap
of its net (245 on VDD, 216 on VSS), so the obstruction does not keep the grid off the pins. The same trial with the VDD
pins moved to Metal5 stops with PDN-0006 (VDD on Metal5 is blocked by obstructions on TopMetal1), which the target
checks first.

The sign-off IR check feeds each net at these crossings alone, held at the supply. Where the block lands on the chip's
grid is not known yet. On the layout of ``release_1_0``, a grid shifted by 50 um, with VDD and VSS swapped, gave
0.53 mV and 0.99 mV in a trial run, against 0.52 mV and 0.99 mV with the grid above. The trial was not repeated on
a later release. The drop of ``release_1_5`` with the grid above is 0.38 mV on VDD and 0.30 mV on VSS, against
0.44 mV and 0.36 mV in ``release_1_4``.

Timing at the boundary
----------------------

The block was closed to the budgets below in mode ``func``. Each budget counts from the mean arrival of the clock at
the block's registers on port paths, not from the clock port. The chip's registers that face the block must therefore
take their clock edge at about that arrival, which is given for each corner below. Inputs are driven by
``sg13g2_buf_4`` and outputs are loaded with 10 fF. Setup uncertainty is 0.26 ns on ``core_clk`` and 0.6 ns on
``link_clk``, hold uncertainty 0.05 ns, and cells and nets are derated by 5% early and late.

============================================================  ==========  ===========  ============
Ports                                                         Clock       Input (ns)   Output (ns)
============================================================  ==========  ===========  ============
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``         core_clk    0 to 3.4
``s_axis_tready``                                             core_clk                 0 to 3.4
``m_axis_tready``                                             link_clk    0 to 9.0
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``         link_clk                 0 to 9.0
``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``  core_clk    0 to 3.404
``scan_out[6:0]``                                             core_clk                 0 to 3.404
``link_rst_n``, ``scan_in[7]``                                link_clk    0 to 8.0
``scan_out[7]``                                               link_clk                 0 to 8.0
============================================================  ==========  ===========  ============

The figures are the minimum and maximum external delay. In mode ``shift`` both clocks run at 40 ns and every port has
16 ns (40% of the period).

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay is the arrival at the clock pins from the clock port, with each corner's extracted wires. The
skew is the spread of those arrivals. The last column is the mean arrival at the registers on port paths, from which
the sign-off command counts the port budgets, and which the chip should match at its sources.

==========  ======  ============  ==========  ==========  ==========  =========  ===================
Clock       Corner  Sinks         Min (ns)    Mean (ns)   Max (ns)    Skew (ns)  Port registers (ns)
==========  ======  ============  ==========  ==========  ==========  =========  ===================
core_clk    slow    5,864 flops   1.945       2.047       2.297       0.222      2.081
core_clk    typ     5,864 flops   1.206       1.270       1.421       0.131      1.319
core_clk    fast    5,864 flops   0.792       0.835       0.931       0.086      0.893
core_clk    slow    7 SRAM pins   1.905       1.938       2.114       0.095
link_clk    slow    78 flops      0.562       0.567       0.607       0.011      0.581
link_clk    typ     78 flops      0.342       0.345       0.371       0.007      0.362
link_clk    fast    78 flops      0.217       0.220       0.236       0.005      0.238
==========  ======  ============  ==========  ==========  ==========  =========  ===================

Run ``release_1_5`` (commit 515b2dc). The columns up to the skew are the clock skew check's reports, which passed at
every corner, and the last column is the sign-off clocks check's mean arrival. The RTL of this release adds 84
``core_clk`` registers and 8 ``link_clk`` registers (two more stages on the FIFO's count and follow level, less the
core reset's synchronizer on the link side). At the slow corner the mean insertion delay is 2.047 ns, against
1.940 ns in ``release_1_4``, and is within release 1.0's 2.111 ns. The skew at the slow corner fell to 0.222 ns, from
0.291 ns, and is still 2 ps over release 1.0's 0.220 ns, which the project keeps as its target. At the typical and fast
corners the skew fell from 0.181 and 0.117 ns to 0.131 and 0.086 ns. In the sign-off timing the earliest registers are
the lane's entry registers and counters and the latest are the stream input's payload registers. The check's own rule,
every register within 300 ps of the mean, holds with 0.120 ns at most (0.160 ns). The cause of these changes was not
traced. ``link_clk`` arrives at 0.567 ns mean at the slow corner (0.552 ns), and the port registers' mean arrival of
``core_clk`` rose from 1.978 to 2.081 ns.

The spare flops are not sinks, because their clock pins are tied. At the slow corner the SRAMs take their clock
0.11 ns ahead of the registers' mean (0.04 ns in ``release_1_4``), because the clock tree stage sets each SRAM's
clock against its own capture registers rather than against all registers (Syenite-BRX plan, Clocks and resets). How
far each SRAM's clock is ahead of its capture registers is in the run record Known risks on the final layout.

Closest paths
~~~~~~~~~~~~~

In the same run every timing check passed in both modes at every corner. The sign-off timing report keeps the worst
path into each endpoint, and of these the boundary paths closest to their budgets are the following.

=====  ========  =========  =========  =========  ====================  =============================================
Mode   Check     Slow (ns)  Typ (ns)   Fast (ns)  Port                  From or into
=====  ========  =========  =========  =========  ====================  =============================================
func   setup     +3.316     +3.938     +4.286     ``scan_out[0]``       ``u_cluster.group_level_q[3][6]``
func   hold      +0.318     +0.172     +0.088     ``scan_in[5]``        ``u_fft.capture1[0]``, scan input
func   recovery  +3.562     +4.063     +4.347     ``core_rst_n``        ``u_core_rst_sync.stage1_q``
func   removal   +0.701     +0.394     +0.219     ``core_rst_n``        ``u_core_rst_sync.stage2_q``
shift  setup     +16.898    +19.537    +21.007    ``core_rst_n``        ``u_stream_in.u_entry1_gate`` enable
shift  recovery  +17.663    +20.003    +21.308    ``core_rst_n``        ``u_stream_in.sample_word_q[22]``
=====  ========  =========  =========  =========  ====================  =============================================

Run ``release_1_5`` (commit 515b2dc), from the sign-off timing of each mode and corner. Each row follows the path
closest at the slow corner (setup and recovery) or at the fast corner (hold and removal) through the other corners.
Hold and removal in mode ``shift`` are those of ``func`` to 0.1 ps. The closest of all is the hold of ``scan_in[5]``
into a scan input of the transform's capture registers, +0.088 ns at the fast corner, which is also the sign-off
command's worst hold figure. The recovery of ``core_rst_n`` into the first stage of its synchronizer, the closest path
of ``release_1_4`` at +0.999 ns, now has +3.562 ns at the slow corner. The synchronizer now stands at x = 54 um,
beside its pin on the west edge, where in ``release_1_4`` it stood at x = 2,335 um beside the output FIFO. The
removal of the now short path fell from +1.246 to +0.219 ns at the fast corner. The sign-off command's worst setup
figure is now an internal path (below). In mode ``func`` the reset ports reach only the stages of their synchronizers,
because the case analysis stops at each bypass multiplexer's select.

By port group, the closest setup at the slow corner and hold at the fast corner in mode ``func`` are:

===================  =========================  =========================
Ports                Setup, slow (ns)           Hold, fast (ns)
===================  =========================  =========================
``s_axis_tdata``     +3.370 (+3.488)            +0.151 (+0.113)
``s_axis_tvalid``    +3.650 (+2.703)            +0.159 (+0.127)
``s_axis_tlast``     +3.504 (+3.709)            +0.241 (+0.155)
``s_axis_tready``    +4.114 (+3.958)            +0.208 (+0.272)
``m_axis_tready``    +7.518 (+6.744)            +0.175 (+0.149)
``m_axis_tdata``     +9.445 (+9.501)            +0.165 (+0.146)
``m_axis_tvalid``    +9.790 (+9.830)            +0.164 (+0.156)
``m_axis_tlast``     +9.731 (+9.695)            +0.180 (+0.190)
``scan_in``          +3.443 (+2.890)            +0.088 (+0.126)
``scan_out``         +3.316 (+3.325)            +0.169 (+0.262)
``core_rst_n``       +3.562 (+0.999)            +0.219 (+1.246)
``link_rst_n``       +6.743 (+7.080)            +0.333 (+0.225)
===================  =========================  =========================

Run ``release_1_5`` (commit 515b2dc), with the figure of ``release_1_4`` in brackets. The reset ports' figures are
recovery and removal. At the slow corner the beat gate's enable keeps a path from the core reset synchronizer
(+3.008 ns), as in ``release_1_2_1``, so the ``s_axis_tvalid`` figure is its path into ``u_stream_in.beat_valid_q``.
The ``link_rst_n`` recovery is now into the core side's copy of its synchronizer (``u_out_fifo.u_link_rst_core``).
The worst internal slacks are +1.057 ns of setup (slow), on a read of the transform's second memory
(``u_fft.u_mem1``) into its capture registers, and +0.100 ns of hold (fast), into a scan input of the stream input's
entry registers, against +1.092 ns and +0.097 ns in ``release_1_4``.

Exceptions that the chip must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two clocks are asynchronous, but the block uses no clock groups and no blanket false paths. Each crossing is
bounded instead, with ``set_max_delay -ignore_clock_latency`` and no hold check. A chip-level SDC that times the block
flat must keep these bounds, and must not declare the two clocks asynchronous by clock groups over the block, because
that would remove them.

=================================================  ===========================  ==========  =======================
From                                               To                           Max (ns)    Reason
=================================================  ===========================  ==========  =======================
any                                                first stage of the read,     8.51        synchronizer inputs
                                                   acknowledge, commit and
                                                   follow synchronizers of
                                                   ``u_out_fifo``
FIFO storage (``u_out_fifo.g_row[*].storage_q``)   ``link_clk``                 8.51        read qualified by the
                                                                                            synchronized count
``link_rst_n``                                     ``core_clk``                 16.51       reset port budget plus
                                                                                            one ``core_clk`` period
=================================================  ===========================  ==========  =======================

With the Liberty models the first two rows lie inside the block. The reset row does not, because the models give
``link_rst_n`` setup and hold arcs against ``core_clk``. The chip must bound these as in the table rather than time
them as synchronous paths. ``core_rst_n`` reaches the link side only through the FIFO's follow level, so it has no
arcs against ``link_clk`` and needs no bound of its own. The modes are set by case analysis
(``scan_en`` and ``scan_mode`` at 0 in ``func`` and at 1 in ``shift``). In run ``release_1_5`` (commit 515b2dc) the
constraints hold 10 exceptions over 206 endpoints, against 12 over 248 in ``release_1_4``, because the bound from
``core_rst_n`` to ``link_clk`` and its hold exception are gone. The sign-off exceptions and constrained checks passed.

Resets and scan
---------------

Each reset port is asserted asynchronously and released through a two-flop synchronizer of the clock that it resets.
The link reset also reaches the core side of the output FIFO, through a reset synchronizer on ``core_clk`` whose output
is resampled once more, and the core reset reaches the link side only as the FIFO's follow level through a data
synchronizer. Neither reset changes a register of the other domain off that domain's clock. After a reset of either
side the FIFO restarts by a handshake between the two clocks, so both clocks must run before reports flow again. The
behaviour at the ports, including which reports committed just before a core reset are still sent, is given in the
Syenite-BRX interface (Resets).

==============  ========  =====================================  =========================================
Port            Domain    Synchronizer                           What it resets
==============  ========  =====================================  =========================================
``core_rst_n``  core_clk  ``u_core_rst_sync``                    every core register except the FIFO's
                                                                 write pointer and count, which the restart
                                                                 clears, then a 512-cycle memory sweep
                                                                 with ``s_axis_tready`` low
``link_rst_n``  link_clk  ``u_link_rst_sync``                    the link side of the FIFO and ``m_axis``
``link_rst_n``  core_clk  ``u_out_fifo.u_link_rst_core``, then   the core side's writing: uncommitted words
                          ``u_out_fifo.u_link_up_sync``          are dropped and the report is restarted
==============  ========  =====================================  =========================================

``scan_mode`` is held at 1 throughout test, in shift and in capture. Each synchronizer has a bypass multiplexer
(``u_bypass``, a kit ``sg13g2_mux2_1`` that synthesis keeps), which ``scan_mode`` switches to the port, so the reset
ports drive the register resets directly, and the tester must hold both reset ports high while it shifts. With
``scan_mode`` at 0 the multiplexer passes the synchronized reset alone.
``scan_en`` is 1 only during shift. It selects the scan input of every flop and holds every clock gate open. Both
are 0 in functional use.

Every register of the design is a scan flop, and the chains are stitched by location. The spare flops are not on
any chain. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses a clock.

=====  ========  =====
Chain  Clock     Flops
=====  ========  =====
0      core_clk  837
1      core_clk  838
2      core_clk  838
3      core_clk  837
4      core_clk  838
5      core_clk  838
6      core_clk  838
7      link_clk  78
=====  ========  =====

Run ``release_1_5`` (commit 515b2dc), traced through the final DEF by the layout check. The 5,942 flops equal the
final netlist's scan flops, against 5,850 in ``release_1_4``, whose core chains held 825 or 826 flops and whose
``link_clk`` chain held 70. A change by metal alone stitches nothing, so its netlist keeps the chains of release 1.5,
whose stitch report is one of the files that the base check compares.

Shift runs both clocks at 25 MHz (40 ns), so a full load of 838 bits takes 33.5 us. In run ``release_1_5`` mode
``shift`` met setup with +16.898 ns (slow, ``core_rst_n`` to the enable of one of the stream input's entry gates) and
hold with +0.088 ns (fast, ``scan_in[5]`` into the transform's capture registers), against +14.679 ns and +0.097 ns in
``release_1_4``. The scan flush of the final netlist passed on all eight chains in 1,094 shifts at 40 ns, and caught a
swapped pair of scan inputs in chain 3. The
four-state reset run passed on the RTL and on the final netlist, and caught both planted faults.

The SRAMs are not on the chains, and their test inputs do not reach the block's ports. Each wrapper ties the BIST
clock, enables, address, data and byte masks to 0, ``A_DLY`` (and ``B_DLY``) to 1, and the functional byte masks to all
ones. The memories can therefore be tested only through the functional paths, and to a pattern generator their read
data is unknown in capture.

Power
-----

The power is that of the sign-off workload run on the final netlist with extracted wires, at the typical corner
(1.20 V, 25 C) in mode ``func``, with both clocks at their functional periods. Glitches are left out, because the
activity comes from a simulation without cell delays. The power engine counts far fewer SRAM accesses than the
memories make, so the sign-off power group adds each macro's access power from the workload's reads and writes at
their Liberty energies, through ``power.macro_mw`` in ``signoff/syenite_brx.sram.toml`` (run record SRAM access
power). That adds 2.18 mW over the six instances, as in ``release_1_4``, because the 8-slot access figures made
from the trial run ``tr15-brx`` of this release's RTL are those of release 1.4.

==============  ==========================  =======================
Part            Workload, typical (mW)      Leakage, slow (mW)
==============  ==========================  =======================
Clock tree      3.08                        0.006
Registers       2.29                        0.019
Logic           1.24                        0.014
SRAMs (six)     3.05                        0.007
Total           9.65                        0.046
==============  ==========================  =======================

Run ``release_1_5`` (commit 515b2dc). The workload column is the sign-off power group's, over 2.147 ms of workload,
and includes 0.010 mW of leakage at the typical corner and the 2.18 mW of SRAM access power, all of it in the SRAM
row. The total is 9.65 mW against 9.47 mW in ``release_1_4``, and 7.48 mW without the access power (7.30 mW). Most of
the rise is in the clock tree (3.08 mW against 2.88 mW), whose new sinks include the 16 list-place clock gates and the
further allocator registers of the strongest-16 candidate list. The registers and the SRAMs are within 0.03 mW of
``release_1_4`` and the logic draws 0.05 mW less. The leakage column is ``scripts/leakage.tcl`` on the final database
at the slow corner (1.08 V, 125 C), where leakage is highest, and is within 0.001 mW of ``release_1_4``.

The power with all eight slots tracking beside the strong carrier is measured on the case ``all_slots``, the
Syenite-BRX-16 workload at one lane, which is not one of the bench's runs. ``make power-all-slots`` runs the sign-off
power group on that case in place of the workload, on the final netlist of the layout in its build, and adds the SRAM
access power priced in the same way from the case's own reads and writes. The configuration's own figures stay those
of the sign-off workload, which has at most two slots tracking at a time.

========================  ==========  =========  ==========  =======  ==================  ===========
Workload                  Clock tree  Registers  Logic       SRAMs    SRAM access added   Total (mW)
========================  ==========  =========  ==========  =======  ==================  ===========
Sign-off workload         3.08        2.29       1.24        3.05     2.18                9.65
All eight slots tracking  3.40        2.99       1.59        4.44     3.16                12.42
========================  ==========  =========  ==========  =======  ==================  ===========

Run ``release_1_5`` (commit 515b2dc), at the typical corner. The SRAM column includes the access power beside it. The
second row is ``make power-all-slots`` on the 8-slot build of that run, against 12.23 mW in ``release_1_4``, with the
clock tree again 0.20 mW higher.

Of the 5,864 ``core_clk`` registers, 5,776 (98.5%) sit behind one of the 127 clock gates. The 78 ``link_clk``
registers are not gated, so 97.2% of all registers are gated (run ``release_1_5``, commit 515b2dc,
``scripts/clock_gates.py`` on the final netlist). ``release_1_4`` had 110 gates over 5,780 ``core_clk`` registers,
with the same share of these (97.3% of all registers). The 47 spare flops, whose clocks are tied, are left out.

Every one of the 127 gates is an ``sg13g2_slgcp_1`` that takes ``core_clk`` from the tree directly, so no gate sits
below another and none is on ``link_clk``. Each has ``scan_en`` on its test enable, so shift opens every gate and the
tester needs no other control for them. Without the SRAM access power, which the figure of ``release_1_0`` also
leaves out, the block draws 7.48 mW in the workload against 22.58 mW in ``release_1_0``. Because a gate opens only in
the cycles in which its registers change, the current follows the traffic more closely than it did, and these
figures hold for the sign-off workload.

==============  ===========  ======  =============  ========================  =================
Net             Current      Straps  Mean a strap   Most on one strap         Static drop
==============  ===========  ======  =============  ========================  =================
VDD             8.06 mA      35      0.230 mA       0.803 mA (x = 217.58 um)  0.379 mV (0.032%)
VSS             8.07 mA      36      0.224 mA       0.734 mA (x = 330.08 um)  0.303 mV (0.025%)
==============  ===========  ======  =============  ========================  =================

Run ``release_1_5`` (commit 515b2dc). The current is the sign-off IR check's, summed over the vias under each TopMetal1
strap by ``scripts/supply_current.py``, and it is close to the workload power with the SRAM access part over 1.20 V
(8.04 mA). It was 7.91 and 7.92 mA in ``release_1_4``. The drop is the IR check's, fed at the crossings of the
assumed TopMetal2 grid (Chip grid over the block) held at the supply, against the 3% limit. The drop is local. The worst
point on VDD is a balance buffer ahead of a clock tap (``clock_balance_tap1_0``, at (332.12, 348.21) um), and on VSS
a repair buffer beside it (``rebuffer2811``, at (302.85, 351.75) um). In ``release_1_4`` the drop was 0.442 mV on
VDD, at the root buffer of the clock trunk, and 0.357 mV on VSS, at a balance buffer ahead of another tap
(``clock_balance_tap0_2``).

``make current-density`` compares the current of every supply segment and via in the IR check's output with the DC
limits of the kit's technology LEF (mA per um of width on a metal, mA per cut on a via), and fails if any ratio is
over 1.

==========  ============  =========  =========
Layer       Limit         VDD        VSS
==========  ============  =========  =========
Metal1      1 mA/um       0.186      0.191
Via1 to 4   0.4 mA/cut    0.008      0.010
Metal4      2 mA/um       0.069      0.041
Metal5      2 mA/um       0.004      0.004
TopVia1     1.4 mA/cut    0.006      0.005
TopMetal1   15 mA/um      0.002      0.002
==========  ============  =========  =========

Run ``release_1_5`` (commit 515b2dc), as the worst ratio of current to limit on each layer, and within 0.006 of
``release_1_4`` on every layer. The check takes widths and cut counts from the DEF's supply wires and vias. Segments
with no supply shape there (cell pins on Metal1, the SRAMs' Metal4 pins) are taken at the layer's minimum width,
which can only overstate their ratio, and the Metal1 and Metal4 figures are such bounds. The VSS figure for Via1 to 4
is one Via1 cut at (30.08, 207.90) um that the DEF does not hold, so it is taken at one cut. TopVia2 and TopMetal2
are the chip's. The block's whole current of 8 mA is about a twelfth of what one 2 x 5 TopVia2 array may carry (10 mA
a cut). The LEF states no temperature for its limits.

Spare cells
-----------

The base layout holds 47 groups of spare cells for a fix in metal alone. A group sits on a grid of 150 x 132.3 um
tiles wherever the tile holds logic, and the allocator, the report unit, the lane, the configuration unit and the
output FIFO have further groups among their own cells. None lies in a pin band or on a slice's rows. Where each group
is and why is in the Syenite-BRX plan, section Spare cells.

===================  =====  =====================================================================
Cell                 Count  Instance name
===================  =====  =====================================================================
``sg13g2_inv_1``     2      ``spare_gNN_inv_1_0``, ``spare_gNN_inv_1_1``
``sg13g2_nand2_1``   2      ``spare_gNN_nand2_1_0``, ``spare_gNN_nand2_1_1``
``sg13g2_nor2_1``    2      ``spare_gNN_nor2_1_0``, ``spare_gNN_nor2_1_1``
``sg13g2_a21oi_1``   2      ``spare_gNN_a21oi_1_0``, ``spare_gNN_a21oi_1_1``
``sg13g2_xor2_1``    1      ``spare_gNN_xor2_1_0``
``sg13g2_mux2_1``    1      ``spare_gNN_mux2_1_0``
``sg13g2_dfrbp_1``   1      ``spare_gNN_dfrbp_1_0``
``sg13g2_buf_2``     1      ``spare_gNN_buf_2_0``
``sg13g2_tielo``     4      ``spare_gNN_tielo_0`` to ``spare_gNN_tielo_3``
===================  =====  =====================================================================

Groups are numbered ``g00`` to ``g46``: the grid's first, row by row from the south and west to east in a row, then
the units'. Every spare input is tied low by a tie cell of its own group, on the net ``spare_gNN_tielo_K_out``, and
every output is open. The spare flop has its clock, data and reset tied low, so it holds 0, takes no clock and is on
no scan chain. In run ``release_1_5`` (commit 515b2dc) 37 groups stand in grid tiles and 10 among the units' cells
(three in the allocator, two each in the report unit, the lane and the output FIFO, and one in the configuration
unit), as in ``release_1_4``. The 752 spare cells take 8,528 um2, 1.27% of the final standard-cell area
(672,487 um2 of 35,717 placed cells, 1.31% in ``release_1_4``), and the layout check counts them by group and kind.

The spares are found by name in the final database or DEF, for example ``get_cells spare_g07_*`` for one group or
``get_cells spare_*_nand2_1_*`` for every spare of one kind, with their place from the DEF. In a patch of the
metal-only change flow, ``spares_near`` lists the nearest free spares of a kind to an instance or a point, with their
distance. A spare is free while its outputs are open and every input sits on its tie.

The spare groups of release 1.5 are placed afresh on its own placement, and the layout check finds none taken, so
every spare of release 1.5 is free. Release 1.2.1's counter change, which took six spares of release 1.2's layout
(run record Metal-only change flow), is in the sources since release 1.3.

A later fix, for the chip or for a release, is made the same way, as a folder under ``eco/`` with its layout patch,
the patches of the RTL and tests, and a sign-off configuration of its own. The layout patch names every spare that it
takes and every connection that it makes, and ``make eco-views ECO_CHANGE=NAME`` builds it on the rebuilt base. The
patch check refuses a spare taken twice, taken as the wrong kind or already used in the base. The changed nets are
routed on Metal1 to Metal3 with every other wire held, and the layout check fails on any change of a cell or of a
layer above Via2. Sign-off then holds the result to the base with the change's frozen table, which keeps the ports,
pins, outline and clock tree and every layer from Via3 up.

A spare's inputs leave the tie net for the functional nets, and its output drives the loads, which leave their old
driver. The tie cells stay in place and serve as constants for the change. A spare flop takes ``core_clk`` from the
leaf buffer of the tree nearest to it and its reset from the unit's reset. It adds a sink to a tree that is not
rebuilt in metal alone, so the change is timed with the tree as it stands, and the flop must be named under
``except`` in the frozen table with its reason. No change has taken a spare flop yet. The spares are fixed, and the
gates and ties are marked dont_touch in a full build's database, so a change made there by hand in the
place-and-route tool must lift dont_touch on a spare before it connects it.

The base of such a change is release 1.5, whose SHA-256 record (``eco/base/release_1_5.sha256``) the base check
reads. The record was taken from a clean 8-slot build of the release's layout sources, and release 1.4's record stays
in commit 13c5f69. The flow builds one change on
the base and does not yet build a second change on the first. Syenite-BRX-16 has spares of its own, but the flow does
not yet build a change on its layout.

Views read back
---------------

``make check-views`` reads the built views again in fresh sessions of the place-and-route tool and fails on any
mismatch. The abstract is read with the kit's technology LEF: every port of ``final.v`` must have exactly one pin, on
the edge, layer and span of the pin plan, with VDD and VSS on TopMetal1 alone, nothing on TopMetal2, and the size of
the die in ``final.def``. Each Liberty view is loaded alone under a wrapper and must have every port bit with its
direction, the two clocks, setup and hold arcs on the ``s_axis`` inputs and ``m_axis_tready``, and clock-to-output
arcs on every output. The same port-to-port timing is then taken from the view and from the final netlist with that
corner's SPEF, each in its own session with the views' constraints, and every arc must agree within 10 ps.

=======  ======  =============  ============  ===========================  ===========================
Corner   Arcs    Setup (ps)     Hold (ps)     Clock-to-output, late (ps)   Clock-to-output, early (ps)
=======  ======  =============  ============  ===========================  ===========================
slow     350     +0.01          +0.01         +7.05 (``scan_out[7]``)      -1.89 (``scan_out[7]``)
typ      350     +0.01          +0.01         +2.07 (``scan_out[7]``)      -0.94 (``scan_out[7]``)
fast     350     +0.01          +0.01         +1.41 (``scan_out[7]``)      -0.62 (``scan_out[7]``)
=======  ======  =============  ============  ===========================  ===========================

Run ``release_1_5`` (commit 515b2dc), as the largest difference of view minus block at each corner. The views have
350 arcs against 352 in ``release_1_4``, because ``core_rst_n`` no longer has setup and hold arcs against
``link_clk``. The late clock-to-output of ``scan_out[7]`` at the slow corner differs by 7.05 ps (7.09 ps) and stays
inside the 10 ps tolerance. Every other figure is within 0.3 ps of ``release_1_4``. A target of its own,
``check-views-fault``, runs the check on three bad copies (a pin moved to another layer, setup arcs shifted by 50 ps, a
hold arc removed) and fails unless each is caught.

Not checked
-----------

- The kit's antenna deck ran once on each GDS of ``release_1_5`` (``make antenna-deck``), with the kit's rule values
  and in a stricter form with every ratio cut by the router's antenna margin of 10%, and found nothing at either
  level, while its copy with ratios near zero failed on the kit's inverter. The kit ships no stricter form, so that
  form is the project's reading. The sign-off command does not run this deck. The router's antenna check on the
  routed wires also found nothing (``release_1_5``).
- The SRAMs have no fast view at -40 C, so the fast corner, and with it the hold figures, uses their -55 C view.
- The IR drop is fed at the crossings of an assumed TopMetal2 grid, held at the supply. The drop in TopVia2, in the
  chip's TopMetal2 and from its pads is the chip's, and adds to the block's.
- The Liberty models cannot time shift, since they are written in ``func``. The writer's warning about exceptions
  with ``-through`` or ``-to`` stands, and the view check compares the views with block timing that leaves out the
  same exceptions.
- Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is not a constrained mode, and no test patterns or fault
  coverage were generated.
- The workload power leaves out glitches and was taken at the typical corner only. Power in shift, where
  ``scan_en`` holds every clock gate open, was not estimated.
- The SRAM access power is a fixed figure for each macro, made from the workload's reads and writes on the RTL of
  release 1.5 less what the power engine gave the SRAM clock pins in the trial sign-off runs ``tr15-brx`` and
  ``tr15-brx16``, layouts of the same RTL before the release run. The 8-slot figures are those of release 1.4, and
  the derivative's dual-port figure moved from 0.01161 to 0.01157 mW. They were not made again from ``release_1_5``.
  Each 512x32 figure is shared evenly over the three instances of that macro, so by unit the Doppler memory reads high
  and the transform memories low (run record SRAM access power).
- The clock tree was balanced on the placement's wire estimate and not again on extracted wires, so the skew above is
  what the routed tree gives.
- The shifted chip grid was tried on ``release_1_0`` only (Chip grid over the block).

Syenite-BRX-16
--------------

Syenite-BRX-16 is the same block at two lanes, under the top ``syenite_brx16``, which holds ``syenite_brx`` as
``u_brx`` and nothing else, so every instance name of its netlist starts with ``u_brx.``. Its ports, their order, pin
shares, layers and edges, the clocks, the resets, the modes and the constraints are those of the 8-slot block, and so
are the exceptions that the chip must keep, with ``u_brx.`` before every name. Its views are named after its top
(``syenite_brx16.lef``, ``syenite_brx16_slow.lib`` and so on). Release 1.2 of the derivative is laid out in the same
run as release 1.5 of the 8-slot block, and the figures below come from that run, ``release_1_5`` at commit 515b2dc.
Where a figure changed notably, the figure of release 1.1 (run ``release_1_4``, commit 3161ea0) is given in brackets.

In ``release_1_5`` the derivative passed every check of the sign-off command (29), the crossings and the power goal
among them, and every project check after it. The layout's repair sized the ``link_rst_n`` synchronizer's stages up to
``sg13g2_sdfrbpq_2`` and kept an ``sg13g2_mux2_1`` bypass (``sg13g2_mux2_2`` in release 1.1), where the 8-slot block
keeps the ``_1`` cells.

======================  ===============================================================================================
Item                    Syenite-BRX-16 release 1.2
======================  ===============================================================================================
Die                     2,874.72 x 733.32 um, core 2,854.56 x 710.64 um, 94 signal pins, as in release 1.1
Pins                    ``s_axis`` on the south edge from 808.32 to 1,031.52 um, ``m_axis``, ``link_clk`` and
                        ``link_rst_n`` on the north edge from 2,476.32 to 2,755.68 um, the rest on the west edge from
                        227.22 to 506.10 um, as in release 1.1
Supply straps           38 VDD and 38 VSS on TopMetal1, 4 um wide at a 75 um pitch, the whole core height
Chip grid               266 TopVia2 arrays on each net, one on every pin strap from each TopMetal2 strap of its net
                        (the grid of Chip grid over the block)
Top layers              no shape on TopVia2 or TopMetal2 in the GDS
IR drop                 0.341 mV on VDD (0.028%) and 0.342 mV on VSS (0.029%), 14.29 and 14.28 mA in the workload,
                        at most 0.83 mA a strap (0.293 and 0.368 mV)
Current density         worst ratio 0.274 on VSS and 0.134 on VDD, both on Metal1 taken at its minimum width, and
                        0.091 at most on the other layers
Setup and hold          +0.818 ns (slow) and +0.096 ns (fast) inside the block (+0.911 ns and +0.086 ns), the setup
                        into the Doppler fit's sums (``u_brx.u_doppler.sum_tf``), whose logic this release changed
Clock gates             164, behind which 7,517 of the 7,624 ``core_clk`` registers stand (98.6%), every one on
                        ``core_clk`` from the tree with ``scan_en`` on its test enable (147 and 7,435 of 7,539)
Scan chains             seven ``core_clk`` chains of 1,089 or 1,090 flops and chain 7 of 78 ``link_clk`` flops, 7,702
                        in all (1,077 and 70 flops)
Scan flush              passed on all eight chains in 1,346 shifts at 40 ns
Leakage, slow corner    0.058 mW, as in release 1.1
Workload power          17.10 mW at the typical corner, with all 16 slots tracking and 3.74 mW of SRAM access power,
                        under the 18.0 mW budget (17.06 mW), of which 4.44 mW is clock tree, 3.96 mW registers,
                        2.47 mW logic and 6.23 mW SRAMs
Spares                  48 groups of 16 cells (768), 36 in grid tiles and 12 among the units' cells, 8,709 um2 or
                        1.00% of the final standard-cell area (874,601 um2 of 46,745 placed cells), none taken
                        (46 groups, 736 cells)
Views read back         350 arcs, every one within 2.6 ps of the block's own timing at each corner
GDS                     669 cells
======================  ===============================================================================================

Run ``release_1_5`` (commit 515b2dc). The SRAM access power is that of ``signoff/syenite_brx16.sram.toml``, made from
the trial run ``tr15-brx16`` of this release's RTL (run record Power of Syenite-BRX-16). Its dual-port figure moved
from 0.01161 to 0.01157 mW, and the sum over the instances stays 3.74 mW. The derivative's workload already has all
16 slots tracking, so it needs no figure of its own with every slot busy.

The boundary paths closest to their budgets, from the sign-off timing of each mode and corner:

=====  ========  =========  =========  =========  ====================  =============================================
Mode   Check     Slow (ns)  Typ (ns)   Fast (ns)  Port                  From or into
=====  ========  =========  =========  =========  ====================  =============================================
func   setup     +2.298     +3.280     +3.825     ``s_axis_tvalid``     ``u_brx.u_stream_in.u_beat_gate`` enable
func   hold      +0.376     +0.196     +0.100     ``scan_in[5]``        ``u_brx.u_fft.capture1[0]``, scan input
func   recovery  +3.702     +4.151     +4.412     ``core_rst_n``        ``u_brx.u_core_rst_sync.stage2_q``
func   removal   +0.518     +0.279     +0.136     ``core_rst_n``        ``u_brx.u_core_rst_sync.stage1_q``
shift  setup     +16.736    +19.469    +20.995    ``core_rst_n``        ``u_brx.g_lane[0].u_lane.u_sample_icg`` enable
shift  recovery  +17.394    +19.827    +21.193    ``core_rst_n``        ``u_brx.u_stream_in.dropped_samples_q[1]``
=====  ========  =========  =========  =========  ====================  =============================================

Run ``release_1_5`` (commit 515b2dc), with each row read as for the 8-slot block. As there, hold and removal in mode
``shift`` are those of ``func``. The recovery of ``core_rst_n`` into its synchronizer, +0.810 ns in ``release_1_4`` and
then the sign-off command's worst setup figure, is now +3.702 ns. The synchronizer stands at x = 61 um beside its pin,
where in ``release_1_4`` it stood at x = 2,404 um, and the removal of the now short path fell from +1.183 to
+0.136 ns at the fast corner. By port group, the closest setup at the slow corner and hold at the fast corner in mode
``func`` are:

===================  =========================  =========================
Ports                Setup, slow (ns)           Hold, fast (ns)
===================  =========================  =========================
``s_axis_tdata``     +3.447 (+3.468)            +0.108 (+0.171)
``s_axis_tvalid``    +2.298 (+3.116)            +0.197 (+0.162)
``s_axis_tlast``     +3.575 (+3.542)            +0.202 (+0.195)
``s_axis_tready``    +3.978 (+3.985)            +0.268 (+0.264)
``m_axis_tready``    +6.534 (+7.341)            +0.157 (+0.173)
``m_axis_tdata``     +9.637 (+9.610)            +0.155 (+0.149)
``m_axis_tvalid``    +9.835 (+9.822)            +0.158 (+0.155)
``m_axis_tlast``     +9.836 (+9.740)            +0.158 (+0.176)
``scan_in``          +3.102 (+3.405)            +0.100 (+0.175)
``scan_out``         +3.237 (+2.567)            +0.265 (+0.192)
``core_rst_n``       +3.702 (+0.810)            +0.136 (+1.183)
``link_rst_n``       +7.322 (+7.009)            +0.146 (+0.283)
===================  =========================  =========================

Run ``release_1_5`` (commit 515b2dc), with the figure of release 1.1 (``release_1_4``) in brackets. The reset ports'
figures are recovery and removal. The ``s_axis_tvalid`` setup at the slow corner is into the beat gate's enable, as
in the 8-slot block of ``release_1_4``, and the ``link_rst_n`` recovery is into the core side's copy of its
synchronizer (``u_brx.u_out_fifo.u_link_rst_core``).

Clock insertion delay and skew of Syenite-BRX-16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ======  ============  ==========  ==========  ==========  =========  ===================
Clock       Corner  Sinks         Min (ns)    Mean (ns)   Max (ns)    Skew (ns)  Port registers (ns)
==========  ======  ============  ==========  ==========  ==========  =========  ===================
core_clk    slow    7,624 flops   2.255       2.366       2.642       0.242      2.410
core_clk    typ     7,624 flops   1.406       1.469       1.650       0.152      1.524
core_clk    fast    7,624 flops   0.932       0.970       1.116       0.121      1.033
core_clk    slow    7 SRAM pins   2.272       2.322       2.584       0.171
link_clk    slow    78 flops      0.520       0.523       0.559       0.007      0.531
link_clk    typ     78 flops      0.317       0.318       0.340       0.003      0.327
link_clk    fast    78 flops      0.203       0.204       0.218       0.002      0.214
==========  ======  ============  ==========  ==========  ==========  =========  ===================

Run ``release_1_5`` (commit 515b2dc), with the columns as for the 8-slot block. Against ``release_1_4`` the mean
insertion delay of the registers rose from 2.325 to 2.366 ns at the slow corner and the skew from 0.212 to 0.242 ns,
and both rose at the other corners too. The cause was not traced. In the sign-off timing the earliest registers are
the report unit's word registers and the latest are the canceller's tracker registers, and the check's own rule
holds with 0.132 ns at most. The derivative's registers take their clock 0.32 ns later than the 8-slot block's at the
slow corner (0.39 ns in ``release_1_4``). With the placement's wire estimate the tree stage aimed its taps at 2.806 ns
and its latest gates at 2.826 ns (the allocator's pass gate, ``u_brx.u_cluster.u_pass_gate``), against 2.519 and
2.547 ns in the 8-slot block (2.752 and 2.780 ns, and 2.424 and 2.433 ns, in ``release_1_4``).

The 8-slot block's clock target is release 1.0's own figures as the clock skew check measured them, with no margin
added. These are 0.220 ns of skew and 2.111 ns of mean insertion delay at the slow corner (given as 2.11 ns), and
release 1.0's figures at the other corners, within which release 1.1 was held at every corner (run record Release 1.1
sign-off run, Clock insertion delay and skew). The derivative's target is derived the same way from its release 1.1
(run ``release_1_4``):

=======  ==========  =====================
Corner   Skew (ns)   Mean insertion (ns)
=======  ==========  =====================
slow     0.212       2.325
typ      0.127       1.442
fast     0.095       0.949
=======  ==========  =====================

These are release 1.1's figures for the ``core_clk`` registers, with no margin. A later layout of the derivative meets
its target when the clock skew check gives no more skew and no later mean arrival at each corner. Release 1.2 does
not meet it, since both its skew and its mean insertion delay are over the target at every corner (table above).

The items under Not checked hold for the derivative as well.
