Syenite-BRX interface
=====================

Syenite-BRX takes complex samples and configuration packets from the RF front end on one AXI4-Stream, finds beacon
carriers with a 512-point transform, locks a demodulator slot on each carrier, decodes its biphase-L bits and sends one
time-tagged report per message to the payload controller on a second AXI4-Stream. This note gives everything that is
seen at the ports, exactly enough to build the reference model and the testbench from it. The floorplan, clocking and
derivations are in the plan.

All numbers are two's complement unless a field is called unsigned. Bit 31 is the most significant bit of a word.

Ports
-----

======================  =====  ======  ==========================================================
Port                    Dir    Width   Function
======================  =====  ======  ==========================================================
``core_clk``            in     1       core clock, 117.5 MHz (8.51 ns)
``core_rst_n``          in     1       core reset, active low, asserted asynchronously
``link_clk``            in     1       output link clock, 50 MHz, asynchronous to ``core_clk``
``link_rst_n``          in     1       link reset, active low, asserted asynchronously
``s_axis_tdata``        in     32      input stream data (``core_clk``)
``s_axis_tvalid``       in     1       input stream valid
``s_axis_tready``       out    1       input stream ready
``s_axis_tlast``        in     1       last beat of a sample word or packet
``m_axis_tdata``        out    32      report stream data (``link_clk``)
``m_axis_tvalid``       out    1       report stream valid
``m_axis_tready``       in     1       report stream ready
``m_axis_tlast``        out    1       last word of a report
``scan_en``             in     1       scan shift enable, 0 in functional mode
``scan_mode``           in     1       scan test mode, 0 in functional mode
``scan_in``             in     8       scan chain inputs (chains 0 to 6 on ``core_clk``, 7 on ``link_clk``)
``scan_out``            out    8       scan chain outputs
======================  =====  ======  ==========================================================

The receiver comes as two products with these ports. Syenite-BRX (top ``syenite_brx``) has 8 slots, and
Syenite-BRX-16 (top ``syenite_brx16``, which holds ``syenite_brx`` at two lanes) has 16. The parameter ``LANES`` (1 to
3, default 1) of ``syenite_brx`` sets the number of demodulator lanes. Each lane serves 8 slots, so there are
``8 * LANES`` slots, numbered from 0. Slot ``s`` belongs to lane ``s / 8`` and is its local slot ``s % 8``.

==================  =======  =====  ==============  =======================
Product             LANES    Slots  Lane 0 serves   Lane 1 serves
==================  =======  =====  ==============  =======================
Syenite-BRX         1        8      slots 0 to 7    (none)
Syenite-BRX-16      2        16     slots 0 to 7    slots 8 to 15
==================  =======  =====  ==============  =======================

Everything in this note holds for both products. Where a rule depends on the number of slots, it is given for 8 and
for 16 slots.

Both streams follow AXI4-Stream: a beat transfers on a rising clock edge with ``tvalid`` and ``tready`` both high.
``m_axis_tvalid`` never falls, and ``m_axis_tdata`` and ``m_axis_tlast`` never change, while a beat waits for
``m_axis_tready``, except in link reset. ``s_axis_tready`` is low while the core is in reset and during the memory sweep
that follows it, and high at all other times: the design never stalls the input stream.

Arithmetic used below
---------------------

- ``sat16(v)`` clips ``v`` to the range -32768 to 32767.
- ``rhe(v, s)`` divides ``v`` by ``2**s`` and rounds half to even: ``q = floor(v / 2**s)``, ``r = v - q * 2**s``,
  and ``q + 1`` is returned if ``r > 2**(s-1)``, or if ``r == 2**(s-1)`` and ``q`` is odd, else ``q``.
- ``v >>> s`` is an arithmetic right shift (floor division by ``2**s``).
- Phase and frequency words are 24-bit unsigned and wrap modulo ``2**24``.
- The sine table ``SINE[k] = floor(8191 * sin(2 * pi * (k + 0.5) / 1024) + 0.5)`` for ``k`` from 0 to 255 holds a
  quarter wave of 13-bit magnitudes. For a 10-bit phase index ``m``, with ``q = m / 256`` and ``k = m % 256``,
  ``sin(m)`` is ``SINE[k]``, ``SINE[255 - k]``, ``-SINE[k]`` or ``-SINE[255 - k]`` for ``q`` = 0, 1, 2 or 3, and
  ``cos(m) = sin((m + 256) % 1024)``. Both are 14-bit signed values.
- The twiddle table holds ``WR[k] = floor(32767 * cos(2 * pi * k / 512) + 0.5)`` and
  ``WI[k] = -floor(32767 * sin(2 * pi * k / 512) + 0.5)`` for ``k`` from 0 to 255.
- An NCO phase ``p`` addresses the sine table with ``m = p >> 14``.

Input stream
------------

Sample words and packets
~~~~~~~~~~~~~~~~~~~~~~~~

The decoder is idle between packets. In the idle state a beat with ``s_axis_tlast`` high is a sample word and a beat
with ``s_axis_tlast`` low is a packet header. A packet is its header followed by exactly the number of payload beats
that its type gives, the last of them with ``s_axis_tlast`` high.

=============  ===========================================================
Bits           Sample word
=============  ===========================================================
27:16          I, 12-bit signed
11:0           Q, 12-bit signed
31:28, 15:12   ignored
=============  ===========================================================

=====  ==============  =======  =================================================================================
Type   Packet          Payload  Payload beats (header bits 31:24 give the type, bits 23:0 are ignored)
=====  ==============  =======  =================================================================================
0x01   thresholds      4        1: detection threshold, 32-bit unsigned. 2: strong threshold, 32-bit unsigned.
                                3: bits 3:0 confirm count, 15:8 loss count, 23:16 Doppler interval,
                                31:24 release level.
                                4: lock threshold, 32-bit signed.
0x02   loop gains      1        bits 3:0 lane proportional shift ``kp``, 11:8 lane integral shift ``ki``,
                                19:16 canceller shift ``mu``, 27:24 bit timing shift ``kt``
0x03   slot enables    1        bit ``s`` enables slot ``s`` for new claims (bits 7:0 at 8 slots, 15:0 at 16 slots);
                                bits of slots that do not exist are ignored
0x04   time load       1        new on-board time, 32-bit unsigned
0x05   time sync       1        the front end's time, 32-bit unsigned
0x06   bit rate        1        bits 22:0 bit-clock increment ``rate``
=====  ==============  =======  =================================================================================

A packet takes effect when its last beat is accepted. A packet whose type is not in the table, or whose beat with
``s_axis_tlast`` high comes earlier or later than its length gives, is a dropped packet: the decoder discards beats up
to and including the next beat with ``s_axis_tlast`` high and changes no register. The decoder starts in the same
discarding state after the core reset, so the first beat with ``s_axis_tlast`` high after a reset is always discarded,
even if it is a sample word. Every such discard, including the one after reset, counts one dropped packet when the
beat that ends it is accepted.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

====================  =============  ===========  =====================================================================
Register              Bits           Reset value  Use
====================  =============  ===========  =====================================================================
detection threshold   32             0xFFFFFFFF   a bin is over the threshold when its power is greater than this
strong threshold      32             0xFFFFFFFF   a detection whose power is greater than this claims a tracker
confirm count         4              3            hit count that a bin needs to be a detection
loss count            8              8            consecutive unlocked bits that end a message (0: only 512 bits end it)
Doppler interval      8              16           bits between Doppler entries (0: no entries)
lock threshold        32             0            a bit is locked when its lock sum is at least this
release level         8              4            a tracker is small when its amplitude is below 16 times this
``kp``                4              2            lane proportional shift
``ki``                4              15           lane integral shift
``mu``                4              6            canceller shift
``kt``                4              4            bit timing shift (0: no bit timing correction)
slot enables          ``8 * LANES``  all ones     slots that may be claimed, one bit per slot
bit-clock ``rate``    23             7311         400 b/s at 917,968.75 samples/s
====================  =============  ===========  =====================================================================

Counters
~~~~~~~~

Three 8-bit counters saturate at 255 and are cleared only by the core reset. They are reported in every report.

=====================  ===============================================================================
Counter                Counts
=====================  ===============================================================================
dropped samples        sample words that found the sample buffer full
dropped packets        discards by the packet decoder, including the one after each core reset
dropped detections     detections that found no free tracker or slot, and candidates that left the full
                       candidate list or were refused by it (see Detections and allocation)
=====================  ===============================================================================

Sample buffer and sample windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted sample word enters a two-entry buffer, or is dropped and counted if both entries are full. A free-running
7-bit cycle counter divides time into windows of 128 core cycles. At the start of each window the oldest buffered sample,
if any, is taken for processing. A sample that enters the buffer in the cycle in which the oldest sample is taken finds
room and is not dropped. A window with an empty buffer processes nothing. Samples are numbered ``n = 0, 1, 2,
...`` in the order they are processed after a core reset. Block ``b`` holds samples ``128 b`` to ``128 b + 127``. Frame
number ``f`` of block ``b`` is ``(b + 1) % 4096``.

On-board time and time sync
---------------------------

The on-board time ``T`` is a 32-bit counter. It is loaded by a time-load packet, and it advances by one for every sample
word accepted on ``s_axis``, whether the sample is buffered or dropped. A sample's time tag is the value of ``T`` when
the sample is accepted, before it advances. Beats that the packet decoder discards do not advance ``T``. ``T`` is 0
after the core reset.

A time-sync packet is checked as the time-stamp comparison of the reference document (Real-Time FPGA-based Digital
Signal Processing and Correction for a Small Animal PET, Section IV.A): the internal time is compared with the time in
the packet, and on a mismatch a report goes out and the internal time is reloaded with the received value. Here the
packet carries ``V``, the time tag of the sample that the front end sends after the next one. The check compares
``V`` with ``T + 1``, where ``T`` is the counter when the packet's last beat is accepted (the fixed offset is 1).
When they differ, a time-sync report carries ``T + 1`` and ``V``, and ``T`` is set to ``V - 1``. When they match,
nothing happens.

Signal processing
-----------------

Processing is defined sample by sample. Every result below depends only on the order of samples and packets in the input
stream, with the exceptions listed under "Where requests meet".

Carrier canceller
~~~~~~~~~~~~~~~~~

Each of the two trackers ``t`` has an active flag, a phase ``p``, a fixed frequency ``f`` and a complex amplitude
``(aI, aQ)`` of 16-bit values. For sample ``n`` with inputs ``(I, Q)``:

1. ``xI = I * 16`` and ``xQ = Q * 16``.
2. For each active tracker, with ``c = cos(p >> 14)`` and ``s = sin(p >> 14)``:
   ``eI = rhe(aI * c, 13) - rhe(aQ * s, 13)`` and ``eQ = rhe(aI * s, 13) + rhe(aQ * c, 13)``.
   An inactive tracker gives ``eI = eQ = 0``.
3. The output is ``yI = sat16(xI - eI0 - eI1)`` and ``yQ = sat16(xQ - eQ0 - eQ1)``.
4. For each active tracker: ``dI = rhe(yI * c, 13) + rhe(yQ * s, 13)``, ``dQ = rhe(yQ * c, 13) - rhe(yI * s, 13)``,
   ``aI = sat16(aI + away(dI, mu))``, ``aQ = sat16(aQ + away(dQ, mu))``, and ``p = p + f``.

Here ``away(d, mu)`` divides ``d`` by ``2**mu`` and rounds away from zero: it is ``d >>> mu`` for ``d < 0`` and
``-((-d) >>> mu)`` otherwise. Any non-zero correlation therefore moves the amplitude by at least one, so that the
amplitude of a carrier that has ended decays to zero at every ``mu`` instead of stopping within ``2**mu`` of it.

A tracker claimed for bin ``k`` starts with ``p = 0``, ``f = k * 32768`` and zero amplitude, and keeps a block age that
starts at 0. It becomes active, with its age at 0, at the first sample of the block in which its claim takes effect,
and only from then on does its age go up by one at the end of every block (saturating at 7). A tracker whose age
is then at least 4 and whose ``max(|aI|, |aQ|)`` is below 16 times the release level is released. It takes no part
from the next sample on, and its bin leaves the allocator's table (see Detections and allocation). The release level is
set above the amplitude that the input noise alone leaves in a tracker, which is about ``sigma * 2**(-mu/2)`` for a
noise of ``sigma`` per component of ``yI`` and ``yQ``.

Detection transform
~~~~~~~~~~~~~~~~~~~

The 512-point input of block ``b`` is ``x[i] = (yI, yQ)`` of sample ``128 b + i`` for ``i < 128`` and zero for
``i >= 128``. The transform is a radix-2 decimation-in-time transform of nine passes on data stored in bit-reversed
order. In pass ``s`` (0 to 8) with ``h = 2**s``, each pair of indices ``a`` and ``b = a + h`` in a group of ``2 h``,
at position ``j`` within the group's first half, uses twiddle ``k = j * 2**(8 - s)``:

- ``pI = BI * WR[k] - BQ * WI[k]`` and ``pQ = BI * WI[k] + BQ * WR[k]`` (exact),
- ``A' = (sat16(rhe(AI * 32768 + pI, 16)), sat16(rhe(AQ * 32768 + pQ, 16)))``,
- ``B' = (sat16(rhe(AI * 32768 - pI, 16)), sat16(rhe(AQ * 32768 - pQ, 16)))``.

Every pass therefore halves its outputs with one round-half-even step. Because three quarters of the input are zero,
each of the first two passes halves the largest magnitude, and ``sat16`` never acts in the transform. After nine passes bin ``k`` holds
``X[k] = (XI, XQ)``, and its power is ``P[k] = XI**2 + XQ**2`` (unsigned, at most ``2**31``). Bin ``k`` is over the
threshold when ``P[k]`` is greater than the detection threshold.

Hit map
~~~~~~~

The hit map holds, for each of the 512 bins, a hit count (4 bits, unsigned) and a last hit frame (12 bits). The core
reset writes zero to every entry. The update is the saturating read-increment-write of the on-line histogram of the
reference document (Section IV.B), with a frame test added. An update of entry ``j`` in frame ``f``:

- leaves the count as it is if the last hit frame is ``f``,
- adds one to the count, unless it is 15, if the last hit frame is ``(f - 1) % 4096``,
- otherwise sets the count to 1,

and then sets the last hit frame to ``f``. An entry therefore gains at most one count per frame. An entry last hit
exactly 4,096 frames earlier has been aged to a count of 0 and looks hit in the current frame, so a carrier that
returns to it confirms one frame later than usual.

In frame ``f`` the pass first ages entry ``f % 512``: its count becomes 0 if its last hit frame is neither ``f`` nor
``(f - 1) % 4096``. It then visits the bins in the order ``k = 0, 1, ..., 511``. Each bin over the threshold updates the
entries ``(k - 1) % 512``, ``k`` and ``(k + 1) % 512``, in that order. Updates to one entry can follow each other at any
distance, and every update sees the result of every earlier one.

Detections and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~

Bin ``k`` is a candidate in frame ``f`` when all of these hold (indices modulo 512):

- ``P[k]`` is over the threshold,
- the count of entry ``k`` after its updates in frame ``f`` is at least the confirm count,
- ``P[k] >= P[k + 1]`` and ``P[k] > P[k - 1]``, so that of two equal neighbours the lower bin wins.

Neighbours are taken modulo 512 here and in the hit-map updates, so bins 511 and 0 are neighbours like any other pair,
and a carrier between them gives one candidate. The pass judges the bins in the order ``k = 1, 2, ..., 511, 0``, which
is the candidates' order.

A pass lists at most 16 candidates, the strongest of the pass, kept in the candidates' order. Of two candidates the one
with the higher level ``L(P[k])`` (defined below) is the stronger, and of two equal levels the earlier one. While the
list has room, every candidate is listed. A candidate that finds the list full takes the place of the weakest listed
candidate if it is stronger than that one, and is refused otherwise. The candidate that leaves the list, or the one
refused, is unlisted. It takes no further part and counts one dropped detection when the new candidate's bin is
judged, so before the detections of that pass are allocated. A candidate is therefore listed only if every stronger
candidate of the pass is listed too, so the sidelobes of a carrier are listed only when the carrier itself is. The rule
has changed between releases:

==================================  ==========================================================================
Release                             A candidate that finds the list full
==================================  ==========================================================================
1.2 and older                       is not listed and not counted
1.2.1 (a change by metal alone)     is not listed and counts one dropped detection
1.3 and 1.4, Syenite-BRX-16 1.0     is not listed and counts one dropped detection, from the sources
and 1.1                             themselves
1.5, and Syenite-BRX-16 1.2         replaces the weakest listed candidate if it is stronger, as above
==================================  ==========================================================================

The 128 samples of a block are not windowed, so a strong carrier has sidelobes that peak about 6, 10, 14 bins away and
that can be local maxima over the threshold. A candidate that lies under the sidelobe envelope of a stronger candidate is
masked. The level of a positive value ``v`` is ``L(v) = 8 * e + m``, where ``e`` is the position of the leading one of
``v`` (``floor(log2(v))``) and ``m`` the three bits below it (zeros below bit 0), so ``L`` is about ``8 * log2(v)``. The
distance between bins ``u`` and ``v`` is ``min((u - v) % 512, (v - u) % 512)``. Candidate ``c`` is masked when another
listed candidate ``j``, at distance ``d`` from it, has

- ``L(P[j]) + 16 >= L(P[c]) + 2 * L(d)``, and
- ``L(P[j]) > L(P[c])``, or equal levels with ``j`` before ``c`` in the list.

That is a power ratio of about ``d**2 / 4``, which stays above the sidelobes of a carrier anywhere between bins (at most
``1.71 / (d - 0.5)**2`` of its peak bin). A masked candidate also masks others. Two candidates are never neighbours, so
``d`` is at least 2. A real carrier is masked too when it is that much weaker than a stronger one near it.

After the pass, the listed candidates that are not masked are the detections, taken in list order, which is the order
of their bins from 1 to 511 and then 0, whatever their levels. The allocator keeps a table with a busy flag and a bin
for every slot and both trackers. A detection within distance 4 of any busy slot or busy tracker is ignored, but its
candidate still masks the sidelobes of that busy carrier. Otherwise:

- if ``P[k]`` is greater than the strong threshold, it claims the lowest-numbered free tracker, or is dropped and
  counted if both are busy,
- else it claims the lowest-numbered free slot that is enabled, of all 8 or 16 slots whatever their lane, or is
  dropped and counted if there is none.

A pass's detections are allocated after the pass ends, within a few hundred cycles, and the next pass judges no bin
until the next block's transform has run, so a dropped detection never falls in the same cycle as an
unlisted candidate (see Where requests meet).

Whether a detection is strong is decided when its bin is judged in the pass, with the strong threshold of that moment.
A claim marks the tracker or slot busy with bin ``k`` at once, so later detections in the same frame see it. A claim
takes effect at the first sample of the first block that begins after the claim. With samples arriving once per window
the threshold pass of block ``b`` ends inside block ``b + 1``, so its claims take effect at the first sample of block
``b + 2``. If the input pauses for so long that block ``b + 1`` has not begun when the pass ends, they take effect at
the first sample of block ``b + 1``.

The table changes at the end of every block, after the block's last sample has been processed by the canceller and every
lane, in this order: trackers age and may be released (their entries become free), every running slot's bin becomes
``((f + 16384) >> 15) % 512`` of its current frequency, and slots freed since the previous block end become free.
A slot whose message ends in block ``b`` is freed at the end of block ``b + 1``, provided that its report has been
committed to the output FIFO by then, else at the first block end after the commit.

Demodulator lanes
~~~~~~~~~~~~~~~~~

A slot claimed for bin ``k`` starts at the first sample of its block with phase ``p = 0``, frequency ``f = k * 32768``,
bit clock ``acc = 0``, timing control ``none``, and every sum and count at zero. Its start time tag is the time tag of
that sample. For every sample ``(yI, yQ)`` of the canceller, every running slot does the following, in this order:

1. ``c = cos(p >> 14)``, ``s = sin(p >> 14)``.
2. Mixer: ``zI = sat16(rhe(yI * c, 13) + rhe(yQ * s, 13))`` and ``zQ = sat16(rhe(yQ * c, 13) - rhe(yI * s, 13))``.
3. Loop: ``e = zQ * 256`` (24-bit), ``f = f + (e >>> ki)``, then ``p = p + f + (e >>> kp)``.
4. Half bit: ``h = acc[23]`` and ``g = acc[23:21]`` (the eighth of the bit), and ``v = zQ >>> 6``. The data sum
   ``D`` gains ``zQ`` if ``h = 0`` and loses ``zQ`` if ``h = 1``. The lock sum ``L`` gains ``zI``. The timing sum ``R``
   loses ``v`` if ``g`` is 4 or 5 and gains ``v`` if ``g`` is 6 or 7. The centre sum ``M`` gains ``v`` if ``g`` is 5
   or 6. ``D`` and ``L`` are 28-bit signed, ``R`` is 21-bit signed and ``M`` is 20-bit signed, and all four wrap.
5. Bit clock: the step ``u`` is ``rate``, with these exceptions when ``kt`` is not 0. If the timing control is
   ``slip``, ``u = rate + 2**23`` and the control becomes ``none``. Else if ``h = 0``, ``u = rate + (rate >> kt)``
   when the control is ``advance`` and ``u = rate - (rate >> kt)`` when it is ``retard``. The bit ends at this sample
   when ``h = 1`` and ``acc + u >= 2**24``. Then ``acc = (acc + u) % 2**24``.
6. At the end of a bit: the bit is 1 if ``D >= 0``, else 0. The bit count goes up by one and the bit is shifted into the
   pending bits (16 bits, first bit most significant). The bit is locked if ``L``, sign-extended, is at least the lock
   threshold; the unlocked-bit run goes to 0 on a locked bit and up by one on an unlocked bit. The bit timing is then
   corrected:

   - the timing error is ``t = R`` if ``D >= 0``, else ``-R``; the control becomes ``advance`` if ``t > 0``,
     ``retard`` if ``t < 0`` and ``none`` if ``t = 0``,
   - the bit is classed by its second half. Here ``|x|`` is the ones' complement magnitude (``x`` if ``x >= 0``, else
     ``-1 - x``), ``a = |D|``, and ``c`` is the centre sum against the decision (``-1 - M`` if ``D >= 0``, else
     ``M``). The bit is a miss if ``c <= a >> 9`` and ``|R| <= a >> 9``. It is centred if it is not a miss and
     ``c >= a >> 7``,
   - on a miss the miss count (0 to 8) becomes 8 if it is 0. Otherwise it returns to 0 and the control becomes
     ``slip``. On a centred bit the miss count goes down by 1 unless it is 0. Any other bit leaves it unchanged,
   - when ``kt`` is 0, the control becomes ``none`` and the miss count 0 instead.

   ``D``, ``L``, ``R`` and ``M`` return to 0.
7. After a bit: every 16 bits the pending word is stored as the slot's decoded word ``bit_count / 16 - 1``. When the
   Doppler interval ``di`` is not 0, the bit count is a multiple of ``di``, and the slot has fewer than 32 Doppler
   entries, an entry ``(t, F)`` is stored with ``t`` = the bit count and ``F = f[23:8]`` as a 16-bit signed value.
8. The message ends after a bit when the bit count is 512, or when the loss count is not 0 and the unlocked-bit run
   equals it. A last partial word is stored left-aligned with zeros below. The slot stops, and its report is queued.
   When bit 512 is also the bit that reaches the loss count, the message counts as ended at 512 bits.

With the reset gains the carrier loop settles within a few tens of samples, against 1,147 samples in a half bit at
400 b/s, so it follows the +-1.1 rad modulation. ``zQ`` then carries a short pulse at each phase transition, against the
direction of the step: one in the middle of every bit, and one at the start of a bit that repeats the one before. A
bit is decided right when its mid-bit pulse falls in its second half and the pulse at its start in its first half,
that is when the bit clock runs between 0 and half a bit ahead of the transmitter's bits, and best at a quarter bit
ahead, where the mid-bit pulse lies at three quarters of the bit.

The bit clock starts at the slot's first sample, at an arbitrary point of the transmitter's bits. The timing correction
keeps the mid-bit pulse between the eighths 4 to 5 and 6 to 7 of ``R``: a pulse in the earlier pair makes ``t``
positive, and the next bit's first half is then shortened by about ``2**-(kt + 1)`` bit, or lengthened for a pulse in
the later pair.

A pulse has the same area at any carrier amplitude, the 2.2 rad step over the proportional gain: about 92,000 in
``zQ`` at ``kp = 2``, or about 1,430 in ``v``. ``D`` holds one pulse, or two when a repeated bit adds its pulse at
the bit boundary, so ``a >> 9`` is an eighth or a quarter of a pulse in ``v`` and ``a >> 7`` a half or a whole pulse.
Because ``e >>> ki`` rounds down, the carrier loop settles in frequency with a steady ``zQ`` of 0 to 127, which adds
up to about 575 to ``M`` in every bit at 400 b/s and nothing to ``R``.

With the bit clock in the right half, every bit has its mid-bit pulse in the eighths 4 to 7, against the decision. Near
the centre it is in ``M``, which leaves ``c`` at 850 or more, and off the centre it is in ``R``, so no bit is a miss.
With the bit clock half a bit off the pulses change places: the mid-bit pulses fall in the first half and the decisions
fail. A bit has a pulse in its second half only when the next bit repeats it, and a bit without one is a miss if it is
decided 1 (``c`` is at most 0) and also if it is decided 0 while the offset is small. The second miss therefore comes
within a few bits, and the slip shifts the bit clock by half a bit into the right half and makes one bit of half
length. A run of equal bits gives the same waveform in either half, so those bits are centred in the wrong half as
well, and a miss is forgotten after 8 centred bits.

With the reset settings (``kt = 4``, about 1/32 bit per bit) the bits are decided right from bit 34 on at any starting
phase, for carrier amplitudes of 1,000 to 20,000 in ``zQ``, a carrier up to half a bin off the slot's bin, and bit
rates up to 0.5% off, which the message's preamble allows for. The loop follows a rate error of up to 3%.

The carrier loop follows the modulation only while it settles in a small part of a half bit. At faster bit rates with
gains of their own that leave the modulation in ``zQ`` as levels, this correction does not apply and ``kt`` is set
to 0. A slip at a rate of ``2**22`` or more can make a bit end late, so the correction is for rates below that. A
slip that is pending when ``kt`` is written 0 and then back within one bit is taken late and can do the same, so ``kt``
is changed between messages.

The sums ``D``, ``L``, ``R`` and ``M`` hold a full-scale signal over a bit only for ``rate`` of at least 4,096 (about
224 b/s), or 4,233 while the bit timing retards a bit with ``kt = 4``.
The reset gains suit the reset rate of 400 b/s. Faster rates are programmed with gains of their own.

Slot state
~~~~~~~~~~

A lane keeps each slot's state in four 64-bit words of the slot-state memory, grouped by how often the fields change,
and two fields of its own for each slot. Words 0 and 1 hold the fields that change in every sample. Word 2 holds the
fields that change only while the bit clock is in the second half of a bit (``h = 1`` at the start of the sample), at a
bit end, or on a claim, and word 3 those that change only at a bit end or on a claim. Unused bits are written as zero.

======  =======  ==========================================
Word    Bits     Field
======  =======  ==========================================
0       23:0     phase ``p``
0       47:24    bit clock ``acc``
0       63:48    lock sum ``L`` bits 15:0
1       23:0     frequency ``f``
1       51:24    data sum ``D``
1       63:52    lock sum ``L`` bits 27:16
2       20:0     timing sum ``R``
2       40:21    centre sum ``M``
2       50:41    bit count
2       54:51    miss count
2       60:55    Doppler entries
3       31:0     start time tag
3       47:32    pending bits
3       57:48    unlocked-bit run
======  =======  ==========================================

The pending bits hold the bits of the word being decoded from bit 15 down, the first bit at bit 15 and zeros below
the last, so that a last partial word is already left-aligned. The field is cleared when the first bit of a word is
placed.

The lane holds, for each of its slots, the timing control (2 bits) and a half flag, which is ``acc[23]`` as last written
back. The timing control is kept in the lane because the bit-clock step reads it in every sample of a first half, and
words 0 and 1 have no free bit.

A slot's window reads and its tail window writes back on even ticks:

=====  ==================================  =====================================================================
Tick   Access                              Made when
=====  ==================================  =====================================================================
0      read word 0                         the slot runs and is not being claimed
2      read word 2                         the slot's half flag is set, and it is not being claimed
4      read word 1                         the slot runs and is not being claimed
6      read word 3                         the bit ends in this sample, and it is not being claimed
8      write word 3                        the bit ended in that sample, or the slot was claimed
10     write word 1                        the slot ran
12     write word 0                        the slot ran
14     write word 2                        word 2 was read in that sample, or the slot was claimed
=====  ==================================  =====================================================================

The write-backs on ticks 8 to 14 are those of the slot before, in the window after its own. Whether a bit ends is
decided on tick 5 from the bit clock read in word 0, the sample's ``rate`` and ``kt`` and the slot's timing control:
the bit ends when ``h = 1`` and ``acc + rate`` (plus ``2**23`` when the control is ``slip`` and ``kt`` is not 0) is at
least ``2**24``, which is exactly step 5 above. Both decisions come from registers and never from comparing a value
with the one stored. Two flags, one for word 2 and one for word 3, go with the slot from its window to its write-back.

These rules hold at every tick:

- A claim reads nothing and writes all four words, with the start state given above and the claim's time tag.
- No word is written back that was not read in the same sample, except on a claim.
- A skipped access leaves its tick idle. No access moves to another tick, so every access stays on the lane's parity.
- A skipped word's fields are never used. While ``h = 0``, ``R`` and ``M`` are zero in the memory and count as zero.
- At a bit end ``R`` and ``M`` are written back as zero, and the timing control and the miss count take their new
  values. A slip that is taken clears the timing control in the lane without a bit end.

A running slot therefore makes two reads and two writes in a first-half sample, three of each in a second-half sample,
and four of each in the sample in which its bit ends.

Doppler fit
~~~~~~~~~~~

For a message with ``N`` Doppler entries ``(t_i, F_i)``, in the order stored from ``i = 1``, the fit takes every
entry as its offset from the first, ``d_i = wrap16(F_i - F_1)``, where ``wrap16(v)`` is ``v`` modulo ``2**16`` as a
16-bit signed value (-32768 to 32767). It forms exactly ``St = sum(t)``, ``Stt = sum(t**2)``, ``Sd = sum(d)`` and
``Std = sum(t * d)``, then ``den = N * Stt - St**2``. With ``N >= 2``:

- drift ``= trunc((N * Std - St * Sd) * 256 / den)``,
- frequency ``= wrap16(F_1 + trunc((Sd * Stt - St * Std) / den))``,

where ``trunc`` rounds toward zero. Both are reported as 32-bit signed values, the frequency sign-extended from 16 bits.
The frequency is the least-squares carrier frequency at bit 0 in units of ``2**8`` NCO steps (fs / 65536, about 14.0
Hz), and the drift is in 1/256 of that unit per bit. Like the NCO, the frequency wraps modulo fs, so a carrier close to
fs/2 in either direction is reported near 32767 or near -32768. Its loop frequency may cross fs/2 during a message, once
or with every bit, and the fit still gives one straight line. Offsets are taken modulo ``2**16``, so the fit holds while
every entry lies within half the band (32,768 units) of the first entry, far more than a carrier moves in a message.
With ``N < 2`` the fit is skipped, the report is flagged, the drift is 0 and the frequency is the slot's last
``f[23:8]``, sign-extended.

Reports
-------

Each report is one AXI4-Stream packet with ``m_axis_tlast`` on its last word.

Message report
~~~~~~~~~~~~~~

=======  ========  ===================================================================================
Word     Bits      Field
=======  ========  ===================================================================================
0        31:24     0xA1
0        23:20     slot number, bits 3:0 (0 to 7 at 8 slots, 0 to 15 at 16 slots)
0        16        slot number, bit 4 (``LANES = 3`` only, else 0)
0        19        fit skipped (fewer than two Doppler entries)
0        18        reports lost (first report after a link reset, see Resets)
0        17        ended by loss of lock (0: ended at 512 bits)
0        9:0       bit count ``B`` (1 to 512)
1        31:0      start time tag
2        31:0      frequency
3        31:0      drift
4        31:24     dropped samples
4        23:16     dropped packets
4        15:8      dropped detections
4        5:0       number of Doppler entries ``N``
5 ...    31:0      decoded bits, ``ceil(B / 32)`` words, first bit in bit 31 of word 5, zeros after the last bit
=======  ========  ===================================================================================

All bits not listed are 0. A report has 6 to 21 words. The header is the only place where a slot is named, and the
counters in word 4 are those of the whole receiver.

Time-sync report
~~~~~~~~~~~~~~~~

=======  ========  ===================================================================================
Word     Bits      Field
=======  ========  ===================================================================================
0        31:24     0xA2
0        18        reports lost (first report after a link reset, see Resets)
1        31:0      on-board time plus the offset, ``T + 1``
2        31:0      time in the packet, ``V``
3        31:24     dropped samples
3        23:16     dropped packets
3        15:8      dropped detections
4        15:0      longest transform since the core reset, in ``core_clk`` cycles (saturates at 65535), and 0
                   until the first transform after the core reset has ended
=======  ========  ===================================================================================

Word 4 depends on cycle timing and is not predicted by the reference model. A checker holds it to at most 16,384.

Report order
~~~~~~~~~~~~

Message reports go out in the order in which their messages end. Messages that end on the same sample go out in the
order of the lanes' slot windows: local slot 0 of lane 0, local slot 0 of lane 1, and so on up to local slot 7 of the
last lane. That is slot order at 8 slots, slots 0, 8, 1, 9, 2, 10 and so on to 7, 15 at 16 slots, and slots 0, 8, 16, 1,
9, 17 and so on to 7, 15, 23 at 24 slots (``LANES = 3``). Messages that end on different samples of one block go out in
the order of their samples, whatever their lanes. Time-sync reports go out in the order of their packets. The order
between a time-sync report and a message report is free: a checker compares each kind in order on its own. The counters
in a report are sampled when its first word is written. That is within a few sample windows after the message ends or
the time-sync packet is accepted, and later when fits are queued behind each other, so whether a counter event between
the end of a message and the writing of its report is included is free. The checks keep counter events away from that
stretch.

Output FIFO and link
~~~~~~~~~~~~~~~~~~~~

Reports pass through a 32-word packet FIFO. The link side sees a report only when its last word has been written, so
``m_axis`` never carries part of a report while the rest is still being built. When the FIFO has no room for the next
word, report assembly waits. ``m_axis_tvalid`` is low when the FIFO holds no committed word.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock. In scan mode the
synchronizers are bypassed. Outside those synchronizers, neither reset changes a register of the other clock domain
directly. The other side sees it only as a level resampled on its own clock.

After a reset of either side the output FIFO restarts by a handshake. The link side stops following the count of
committed reports, sends the reports it has already seen, clears its pointers and acknowledges. The core side then
clears its write pointer and count, and writes no report word until the link side follows again. A reset of either
side at any moment of this handshake, or of the traffic, starts it over, and it completes after the last reset ends.

Core reset alone (``core_rst_n`` low, link running):

- every core register returns to its reset value, except the output FIFO's write pointer and count, which the restart
  clears. ``s_axis_tready`` goes low, and the counters clear,
- after the reset ends, a 512-cycle sweep writes zero to both transform memories and every hit-map entry, and
  ``s_axis_tready`` stays low until it ends. It rises after the 515th rising edge of ``core_clk`` that follows the rise
  of ``core_rst_n`` (two for the synchronizer, 512 for the sweep and one for the ready register), so the first beat can
  be accepted at the 516th,
- a report is sent whole, with correct framing and ``tlast``, if at least three rising edges of ``link_clk`` fall
  between its commit and the reset, and is lost otherwise. That holds for every report committed 60 ns or more before
  the reset and for none committed less than 40 ns before it. Between the two the outcome depends on the phase of the
  two clocks,
- the report that was being built at the reset is lost, and so are queued message ends, claims and running slots,
- the packet decoder discards beats up to and including the next beat with ``s_axis_tlast`` high (a packet cut by the
  reset is never read as a header, and changes no register).

Link reset alone (``link_rst_n`` low, core running):

- ``m_axis_tvalid`` goes low at once and stays low in reset, and the FIFO is empty when the reset ends,
- committed reports still in the FIFO are lost,
- the core side drops the words that it has not committed and restarts the report it was building from its first word,
- report assembly waits while the link reset is held and during the restart after it. The core side can accept its
  next report word from the 20th or 21st rising edge of ``core_clk`` after ``link_rst_n`` rises, depending on the
  phase of the two clocks. The reports of messages that end and of time-sync mismatches in that time are written
  afterwards, as when the FIFO is full. None is lost, except that a later time-sync mismatch replaces an earlier one
  (see Where requests meet),
- no count crosses between the domains, and core processing goes on undisturbed.

Reports-lost flag: the next report written after a link reset has the flag set. A core reset clears the flag. A link
reset that begins while ``core_rst_n`` is low, or before the third rising edge of ``core_clk`` after ``core_rst_n``
rises, does not set it.

First access after a reset: the first beat on ``s_axis`` is accepted in the first cycle in which ``s_axis_tready`` is
high after the core reset and sweep, and the first report word is offered on ``m_axis`` no earlier than the first
``link_clk`` cycle after the link reset ends. A transfer offered in that first cycle is handled like any other.

Where requests meet
-------------------

=========================================================  ==========================================================
Requests                                                   Outcome
=========================================================  ==========================================================
Hit-map updates to one entry 1, 2, 3 or more updates       each update sees all earlier ones (forwarded), as if they
apart                                                      were done one after the other
Ageing and an update of the same entry in one frame        the ageing comes first
Two detections in one frame                                in bin order 1 to 511, then 0; the first claim is marked
                                                           before the second is judged
Lane 0, lane 1 and a claim on the slot-state memory        lane 0 owns the even cycles, lane 1 the odd cycles, so at
                                                           16 slots the memory is used in every cycle and the lanes
                                                           never meet; a claim is written by its lane in the slot's
                                                           own window, so it never meets a write-back of that slot
Lane writes and report or fit reads on the decoded-bits    lane writes take their cycle and the read waits, at most
and Doppler memories                                       two cycles at 16 slots; a slot's words and entries are all
                                                           written before its message end is signalled, so a read
                                                           never sees a partial slot, and no report changes
Both lanes storing a decoded word or a Doppler entry in    each write takes a cycle of its lane's parity (lane 0 even,
one sample, or for slots of the same local number          lane 1 odd), so both are stored and neither waits
Report words and a full FIFO                               report assembly waits; no word is lost
Empty FIFO and the link                                    ``m_axis_tvalid`` stays low
Message ends on one sample                                 reported in slot-window order, at 16 slots slots 0, 8, 1,
                                                           9 ... 7, 15 (see Report order); two ends never fall in one
                                                           cycle, because lane ``L`` runs ``L`` cycles behind lane 0
Message ends on both lanes in one block                    fitted and reported in the order of their samples, then
                                                           of the slot windows; each slot is freed by its own commit
A claim and a message end, bin report or commit of a       the claim is judged on the table as it stood before that
slot of the other lane, in one cycle                       cycle, and both take effect; they concern different slots,
                                                           because a slot whose message has ended stays busy until
                                                           it is freed
Free enabled slots on both lanes                           the lowest-numbered is claimed, so slots 8 to 15 are claimed
                                                           only while slots 0 to 7 are busy or disabled
A time-sync report and a message report                    order free
A second time-sync mismatch before the first is reported   the second replaces the first if it comes before the first
                                                           word of the first one's report is written to the FIFO, and
                                                           after that both are sent
A slot-enables packet and the allocation after a pass      detections allocated before the packet use the old enables
                                                           and those after it the new ones; which detection is the
                                                           first to see the new enables is free
A time load or a time-sync reload during a message         the start tag keeps the time at the slot's first sample;
                                                           Doppler entries are tagged with the bit count, so the fit
                                                           is not changed
A slot freed and a new claim                               the freed slot is claimable from the pass of the block after
                                                           the one in which its message ended (see Detections); the
                                                           outcome depends on timing only if a report is not committed
                                                           within a block, which the link's normal rate excludes
Sample words and a full buffer                             the new sample is dropped and counted
An unlisted candidate and a dropped detection              never in one cycle, because a pass's detections are
                                                           allocated after the pass ends. If both came in one cycle,
                                                           the dropped-detections counter would step once
A thresholds packet during a threshold pass                bins judged before the packet use the old thresholds and
                                                           bins after it the new ones; which bin is the first to see the
                                                           new values is free. Bin 0 is compared with the detection
                                                           threshold at the start of the pass and with the strong
                                                           threshold at its end, so it can see one old and one new value
A configuration packet and a sample in the buffer          a sample accepted before the packet but processed after it
                                                           uses the new settings (the lanes take theirs when they start
                                                           a sample); the order is free for a packet that arrives
                                                           while a sample is in the canceller
=========================================================  ==========================================================

Throughput
----------

A transform must finish within one block (16,384 cycles at one sample per window). The longest transform since the core
reset, from the cycle in which its block's last sample reaches the transform to the end of its threshold pass, is
reported in word 4 of every time-sync report. The workload run of the testbench prints it as ``FIGURE transform_cycles N``.
