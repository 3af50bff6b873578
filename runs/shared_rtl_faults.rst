Six faults of the shared RTL
============================

Six faults were found in the RTL that release 1.4 and Syenite-BRX-16 1.1 share. For each we first wrote a case
that fails on that RTL, then mended the cause, in the interface specification and the reference model as well where
the specified rule itself was at fault. The cases are written from the specification and check the purpose of the
case, not the model's rule. Where the sign-off bench lists are full, they run in the project's runner of top-level
runs (``tests/top/run.py``, Syenite-BRX testbench, Project runs), which ``make test`` and CI run.

Strong carrier and the candidate list
-------------------------------------

A carrier 40 dB over the detection threshold at bin 364.07 has some 72 candidates in its first confirming pass, most
of them sidelobes. The list kept the first 16 in judging order, so at any bin above about 70 the carrier itself was
never listed, none of the listed sidelobes could mask another, and every other one claimed a slot. The list now keeps
the 16 strongest candidates of a pass, and the candidate that leaves it or is refused counts one dropped detection.
Detections are still allocated in bin order. In the RTL a replacement shifts the places up to the weakest entry, each
place has its own clock gate, and the weakest entry is found in two registered steps.

===========================  =====================================================  ==============================
Case ``strong_sidelobes``    Release 1.4 RTL                                        Mended RTL
===========================  =====================================================  ==============================
8, 16 and 24 slots           fails: unexpected message report (header               passes: tracker 0 at bin 364,
                             ``a10a0001``), sidelobe claims at bins 222 to 278      no slot claimed
===========================  =====================================================  ==============================

Bit timing at 400 b/s
---------------------

With the bit clock half a bit off, only about a quarter of the bits were misses under the miss-count rule, and every
other bit took one away, so the slip came late and at a random bit. Over 120 clean beacons drawn evenly inside the
promised envelope the model decided bits among 34 to 60 wrong in 16. A miss is now a bit with no pulse against its
decision anywhere in its second half (centre sum and timing sum both under ``|D| >> 9``), a centred bit takes one
off the count, other bits leave it alone, and the second miss slips. The slot-state layout is unchanged.

=========================================  =====================  =========================
Check                                      Old rule               New rule
=========================================  =====================  =========================
Model sweep, 120 beacons (CI)              16 wrong               0 wrong, last slip bit 10
Model sweep, 600 beacons                   106 wrong              0 wrong, last slip bit 19
240 beacons in phase                       no slip                no slip
Case ``rate400_phase`` (11.0 M cycles)     fails: decoded words   passes in 41 s
                                           ``121b8e12 90000000``
                                           where ``1bc8e3da
                                           d8000000`` was sent
``lane_tb``, 400 b/s beacon                bits 34 and 35 wrong   passes
=========================================  =====================  =========================

A long run of equal bits looks alike in either half, so it delays the slip. It caused the latest slips of the sweep.

Doppler fit near +-fs/2
-----------------------

The fit summed each entry ``F = f[23:8]`` as a signed 16-bit value. A carrier near +-fs/2 makes the entries jump
between about +32,760 and -32,770, and the sums were meaningless. Each entry now enters the sums as its offset from
the first entry modulo 2**16, and the first entry is added back to the frequency, which wraps modulo fs. The cases
``fit_wrap_high``, ``fit_wrap_low`` and ``fit_wrap_drift`` (bins 255.95 and 256.05, and a carrier that drifts from bin
257 to 255) fail on the release 1.4 RTL at the report's frequency and drift words (``fit_wrap_high`` gives
``ffffde1f`` and ``0002d2c2`` where ``ffff8001`` and ``fffffff0`` are due) and pass on the mended RTL. In
``fit_wrap_low`` one decoded word differs as well, from the bit timing rule above. The case
``brx16/memories`` already held such a tone on bin 256: its report's frequency moves from ``0x4630`` with a drift of
-501,203 to ``0x7fff`` with a drift of 22.

Link reset during the FIFO restart
----------------------------------

A link reset that fell between the link edge that acknowledged the restart after a core reset and the next
``core_clk`` edge cleared the acknowledge but not the link side's tracking, so neither side moved again and no
report came out until the next core reset. The restart is now a handshake of two levels, each through a two-stage
synchronizer. A reset of either side at any moment of it starts it over, and it completes after the last reset ends
(plan, FIFO resets).

==========================================  ==============================  ==============
Case                                        Release 1.4 RTL                 Mended RTL
==========================================  ==============================  ==============
``restart_ack`` (event 3)                   fails: 2 reports never come     passes
``out_fifo_tb``, 60 trials in the window    60 fail                         0 fail
==========================================  ==============================  ==============

Reset edges off the other domain's clock
----------------------------------------

The link reset cleared the core side's write pointer and count at the moment ``link_rst_n`` fell, so ``ready`` could
change between ``core_clk`` edges, and the core reset cleared the link side's tracking the same way. The core side
now clears its pointers and count only on the acknowledge, resampled on ``core_clk``, and the link side stops
following when it sees ``follow_q`` low through its synchronizer. Neither reset reaches a register of the other
domain except through a synchronizer of that domain. In ``out_fifo_tb`` the link reset asserted 1.0, 3.1 and 6.2 ns
after a ``core_clk`` edge, and the core reset 2.5, 7.3 and 15 ns after a ``link_clk`` edge, moved registers between
edges 9 times of 9 on the release 1.4 RTL (``ready`` 0 to 1 at 3.1 ns with the FIFO full) and never on the mended RTL.
A crossings search of mode ``shift`` on a trial floorplan listed 22 reset paths into the other domain before and 3
after, all three into ``link_rst_n``'s own synchronizers. The sign-off command searches mode ``func`` only, where
neither netlist shows such a path.

Three lanes and the report order
--------------------------------

Each lane took its memory parity as its start cycle, so at three lanes lanes 0 and 2 started in the same cycle and
their message ends met in one cycle, which the Doppler queue took in lane order. Lane ``L`` now starts ``L`` cycles
after lane 0 and keeps its memory set's parity. At one and two lanes nothing changes. The case
``lanes3/report_order`` (24 messages ending on one sample) reported slot 16 where slot 8 was due on the release 1.4
RTL and passes on the mended RTL. The model also wrote slot bit 4 into header bit 24 instead of bit 16, which showed
only at three lanes, and now writes bit 16.
